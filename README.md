# Mazzano-BSC

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples for two 100 MHz carriers on eight 64-bit lanes, selects the K = 12 strongest of 64 beams for every two-PRB group with a smoothed energy history, compresses the chosen beams to O-RAN block floating point and merges the sections onto a 128-bit egress to the eCPRI framer. It is built in ASAP7 at 1.0 GHz as a top level `bsc_top` (the spine, eight slices, the clock H-tree and the power grid) around one hardened slice `bsc_slice` with eight SRAM macros, placed eight times. Both levels carry spare cells for metal-only changes.

![routed top: eight slices beside the spine column, lane pins on the north edge, egress on the south edge](runs/pictures/bsc_top_route.png)

This README describes release 1.3, which lays the top out again from RTL that carries release 1.2's TIMING range test and mends two faults of the spine (section Release 1.3). Its RTL is that of commit 68ca218. The slice is release 1.1's layout, built again from that RTL with the same result, and is signed off. The top's layout that is handed off is that of run release-1.3-5, from the flow of commit 429bfd7 (runs/release_1_3_5.rst). It passes every item of the sign-off command except the two `tool:` rows (SIGNOFF OPEN). The project's own checks did not all run on it, and its clock skew over both levels has not been read, so the top is not signed off (section Signed off and open). In the table below, rows that name run release-1.3-5 are of that layout. Rows that name run release-1.3-3 are of the top's earlier layout, from the flow of commit f9b0c75 with another clock tree, and rows that name run release-1.1 are of the slice, or of release 1.1's top where they say so. The K = 24 derivative (`bsc_slice_k24`, `bsc_top_k24`) is in the same state, and its section gives its figures.

The top's clock tree delays each spine partition in fine stages toward the slices' clock latency and trims every leaf buffer to its target. A stage after the repair rounds gives the late leaves of the north band's lane registers a repeater, so that every register on a port path stays within 50 ps of the mean clock arrival (doc/plan.rst, sections Clocking and Closure).

## Targets

