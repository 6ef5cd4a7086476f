# Mazzano-BSC

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples for two 100 MHz carriers on eight 64-bit lanes, selects the K = 12 strongest of 64 beams for every two-PRB group with a smoothed energy history, compresses the chosen beams to O-RAN block floating point and merges the sections onto a 128-bit egress to the eCPRI framer. It is built in ASAP7 at 1.0 GHz as a top level `bsc_top` (the spine, eight slices, the clock H-tree and the power grid) around one hardened slice `bsc_slice` with eight SRAM macros, placed eight times. Both levels carry spare cells for metal-only changes.

![routed top: eight slices beside the spine column, lane pins on the north edge, egress on the south edge](runs/pictures/bsc_top_route.png)

This README describes release 1.1, whose layout and figures come from commit 42b5aa4. Run release-1.1 built that commit with `make signoff THREADS=8 TOP_THREADS=8` from a clean checkout with an empty build folder, and then ran `signoff run --release` at both levels and the drc item on four further samples (runs/release_1_1.rst). Unless a row names another run, the figures below are from run release-1.1. It repeated run spares-2, the run that wrote both rows of runs/signoff.csv, figure for figure. Release 1.2, a metal-only change of the top's TIMING decode on release 1.1's layout, is described in its own section below. Its figures come from run release-1.2, `make signoff THREADS=8 TOP_THREADS=8` from a clean checkout of commit 36a324a, which holds its row of runs/signoff.csv, with an empty build folder (runs/release_1_2.rst). That run built release 1.1 again, and its slice and frozen top gave the same verdicts and figures as run release-1.1. The K = 24 derivative (`bsc_slice_k24`, `bsc_top_k24`) is at its first pass and not signed off. Its section below gives its state and the commits that its figures come from.

## Targets

