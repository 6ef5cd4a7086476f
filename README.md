# Mazzano-BSC

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples for two 100 MHz carriers on eight 64-bit lanes, selects the K = 12 strongest of 64 beams for every two-PRB group with a smoothed energy history, compresses the chosen beams to O-RAN block floating point and merges the sections onto a 128-bit egress to the eCPRI framer. It is built in ASAP7 at 1.0 GHz as a top level `bsc_top` (the spine, eight slices, the clock H-tree and the power grid) around one hardened slice `bsc_slice` with eight SRAM macros, placed eight times.

![routed top: eight slices beside the spine column, lane pins on the north edge, egress on the south edge](runs/pictures/bsc_top_route.png)

Release 1.0 is commit 9ebf401. The figures below come from run closure-10, `make signoff` in one uninterrupted make from a clean checkout of commit 2d337b3 with an empty build folder (runs/closure_10.rst), unless a row names another run. The slice `bsc_slice` is signed off: `signoff run signoff/bsc_slice.toml` gives SIGNOFF PASS on its GDS (runs closure-5, closure-6, closure-8, closure-9 and closure-10), and so does `--release` on the same layout (closure-5). The top `bsc_top` is not signed off. All 27 checks that the command can judge there pass, and what stays open is two faults of the command (`tool:` rows for the static drop and the wells item of lvs), each with a check of the project's own that stands in and passes. In closure-10 the record item also failed, on the row written from closure-9 before the spine's RTL changed. The row was written again from closure-10's databases (`--record`, run record-top-2), which leaves only the two `tool:` rows open. Flat timing across both levels passes with the slice's constraints as signed off: setup and hold in both modes at SS and FF, every boundary path and every slice port budget on all eight copies, and the clock figures. Each open item is below and in signoff/pending with its figure.

Since release 1.0 the lane pipe has changed (doc/plan.rst). A lane's row registers on its way down used to move on one ready from the port register beside its slice, which on the lowest row ran about 570 um to the north band in one cycle. Every second row register is now a skid pair with its own registered ready, so no ready runs further than two slice rows (runs/lane_ready.rst). The top's flow has changed with it (runs/tree_guides.rst): its repair counts the slice's input budget from the slice registers' mean late clock, as the slice's own constraints do, the ECO runs another round while a slice input is past its budget, and the global-route stage lays the clock tree's own guides on M6 and M7, since global routing had put 85 um of the row 0 branch on M5. Closure-9 added two changes (runs/rtl_names.rst). The top's synthesis maps its arrays to registers before optimizing them, because Yosys had dropped a constant bit of the symbol table's array and named the remaining registers one bit off, which failed the command's rtl item on 513 registers in closure-8. Every register that launches a slice input is an SLVT scan flop, which took `section_ready` of slice 4 from 1.8 ps past its budget in closure-8 to 19.1 ps inside it. Closure-10 made two more changes to the spine, for one-cycle paths that had less than 30 ps in closure-9 (runs/closure_10.rst). The third row register of lanes 6 and 7 is a skid pair as well, so lane 7's port ready no longer runs two rows up the spine, and the return advances and the egress accept take the reset from a register of their own instead of the south band's reset stage. The least of these paths went from 14.9 ps to 55.7 ps.

## Targets