Figures rest on the fakerams' typical-only Liberty wherever SRAM timing enters, so such figures are estimates. Power and drop count the fakerams' Liberty power (36.7 mW of the slice's 46.4 mW), more than the 14 mW a slice that the specification gives for its eight macros. Run names refer to runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| header latency, last sample to section header | 16 cycles | 9 | release-1.1, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768 | release-1.1, top bench |
| slice cells at K = 12 | about 26,000 | 26,258 synthesized, 27,740 placed | release-1.1 |
| spine cells | about 16,000 | 24,901 synthesized, 28,596 placed, 34,802 in the final layout with the tree, repair and spares | release-1.3-3, checks/figures.tcl |
| slice utilization at the start of placement | 53% | 53.26%, and 53.46% placed with spares against 53.16% without | release-1.1, tests/check_floorplan.tcl |
| slice setup at SS, hold at FF, extracted | 0 ps | +88.5 ps, +6.4 ps | release-1.1 |
| slice clock insertion and skew at SS, extracted | 240 ps, 50 ps | 175.3 ps, 16.5 ps | release-1.1 |
| slice static drop | 0.5% | 0.39% | release-1.1 |
| slice hold buffers | 8% of cell area | 2.09% | release-1.1, checks/figures.tcl |
| SLVT share | 25% of cells | 19.63% slice, 21.57% spine, 19.89% flat | release-1.3-5 (slice: release-1.3-3), checks/figures.tcl |
| top setup at SS, hold at FF, extracted | 0 ps | +10.5 ps, +7.7 ps | release-1.3-5 |
| port registers from the mean clock arrival, every corner | 50 ps | at most 26.8 ps (SS), 23.3 ps (TT), 21.5 ps (FF) | release-1.3-5 |
| top slew, capacitance and fanout | library limits, 320 ps slew at SS | met | release-1.3-5 |
| top clock pin slew at TT | 60 ps | met | release-1.1 |
| flat setup and hold, both levels, extracted | 0 ps | +10.5 ps, +6.4 ps at FF; every boundary path meets hold, least 13.2 ps | release-1.3-5, make flat-timing |
| slice port budgets in every placement | 150 ps outside | met | release-1.3-5, make flat-timing |
| tap insertion and spread at SS, extracted | 320 ps, 20 ps | not read on the present layout; 272.3 to 276.7 ps, 4.5 ps on the earlier one | release-1.3-3, make clock-figures |
| insertion and skew over both levels at SS, extracted | 595 ps, 100 ps | not read on the present layout; on the earlier one at most 517.0 ps and a skew of 108.5 ps, missed | release-1.3-3, make clock-figures |
| flat hold buffers | 10% of cell area | 2.88% | release-1.3-5, checks/figures.tcl |
| top static drop | 2.5% | 1.56% VDD, 1.35% VSS (own check); the command reads 8.07% and 8.31% | own check release-1.3-3, the command release-1.3-5 |
| drop over both levels | 3% | 1.52% VDD, 1.65% VSS at the slices' straps with the slice's own drop | release-1.3-3 |
| spare groups within 20 um of every point of cell area | 20 um | 20 groups in the slice (0.53% of its cell area), 55 in the spine; farthest point 17.3 and 17.4 um | release-1.1 and release-1.3-3, make spares |
| DRC, ASAP7 deck on samples of windows | no class beyond a stock block's | 0 judged markers in each of five samples a level: 40 of the slice's 198 windows and 346 of the top's 1,728 a sample; the default draw passes on the present top | release-1.1, default draw and seeds 1 to 4; release-1.3-5, default draw |
| power at the workload | none | 393.9 mW at the top, 46.4 mW a slice | release-1.3-3 |

The command's drc item runs the deck on a sample of windows of the die, not on the whole layout, and `--seed` draws another sample. Which windows each of a level's five samples took was not read, so they are not counted as covering more than one sample's share of the layout.

## Signed off and open

Signed off: the slice, with SIGNOFF PASS in every check and with `--release` (run release-1.1), and SIGNOFF PASS again on its rebuilds in runs release-1.3 and release-1.3-3. The top is not signed off. On the layout of run release-1.3-5 the command passed lock, size, design, structure, coverage, bench, equiv, crossings, rtl, placement, gatesim, grid, parasitics, electrical, slack, corners, macros, power, exceptions, clocks, constrained, sdc, routing, mutants, drc, levels and goals, wrote the top's row of runs/signoff.csv with `--record`, and gave SIGNOFF OPEN with only the two `tool:` items below open. Of the project's own checks, the spares, the SLVT and hold-buffer figures, the wells, and flat timing in both modes at SS and FF with the slice budgets passed on that layout. The clock figures (tap spread, insertion and skew over both levels), the scan shift through all 36 chains, the scan outputs held in func, the four-state reset simulation, the spine's one-cycle paths and the top's own drop check did not report on it, and signoff/pending lists them (release_1_3_skew). The layout was built in stages over runs release-1.3-4 and release-1.3-5, not yet by one `make signoff` from a clean checkout.

Open at the top, each in signoff/pending as a fault of the command (`tool:` row) with a check of the project's own that stands in:

| item | the command | stand-in |
|---|---|---|
| static drop (ir) | 8.07% on VDD and 8.31% on VSS (runs release-1.1, release-1.3-3 and release-1.3-5): it feeds each slice's 73.6 mA into the top's grid at a single M1 node beside the slice's clock pin, also with the slice's M1 and M2 pin shapes taken out (run ir-exp-1) | `make top-ir` (checks/top_ir.py): 1.56% and 1.35% at the top, 1.52% and 1.65% at the slices' straps with the slice's own drop (run release-1.3-3). It spreads each slice's current over the 598 points a rail where the top's vias land on its M5 straps, and fails at 4.11% and 5.03% with every second bump removed (tests/cases/top_ir_half_bumps.toml) |
| wells item of lvs | 2,168 n-wells inside the slice outlines reach no tap, while it takes the slice as traced to its pins and not checked inside; the slice cell in the top's GDS equals the slice's GDS, and the slice passes the same item | `make wells` (checks/wells.py): every merged n-well of each final GDS holds n+ tap diffusion, 315 wells and 1,725 taps in the slice, 3,836 wells and 20,782 taps in the top |

Seen and left: the least of the spine's one-cycle paths that cross slice rows is slice 1's return advance, from the south band to row 0 in one cycle, with 84.8 ps (`make spine-paths`, run release-1.3-3). Lane 7's port skid valid into its port register, 33.6 ps on release 1.1's top, has 334.4 ps now that the port skid registers are placed beside the port register. The top's Liberty view holds one clock-to-output table for each output, the latest path's, so the earliest `egress_data[0]` leaves 12.0 ps sooner at FF than the view says (run views-4). doc/integration.rst gives the allowance that a chip-level hold check must make. The path from lane 7's head start to the symbol table's pointer was the only failing endpoint of the routed release 1.3 top (-14.7 ps), and the first repair round closed it.

Mutants of the top: the top bench catches 29 of 30. The survivor changes the constant of the top-K list's fill test, `filled <= i`, to `i` with bit 0 inverted. It cannot change an output: the fill count is set to 2 by a group's first pair and rises by 2 up to K = 12, so it is always even, and for an even count the two tests agree. This holds only for an even K. Among the control mutants, one that loads the symbol's metric shift on every word but the symbol-start word survives the top bench, because the spine holds `cfg_*` from one symbol start to the next. The slice bench, which changes `cfg_*` between symbol starts, catches it.

## Release 1.3

Release 1.3 lays the top out again from RTL that carries release 1.2's TIMING range test and mends two faults of the spine that releases 1.1 and 1.2 have (doc/integration.rst, section Release 1.3; runs/spine_mends.rst):

- A symbol that ends after exactly 17 groups on lane 0, or 34 on lane 1, left the lane pipe's single-PRB flag set, so the next symbol's first group was sent as a single-PRB section and the lane then stayed not ready until a reset. The lane pipe now clears the flag with each symbol-start word and sends that word with `in_short` low (rtl/bsc_lane_pipe.sv). The top bench's `range` run now ends lane 0's first symbol after 17 groups and lane 1's after 34 and checks the next symbol's first sections; it ends in BENCH FAIL with the lane pipe of commit 3af42e7 at K = 12 and K = 24 and passes on the mended RTL (run spine-mend-bench-1).
- The top's place step connected each spine chain's `scan_out` straight to its last flop, so `scan_out[35:32]` followed functional registers in func. Each spine chain now ends in an AND with `scan_en` (flow/bsc_top/place.tcl), as the RTL gates the slices' chains. `make scan-func` (checks/scan_func.py) holds all 36 bits of the top's layout netlist constant in func while `scan_in` toggles; it fails on the placement that the place step of commit 3af42e7 writes (run scan-func-1).

The range test, its model, cases and bench runs and its part of the interface manual are now in the tree (rtl/, model/, tests/, tb/, doc/interface.rst). The slice is release 1.1's: its RTL, flow and layout are unchanged, and its rebuild in run release-1.3 gave SIGNOFF PASS with every figure of its row in runs/signoff.csv. Ports, pins, outline, bumps and the clock tree's shape are release 1.1's. The floorplan now keeps each lane's port skid register in the port strip beside its slice with the port register that it feeds, since the placer had drawn lane 7's two slice rows north and its path missed setup after every repair round (runs/release_1_3_2.rst, runs/release_1_3_3.rst).

## Derivative at K = 24

The derivative keeps the 24 strongest beams of each group and carries release 1.3's function as RTL, the range test and both mends of the spine included. `make k24-source` writes its sources into build/k24/src from the tree's, renames `bsc_slice` to `bsc_slice_k24` (K = 24 by default) and `bsc_top` to `bsc_top_k24`, and applies the patches in k24/. It has its own design files (designs/bsc_slice_k24.json, designs/bsc_top_k24.json), case folder, sign-off configurations (signoff/bsc_slice_k24.toml, signoff/bsc_top_k24.toml, with the locked limits of the same names) and build folders, and is built from the same flow and checks as the release (flow/bsc_slice_k24, flow/bsc_top_k24, k24/*.mk). The plan's section Derivative at K = 24 derives its sizes, and the interface manual gives what changes for a user. Its runs are recorded in runs/k24_first_pass.rst, runs/release_1_3.rst and runs/release_1_3_3.rst.

The derivative is not signed off. Its slice is unchanged: the RTL of the slice and its layout flow are those of the first pass, which gave SIGNOFF PASS in run k24-slice-record-1 and wrote its row of runs/signoff.csv. Timed at SS with 5% OCV, the candidates' key paths keep 81.5 ps at placement and 41.3 ps after routing and the list's loop 259.0 and 223.9 ps, and its synthesis maps to LVT and RVT only, since SLVT took 27.7% of the cells at the first synthesis. Its top is laid out by release 1.3's flow at 7 threads. The layout handed off is that of run release-1.3-5, on which the command passed every item but the two `tool:` rows, with setup +13.6 ps, hold +9.2 ps and every register on a port path within 31.9 ps of the mean clock arrival. `make checks-k24` did not finish on it, so its clock figures have not been read. Rows of the table below that name run release-1.3-3 are of the top's earlier layout, from the flow of commit f9b0c75 with another clock tree, on which every check of the project's own passed.

| figure | limit | derivative | run |
|---|---|---|---|
| header latency | 16 cycles | 9 | k24-slice-signoff-1, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768, `lane_ready` never low inside a symbol | k24-function-1, top bench |
| single-PRB group after a full group: cycles from its first word to its accepted last word (slice, `section_ready` held high and high one cycle in four); at the lane, cycles from its first word to its last word plus the cycles that `lane_ready` is low in the next group (top) | 768 cycles | 603 and 700 (slice), 690 (top) | k24-function-1 |
| cells synthesized, placed | 60,000 (locked) | 29,846, 31,184 | k24-synth-2, k24-slice-signoff-1 |
| outline | 53% at the start of placement | 107.136 x 170.64 um (18,281.7 um2), 52.97% | k24-place-2, tests/check_floorplan.tcl |
| setup at SS, hold at FF, extracted | 0 ps | +41.3 ps, +4.2 ps | k24-slice-signoff-1 |
| clock insertion and skew at SS | 240 ps, 50 ps | 176.9 ps, 18.9 ps | k24-slice-signoff-1 |
| SLVT share, hold buffers | 25%, 8% | 1.53%, 1.85% | checks/figures.tcl on k24-slice-route-1 |
| static drop | 0.5% | 0.31% | k24-slice-signoff-1 |
| die of the top | none yet | 244.512 x 712.8 um (174,288 um2) | k24-top-route-1, release-1.3-3 |
| top setup at SS, hold at FF, extracted | 0 ps | +13.6 ps, +9.2 ps | release-1.3-5 |
| flat setup, hold at FF; boundary hold at SS and FF | 0 ps | +37.8 ps, +4.2 ps; 56.0 ps and 33.9 ps | release-1.3-3, make checks-k24 |
| tap insertion and spread at SS | 320 ps, 20 ps | 274.0 to 279.0 ps, 5.0 ps | release-1.3-3 |
| insertion and skew over both levels at SS | 595 ps, 100 ps | 482.4 ps, 76.6 ps | release-1.3-3 |
| top drop, own check | 2.5%, 3% with the slices | 1.66% VDD, 1.45% VSS; worst east slice 1.66%; 1.96% and 1.75% with the slices | release-1.3-3 |
| SLVT flat, flat hold buffers | 25%, 10% | 3.91%, 2.34% | release-1.3-3 |

Every run of both derivative benches ends in BENCH FAIL on the K = 12 design (`make k24-bench-k12`), and both levels have 100% line and branch coverage, with the mutants as for the release. What stays open for the derivative is listed in signoff/pending under its names.

## Test command and tools

    make ci

It runs the release's checks and the derivative's side by side. The release's part runs the model's unit tests, checks that tests/cases/ matches its generator, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through placement, runs `signoff run --early` on the placed slice and on the synthesized top, and holds the placed slice to its floorplan and scan targets. The derivative's part (`make ci-k24`) writes its copy, runs its model tests, its benches on the K = 12 design (`make k24-bench-k12`) and `--only lock,design,bench,coverage,mutants` at both derivative levels, takes its slice through placement with `--early` and holds it to the floorplan check, then synthesizes `bsc_top_k24` and runs `--early` on its netlist. The early runs on the tops' netlists judge constraints, exceptions and ports; with no slice Liberty built in CI they do not judge the slices' paths, as the command's note says. Any failure fails CI. In run ci-clean-clone-11, `make ci THREADS=2 K24_CI_THREADS=2` on a clean clone of commit 75954cd passed in 33 minutes with both tops' layout runs beside it; CI's own thread counts (8 and 6) took 21 minutes in run ci-clean-clone-10, before the derivative top's synthesis and early run were added.

`make signoff` rebuilds every level of both lines from the RTL to GDS, runs the command on each and the project's own checks, and fails if any of them fails. `make signoff-release` and `make signoff-k24` build one line alone. Each line keeps all the jobs it runs at once within its own thread budget, 8 for the release and 7 for the derivative, so that the two fit the 15 cores. Within a line the command runs on the slice to its end and then on the top, each at the line's whole budget: the top's levels item needs the slice's finished run on the same GDS and RTL, and the top's power counts each slice copy at that run's figure, so a slice run that is still going, or has just emptied its folder, fails both at the top. The placer and router give the same layout only at the same thread counts, and the rows of runs/signoff.csv, which the record item compares, come from runs at fixed counts: the release's slice and top are laid out at 8 threads, the derivative's slice at 4 and its top at 7, and the make targets pin these. Side by side, the two lines reached the end of both tops' repair rounds after about six hours in run release-1.3-6, and the stages that remain take about three and a half hours more, so one `make signoff` of both lines (about nine and a half hours) does not fit in an eight-hour session. One line alone is not much faster (release 1.3's top routed in 69 minutes alone and in 70 to 79 beside the derivative, run release-1.3-8), so `make signoff-release` alone takes about eight and a half hours. Either can end only in a later session that keeps the build folder, since make skips each stage whose inputs' content is unchanged. No `make signoff` with this order has yet reached the command at the tops: runs release-1.3-7 (commit 4c5cb07) and release-1.3-8 (commit a413600) stopped in release 1.3's port clock stage, with the figures of run release-1.3-6 at every stage they reached. Peak memory was 43.7 GB of 47 GB, in both tops' repair reroutes. `make views` writes the hand-off views of both levels, which doc/integration.rst lists with the rest of what the chip needs. The build folder is `build/`.

The flow needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy and the klayout module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured by signoff/bsc_slice.toml and signoff/bsc_top.toml, and for the derivative signoff/bsc_slice_k24.toml and signoff/bsc_top_k24.toml. doc/plan.rst is the specification with the floorplan and clocking, doc/interface.rst the interface manual, doc/integration.rst the integration notes, doc/design_review.rst the review table, and runs/ the table of runs with a record of each run that decided something.

Release 1.2's metal change is kept in the tree but is outside the build and CI: eco/ (the patch of its sources, its design file, its bench script and connection table), flow/bsc_eco/ (the change's layout scripts), signoff/bsc_top_eco.toml and checks/patch_windows.py. They run at commit 3af42e7, where `make eco-layout` applies the change to release 1.1's top. `make k24-bench-k12` takes its bench runner from eco/bench.py.

## Releases

- 1.3, RTL of commit 68ca218 and the top's layout from the flow of commit 429bfd7 (run release-1.3-5): release 1.2's range test as RTL, the lane pipe's single-PRB flag cleared with each symbol start, and the spine's scan outputs held in func; the top laid out again with the port skid registers beside their slices, a new spine clock tree and the port clock stage. Slice signed off again; the top SIGNOFF OPEN on the two `tool:` rows with its clock skew over both levels not yet read, not signed off.
- K = 24 derivative, first pass from commit c4fe27a (runs k24-slice-record-1, k24-top-signoff-1, k24-checks-1): RTL frozen, slice signed off; its top on release 1.3's RTL and flow in run release-1.3-5, SIGNOFF OPEN on the two `tool:` rows with its clock figures not yet read, not signed off.
- 1.2, built from commit 36a324a (run release-1.2): the TIMING range test as a metal-only change of release 1.1's top from 15 spine spares, open at the top on the same two `tool:` rows. Its scripts run at commit 3af42e7.
- 1.1, built from commit 42b5aa4 (run release-1.1): spare groups at both levels for metal-only changes, and the top closed with only the two `tool:` rows open.
- 1.0, commit 9ebf401: the slice signed off; the top built with its clock H-tree, missing setup inside the spine (run closure-5).