Figures rest on the fakerams' typical-only Liberty wherever SRAM timing enters, so such figures are estimates. Power and drop count the fakerams' Liberty power (36.7 mW of the slice's 46.4 mW), more than the 14 mW a slice that the specification gives for its eight macros. Run names refer to runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| header latency, last sample to section header | 16 cycles | 9 | release-1.1, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768 | release-1.1, top bench |
| slice cells at K = 12 | about 26,000 | 26,258 synthesized, 27,740 placed | release-1.1 |
| spine cells | about 16,000 | 24,891 synthesized, 32,579 placed with the tree, repair and spares | release-1.1 |
| slice utilization at the start of placement | 53% | 53.26%, and 53.46% placed with spares against 53.16% without | release-1.1, tests/check_floorplan.tcl |
| slice setup at SS, hold at FF, extracted | 0 ps | +88.5 ps, +6.4 ps | release-1.1 |
| slice clock insertion and skew at SS, extracted | 240 ps, 50 ps | 175.3 ps, 16.5 ps | release-1.1 |
| slice static drop | 0.5% | 0.39% | release-1.1 |
| slice hold buffers | 8% of cell area | 2.09% | release-1.1, checks/figures.tcl |
| SLVT share | 25% of cells | 19.63% slice, 19.44% spine, 19.60% flat | release-1.1, checks/figures.tcl |
| top setup at SS, hold at FF, extracted | 0 ps | +23.4 ps, +9.3 ps | release-1.1 |
| top slew, capacitance and fanout | library limits, 320 ps slew at SS | met | release-1.1 |
| top clock pin slew at TT | 60 ps | met | release-1.1 |
| flat setup and hold, both levels, extracted | 0 ps | +23.4 ps, +6.4 ps; every boundary path meets hold, worst 52.0 ps at SS and 28.6 ps at FF | release-1.1, make flat-timing |
| slice port budgets in every placement | 150 ps outside | met, least margin 4.9 ps (in_*), in_ready 14.6 ps, section_ready 18.3 ps | release-1.1, make flat-timing |
| tap insertion and spread at SS, extracted | 320 ps, 20 ps | 277.9 to 278.7 ps, 0.8 ps | release-1.1, make clock-figures |
| insertion and skew over both levels at SS, extracted | 595 ps, 100 ps | at most 484.4 ps, 83.9 ps | release-1.1, make clock-figures |
| flat hold buffers | 10% of cell area | 2.53% | release-1.1, checks/figures.tcl |
| top static drop | 2.5% | 1.46% VDD, 1.30% VSS (own check); the command reads 8.07% and 8.31% | release-1.1 |
| drop over both levels | 3% | 1.53% VDD, 1.65% VSS at the slices' straps with the slice's own drop | release-1.1 |
| spare groups within 20 um of every point of cell area | 20 um | 20 groups in the slice (0.53% of its cell area), 55 in the spine (1.24%); farthest point 17.3 and 17.4 um | release-1.1, make spares |
| DRC, ASAP7 deck on samples of windows | no class beyond a stock block's | 0 judged markers in each of five samples a level: 40 of the slice's 198 windows and 346 of the top's 1,728 a sample | release-1.1, default draw and seeds 1 to 4 |
| power at the workload | none | 393.4 mW at the top, 46.4 mW a slice | release-1.1 |

The command's drc item runs the deck on a sample of windows of the die, not on the whole layout, and `--seed` draws another sample. Which windows each of a level's five samples took was not read, so they are not counted as covering more than one sample's share of the layout.

## Signed off and open

Signed off: the slice, with SIGNOFF PASS in every check and with `--release` (run release-1.1, and runs closure-5 to closure-10 and spares-2 before it). The top is not signed off. In run release-1.1 it passed lock, size, design, structure, coverage, bench, equiv, crossings, rtl, placement, gatesim, grid, parasitics, electrical, slack, corners, macros, power, exceptions, clocks, constrained, sdc, routing, mutants, drc, levels, goals and record, and gave SIGNOFF OPEN with only the two items below open. `--release` fails at the top for the same two items, since it counts an open row as a failure. The project's own checks pass on the run: scan shift through all 36 chains, the four-state reset simulation on RTL and netlists, the figures of hold buffers and SLVT, flat timing, the clock figures, the spine's one-cycle paths, the wells, the top's drop and the spares.

Open at the top, each in signoff/pending as a fault of the command (`tool:` row) with a check of the project's own that stands in:

| item | the command | stand-in |
|---|---|---|
| static drop (ir) | 8.07% on VDD and 8.31% on VSS: it feeds each slice's 73.6 mA into the top's grid at a single M1 node beside the slice's clock pin, also with the slice's M1 and M2 pin shapes taken out (run ir-exp-1) | `make top-ir` (checks/top_ir.py): 1.46% and 1.30% at the top, 1.53% and 1.65% at the slices' straps with the slice's own drop. It spreads each slice's current over the 598 points a rail where the top's vias land on its M5 straps, and fails at 4.11% and 5.03% with every second bump removed (tests/cases/top_ir_half_bumps.toml) |
| wells item of lvs | 2,168 n-wells inside the slice outlines reach no tap, while it takes the slice as traced to its pins and not checked inside; the slice cell in the top's GDS equals the slice's GDS, and the slice passes the same item | `make wells` (checks/wells.py): every merged n-well of each final GDS holds n+ tap diffusion, 315 wells and 1,725 taps in the slice, 3,836 wells and 20,782 taps in the top |

Seen and left: the least of the spine's one-cycle paths that cross slice rows is lane 7's port skid valid into its port register, with 33.6 ps (`make spine-paths`, 55.7 ps in closure-10). A NAND2 on that path stands 345 um north of both registers, beside the lane's third row. Slice 0's return advance, which runs from the south band to row 0 in one cycle, has 49.4 ps. The top's Liberty view holds one clock-to-output table for each output, the latest path's, so the earliest `egress_data[0]` leaves 12.0 ps sooner at FF than the view says (run views-4). doc/integration.rst gives the allowance that a chip-level hold check must make. Against closure-10, the last run without spares, the top's setup is 5.7 ps less, on the same path from lane 7's head start to the symbol table's pointer, whose cells zig-zag over 160 um of the spine with no spare group in their way. Boundary hold is 13.3 ps less at SS and 8.6 ps at FF, because the spine's tree below slice 5's tap has one level more (runs/spares_2.rst). Both were left, since each still meets its target with margin and a change would move the layout and the recorded rows again.

Mutants of the top: the top bench catches 29 of 30. The survivor changes the constant of the top-K list's fill test, `filled <= i`, to `i` with bit 0 inverted. It cannot change an output: the fill count is set to 2 by a group's first pair and rises by 2 up to K = 12, so it is always even, and for an even count the two tests agree. This holds only for an even K. Among the control mutants, one that loads the symbol's metric shift on every word but the symbol-start word survives the top bench, because the spine holds `cfg_*` from one symbol start to the next. The slice bench, which changes `cfg_*` between symbol starts, catches it.

## Release 1.2

Release 1.2 ignores a TIMING packet whose subframe is 10 or more, whose slot is 2 or more or whose symbol is 14 or more (doc/integration.rst, section Release 1.2). The change is made in metal only on release 1.1's routed top, from 15 spare cells of spine groups 43 to 46. Release 1.1 stays as it is: its RTL, benches, cases, scripts, sign-off configurations and rows in runs/signoff.csv are unchanged. The RTL, model, case generator, bench and interface manual of release 1.2 are a patch, eco/timing_range.patch, that `make eco-source` applies to a copy in build/bsc_eco/src, with its own design file (eco/design.json), case folder and synthesis (`make eco-synth`). `make eco-layout` reads build/bsc_top/6_final.odb and writes the patched top to build/bsc_eco, routing only the patch's 34 nets with every other wire held (runs/eco_patch.rst). Its sign-off configuration is signoff/bsc_top_eco.toml.

The figures below come from run release-1.2, from commit 36a324a. Every figure of the top that runs/signoff.csv records equals release 1.1's: setup +23.4 ps, hold +9.3 ps, 4,639.5 um2 of cells, 26,366 timed endpoints and 393.4 mW. No figure that the command reports for both tops moved by more than 2 ps; only the patched path's own slack and the slew of `control_word[56]` did (rows below).

| target | limit | measured | run |
|---|---|---|---|
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | release-1.2, frozen item |
| nets routed again | the patch's own | 34 (15 new, 14 that gain a pin, 5 that lose one) | release-1.2, frozen item |
| layers kept | V7 to M9 and the base layers | unchanged; M1 to M5 and V1 to V4 carry the patch, V5 to M7 lose the old segments of 11 of its nets | release-1.2, frozen item and make eco-layout |
| setup through the patch at SS and FF | 30 ps (own margin) | 93.8 ps and 512.1 ps (311.4 and 622.7 in release 1.1) | make eco-timing |
| slew of the touched nets at SS | 320 ps | at most 259.9 ps (``control_word[56]``) | make eco-timing |
| flat setup and hold, both levels | 0 ps | +23.4 ps and +6.4 ps, boundary hold 52.0 ps at SS and 28.6 ps at FF, slice budgets met with 4.9 ps least margin, all as in release 1.1 | release-1.2, make checks-eco |
| DRC, samples of windows | no class beyond a stock block's | 0 judged markers, 145,172 stock markers, 346 of 1,728 windows, of which 23 hold wires of the patch (make patch-windows) | release-1.2 |

The patched top gives SIGNOFF OPEN in run release-1.2, with 29 items passed and only ir and lvs open, the same two `tool:` rows as the frozen top, listed again under its own name with the same figures (8.07% and 8.31%, 2,168 wells). frozen, equiv, rtl, bench, mutants and record pass. `signoff run signoff/bsc_top_eco.toml --release` on the same databases fails on those two items only, as the frozen top's does in run release-1.1, since it counts an open row as a failure. Before it, run eco-signoff-2 was open on the same two and failed only record, since runs/signoff.csv had no row yet, and run eco-record-1 wrote the row with `--record`. equiv and rtl compare the patched netlist with the patched RTL's synthesis and with the patched RTL. The patched bench adds two runs with new cases and passes all 12. On release 1.1's RTL it ends in BENCH FAIL (`make eco-bench-frozen`), and `make eco-mutants` catches all 15 mutants of the range test. The project's checks of the top pass on the patched top from build/checks_eco (`make checks-eco`, part of `make signoff`): scan shift through all 36 chains, the four-state reset simulation of its layout netlist, the figures, the wells, the spares with the 15 used ones counted from eco/patch.tsv, flat timing at SS and FF in both modes, the clock figures (taps 277.9 to 278.7 ps, skew over both levels 83.9 ps), the spine's one-cycle paths (least 33.6 ps) and the top's drop (1.46% VDD, 1.30% VSS), each equal to release 1.1's. 23 of the 346 drc windows of the patched top's sample hold wires of the patch (`make patch-windows`), so no further seed was drawn. The views of release 1.2 are those of run eco-views-1, written from the same patched layout (its DEF equals run release-1.2's).

To build release 1.1 alone, run `make top-gds` and `signoff run signoff/bsc_top.toml`. To build release 1.2, run `make eco-layout` (which builds release 1.1 first) and `signoff run signoff/bsc_top_eco.toml`. `make signoff` builds and signs off the slice, the frozen top and the patched top, with their checks. It took 4 h 11 min on 15 cores in run release-1.2, against 3 h 42 min for release 1.1 alone.

## Derivative at K = 24

The derivative keeps the 24 strongest beams of each group and carries release 1.2's function as RTL. `make k24-source` writes its sources into build/k24/src from release 1.2's patched copy, renames `bsc_slice` to `bsc_slice_k24` (K = 24 by default) and `bsc_top` to `bsc_top_k24`, and applies the patches in k24/. It has its own design files (designs/bsc_slice_k24.json, designs/bsc_top_k24.json), case folder, sign-off configurations (signoff/bsc_slice_k24.toml, signoff/bsc_top_k24.toml, with the locked limits of the same names) and build folders, and is built from the same flow and checks as release 1.1 (flow/bsc_slice_k24, flow/bsc_top_k24, k24/*.mk). The plan's section Derivative at K = 24 derives its sizes, and the interface manual gives what changes for a user. Its runs are recorded in runs/k24_first_pass.rst.

The derivative's RTL is release 1.2's with K = 24. Timed at SS with 5% OCV, the candidates' key paths keep 81.5 ps at placement and 41.3 ps after routing and the list's loop 259.0 and 223.9 ps, so no change of the RTL was needed. Its synthesis maps to LVT and RVT only, since SLVT took 27.7% of the cells at the first synthesis.

| figure | limit | derivative slice | run |
|---|---|---|---|
| header latency | 16 cycles | 9 | k24-slice-signoff-1, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768, `lane_ready` never low | k24-function-1, top bench |
| single-PRB group after a full group | 768 cycles | 603 (slice), 690 (top) | k24-function-1 |
| cells synthesized, placed | 60,000 (locked) | 29,846, 31,184 | k24-synth-2, k24-slice-signoff-1 |
| outline | 53% at the start of placement | 107.136 x 170.64 um (18,281.7 um2), 52.97% | k24-place-2, tests/check_floorplan.tcl |
| setup at SS, hold at FF, extracted | 0 ps | +41.3 ps, +4.2 ps | k24-slice-signoff-1 |
| clock insertion and skew at SS | 240 ps, 50 ps | 176.9 ps, 18.9 ps | k24-slice-signoff-1 |
| SLVT share, hold buffers | 25%, 8% | 1.53%, 1.85% | checks/figures.tcl on k24-slice-route-1 |
| static drop | 0.5% | 0.31% | k24-slice-signoff-1 |

| die of the top | none yet | 244.512 x 712.8 um (174,288 um2) | k24-top-route-1 |
| top setup at SS, hold at FF, extracted | 0 ps | +14.1 ps, +5.8 ps | k24-top-signoff-1 |
| flat setup, hold at FF; boundary hold at SS and FF | 0 ps | +17.7 ps, +4.2 ps; 62.8 ps and 33.1 ps | k24-checks-1, make checks-k24 |
| tap insertion and spread at SS | 320 ps, 20 ps | 324.1 to 348.9 ps, 24.9 ps (missed) | k24-checks-1 |
| insertion and skew over both levels at SS | 595 ps, 100 ps | 547.1 ps, 96.4 ps | k24-checks-1 |
| top drop, own check | 2.5%, 3% with the slices | 1.46% VDD, 1.32% VSS; worst east slice 1.46%; 1.76% and 1.62% with the slices | k24-checks-1 |
| SLVT flat, flat hold buffers | 25%, 10% | 3.44%, 2.34% | k24-checks-1 |

The derivative slice gives SIGNOFF PASS in run k24-slice-record-1, which wrote its row of runs/signoff.csv with `--record`. The derivative top is not signed off. Its first pass (run k24-top-signoff-1, layout of run k24-top-route-1, flow of commit c4fe27a) gives SIGNOFF FAIL with 27 items passed: ir and lvs fail as release 1.1's top does and are listed as `tool:` rows under `bsc_top_k24` with the same stand-ins, and record fails because the top has no row in runs/signoff.csv yet. Every project check passes on both derivative levels except the clock figures, whose taps spread over 24.9 ps (signoff/pending, k24_tap_spread). Global routing had taken the tree's rule off nine H-tree nets, because on the wider die an M7 strap of each rail lay on the tree's centre column. The top's upright straps now count from release 1.1's die middle, which kept the rule on every net in a trial to global routing (run k24-top-grid-1). That change is for the next pass, which will also write the top's row with `--record`. The derivative's RTL is frozen as release 1.2's with K = 24 (runs/k24_first_pass.rst, section RTL freeze), and its outline is 107.136 x 170.64 um for the slice and 244.512 x 712.8 um for the top. Release 1.1 and 1.2 rebuild with the generalized flow to netlists and DEFs equal to run release-1.2's and GDS without XOR difference (run release-rebuild-1, `make same-build`). Its benches pass on RTL and netlists, every run of both derivative benches ends in BENCH FAIL on the K = 12 design (`make k24-bench-k12`), and both levels have 100% line and branch coverage, with the mutants as for release 1.1.

## Test command and tools

    make ci

It runs release 1.x's checks and the derivative's side by side. Release 1.x's part runs the model's unit tests, checks that tests/cases/ matches its generator, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through placement, runs `signoff run --early` on the placed slice and on the synthesized top, holds the placed slice to its floorplan and scan targets, and runs release 1.2's function checks (`make ci-eco`: the patched copy, its bench on release 1.1's RTL, the range test's mutants and `--only lock,design,bench,coverage,mutants` of signoff/bsc_top_eco.toml). The derivative's part (`make ci-k24`) writes its copy, runs its model tests, its benches on the K = 12 design (`make k24-bench-k12`) and `--only lock,design,bench,coverage,mutants` at both derivative levels, takes its slice through placement with `--early` and holds it to the floorplan check. The whole took 21 minutes in run ci-clean-clone-10.

`make signoff` rebuilds every level of both lines from the RTL to GDS, runs the command on each and the project's own checks, and fails if any of them fails. `make signoff-release` and `make signoff-k24` build one line alone. Each line keeps all the jobs it runs at once within its own thread budget, 8 for release 1.x and 7 for the derivative, so that the two fit the 15 cores. The placer and router give the same layout only at the same thread counts, and the rows of runs/signoff.csv, which the record item compares, come from runs at fixed counts: release 1.x's slice and top are laid out at 8 threads, the derivative's slice at 4 and its top at 7, and the make targets pin these. Release 1.x alone took 4 h 11 min in run release-1.2, with more threads in use at once than its budget now allows. The two lines have not yet been run side by side through `make signoff`, so its time and the margin to an eight-hour session are not measured. When both lines' top layouts were routed at once (runs release-rebuild-1 and k24-top-route-1), the machine's memory in use reached 42.5 GB of its 48, so the two lines' top routes overlap with little room to spare. `make views` writes the hand-off views of both levels, which doc/integration.rst lists with the rest of what the chip needs. The build folder is `build/`.

The flow needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3.11 with NumPy and the klayout module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured by signoff/bsc_slice.toml, signoff/bsc_top.toml, signoff/bsc_top_eco.toml, and for the derivative signoff/bsc_slice_k24.toml and signoff/bsc_top_k24.toml. doc/plan.rst is the specification with the floorplan and clocking, doc/interface.rst the interface manual of release 1.1 (release 1.2's is in the patched copy), doc/design_review.rst the review table, and runs/ the table of runs with a record of each run that decided something.

## Releases

- K = 24 derivative, first pass from commit c4fe27a (runs k24-slice-record-1, k24-top-signoff-1, k24-checks-1): RTL frozen, slice signed off, top not signed off (tap spread, and the two `tool:` rows).
- 1.2, built from commit 36a324a (run release-1.2): the TIMING range test as a metal-only change of release 1.1's top from 15 spine spares, open at the top on the same two `tool:` rows.
- 1.1, built from commit 42b5aa4 (run release-1.1): spare groups at both levels for metal-only changes, and the top closed with only the two `tool:` rows open.
- 1.0, commit 9ebf401: the slice signed off; the top built with its clock H-tree, missing setup inside the spine (run closure-5).