Figures rest on the fakerams' typical-only Liberty wherever SRAM timing enters, so such figures are estimates. Power and drop count the fakerams' Liberty power (36.7 mW of the slice's 46.4 mW), more than the 14 mW a slice that the specification gives for its eight macros. Run names refer to runs/runs.rst. Each row names its run: closure-10 (commit 2d337b3, runs/closure_10.rst) where it measured the figure, and closure-5 (commit f801da5) for the slice rows that later runs did not change.

| target | limit | measured | run |
|---|---|---|---|
| header latency, last sample to section header | 16 cycles | 9 | closure-5, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768 | closure-5, top bench |
| slice cells at K = 12 | about 26,000 | 26,258 synthesized, 27,559 placed | closure-5 |
| spine cells | about 16,000 | 24,891 synthesized, 32,113 placed with the tree and repair | closure-10 |
| slice utilization at the start of placement | 53% | 53.26% | closure-5 |
| slice setup at SS, hold at FF, extracted | 0 ps | +72.2 ps, +6.8 ps | closure-5 |
| slice clock insertion and skew at SS, extracted | 240 ps, 50 ps | 175 ps, 18 ps | closure-1 |
| slice static drop | 0.5% | 0.40% | closure-5 |
| slice hold buffers | 8% of cell area | 2.10% | closure-5, checks/figures.tcl |
| SLVT share | 25% of cells | 19.75% slice, 19.63% spine, 19.73% flat | closure-10, checks/figures.tcl |
| top setup at SS, hold at FF, extracted | 0 ps | +29.1 ps, +9.1 ps | closure-10 |
| top slew, capacitance and fanout | library limits, 320 ps slew at SS | met | closure-10 |
| top clock pin slew at TT | 60 ps | met | closure-10 |
| flat setup and hold, both levels, extracted | 0 ps | +29.1 ps, +6.8 ps; every boundary path meets hold, worst 65.3 ps at SS and 37.2 ps at FF | closure-10, make flat-timing |
| slice port budgets in every placement | 150 ps outside | met, least margin 6.1 ps (in_*), in_ready 15.8 ps, section_ready 18.4 ps | closure-10, make flat-timing |
| tap insertion and spread at SS, extracted | 320 ps, 20 ps | 277.1 to 284.7 ps, 7.6 ps | closure-10, checks/clock_figures.tcl |
| insertion and skew over both levels at SS, extracted | 595 ps, 100 ps | at most 484.2 ps, 83.8 ps | closure-10, checks/clock_figures.tcl |
| flat hold buffers | 10% of cell area | 2.57% | closure-10, checks/figures.tcl |
| top static drop | 2.5% | 1.46% VDD, 1.37% VSS (own check); the command reads 8.06% and 8.30% | closure-10 |
| drop over both levels | 3% | 1.54% VDD, 1.67% VSS at the slices' straps with the slice's 0.40% | closure-10 |
| power at the workload | none | 393.1 mW at the top, 46.4 mW a slice | closure-10 |

## Signed off and open

Signed off: the slice, with SIGNOFF PASS in every check (runs closure-5, closure-6, closure-8, closure-9 and closure-10), and with `--release` on the same layout (closure-5). At the top closure-10 passed lock, size, design, structure, coverage, bench, equiv, crossings, rtl, placement, gatesim, grid, parasitics, electrical, slack, corners, macros, power, exceptions, clocks, constrained, sdc, routing, mutants, drc, levels and goals. Scan shift through all 36 chains and the four-state reset simulation on RTL and netlists pass. `signoff run --release` at the top counts open rows as failures and was last run on closure-5's database (run top-release-2), not on closure-9's or closure-10's.

Open at the top, each in signoff/pending:

- the static drop, a fault of the sign-off command (`tool:` row). It feeds each slice's 73.6 mA into the top's grid at a single M1 node beside the slice's clock pin and reads 8.06% on VDD and 8.30% on VSS (runs closure-5, tools-retry-1, closure-8, closure-9 and closure-10), also with the slice's M1 and M2 pin shapes taken out (run ir-exp-1). `make top-ir` (checks/top_ir.py) stands in. It builds each rail's grid from the top's final DEF, from the spine's rails through the M5 to M9 straps and their via arrays, with the kit's extraction rules for metal and its setRC.tcl for cuts, holds the bump points of signoff/bsc_top.toml at the supply, spreads each slice's current from its own sign-off run over the 598 points a rail where the top's vias land on its M5 straps, and puts each spine cell's current from the top's power run on the nearest stack. It reads 1.46% on VDD and 1.37% on VSS at the top, and 1.54% and 1.67% at the slices' straps with the slice's own 0.40% (run closure-10), and fails at 4.11% and 5.03% with every second bump removed (tests/cases/top_ir_half_bumps.toml).
- the wells item of lvs, a fault of the command (`tool:` row). It reports 2,160 n-wells inside the slice outlines as reaching no tap (2,152 in closure-8), while it takes the slice as traced to its pins and not checked inside. Each named well holds seven of the slice's own tap cells, the slice cell in the top's GDS equals the slice's GDS, and the slice passes the same item on that GDS. `make wells` (checks/wells.py) stands in at both levels: it merges each final GDS's n-well layer and fails on any well without n+ tap diffusion. It counts 315 wells and 1,725 taps in the slice and 3,836 wells and 20,782 taps in the top, none untapped (runs closure-5, closure-8, closure-9 and closure-10).

Seen and left: the least of the spine's one-cycle paths that cross slice rows is lane 7's ready into its port register, with 55.7 ps in closure-10 (`make spine-paths`). Slice 0's return advance, which still runs from the south band to row 0 in one cycle, has 57.4 ps, and that figure rests on the ECO, since the advance read -7.1 ps after its first round. A skid pair on the first return row below slices 0 and 1 would stop the advance a row short of them, for 132 more flops, and gave 144.1 ps against 90.6 ps on the placement estimate at global routing (trial return-pair-1). It was not taken while the layout has the margin.

Mutants of the top: the top bench catches 29 of 30 (run mutants-top-2, and again in closure-5). The survivor changes the constant of the top-K list's fill test, `filled <= i`, to `i` with bit 0 inverted. It cannot change an output: the fill count is set to 2 by a group's first pair and rises by 2 up to K = 12, so it is always even, and for an even count the two tests agree. This holds only for an even K. Among the control mutants, one that loads the symbol's metric shift on every word but the symbol-start word survives the top bench, because the spine holds `cfg_*` from one symbol start to the next. The slice bench, which changes `cfg_*` between symbol starts, catches it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the slice and top testbenches |
| model/ | Python reference model and its unit tests |
| tests/ | the vector generator; tests/cases/ holds the generated stimulus and expected sections |
| constraints/ | SDC by level and mode (func, shift) and the flow's own SDC |
| flow/ | Tcl flow library, per-block setup, floorplan, clock and ECO files |
| checks/ | the project's own checks of targets that the sign-off command does not measure |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | the plan, the interface manual and the design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout (with strm2gds), Python 3.11 with NumPy and the klayout module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured by signoff/bsc_slice.toml and signoff/bsc_top.toml. Where the command cannot judge the design, `make top-ir` and `make wells` stand in, as above.

## Test command

    make ci

It runs the model's unit tests, checks that tests/cases/ matches its generator, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through placement, runs `signoff run --early` on the placed slice and on the synthesized top, and holds the placed slice to its floorplan and scan targets, in about ten minutes. The build folder is `build/`. `make gds` takes the slice to GDS and `make signoff-slice` runs the whole sign-off on it. `make top-gds` builds the top on the routed slice's views, with its ECO stage (`make top-eco`), and merges the slices' GDS. `make signoff` rebuilds both levels from the RTL to GDS, runs the command on each and the project's own checks (`make checks`, checks/checks.mk), and fails if any of them fails. The slice's sign-off runs beside the top's build, and the checks that read nothing of the command's (`make checks-layout`) beside the top's sign-off, so it needs about 15 threads with THREADS=8 and TOP_THREADS=7. It took 4 hours 19 minutes with two ECO rounds (run closure-10). `make flat-timing` writes the flat timing report of both levels to build/checks/flat/report.txt. `make views` builds the hand-off views of both levels: GDS and netlist beside each database (`6_final.*`), LEF, Liberty and SPEF at SS, TT and FF, and the top's SDC of each mode (doc/integration.rst lists them).
