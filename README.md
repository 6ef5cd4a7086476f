# Mazzano-BSC

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples for two 100 MHz carriers on eight 64-bit lanes, selects the K = 12 strongest of 64 beams for every two-PRB group with a smoothed energy history, compresses the chosen beams to O-RAN block floating point and merges the sections onto a 128-bit egress to the eCPRI framer. It is built in ASAP7 at 1.0 GHz as a top level `bsc_top` (the spine, eight slices, the clock H-tree and the power grid) around one hardened slice `bsc_slice` with eight SRAM macros, placed eight times.

![routed top: eight slices beside the spine column, lane pins on the north edge, egress on the south edge](runs/pictures/bsc_top_route.png)

This is release 1.0. The figures below come from run closure-3, `make signoff` from a clean checkout of commit 0149dae with an empty build folder (runs/closure_3.rst), unless a row names another run. The design is not signed off. The slice `bsc_slice` is: `signoff run signoff/bsc_slice.toml` gives SIGNOFF PASS on its GDS, and so did `--release` on the same layout (runs closure-3, slice-release-1). The top `bsc_top` is not. It now meets setup and hold in both modes at every corner (+6.1 ps at SS, +9.2 ps of hold at FF), but misses the 320 ps slew limit at SS on 3 pins, two of its sign-off items are faults of the command (`tool:` rows), and the slice's port budgets are exceeded on the spine side of four port groups. Each is below and in signoff/pending with its figure.

## Targets

Figures rest on the fakerams' typical-only Liberty wherever SRAM timing enters, so such figures are estimates. Power and drop count the fakerams' Liberty power (36.7 mW of the slice's 46.4 mW), more than the 14 mW a slice that the specification gives for its eight macros. Run names refer to runs/runs.rst. Every figure is from run closure-3 (commit 0149dae) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| header latency, last sample to section header | 16 cycles | 9 | closure-3, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768 | closure-3, top bench |
| slice cells at K = 12 | about 26,000 | 26,258 synthesized, 27,559 placed | closure-3 |
| spine cells | about 16,000 | 23,775 synthesized, 30,612 placed with the tree and repair | closure-3 |
| slice utilization at the start of placement | 53% | 53.26% | closure-3 |
| slice setup at SS, hold at FF, extracted | 0 ps | +72.2 ps, +6.8 ps | closure-3 |
| slice clock insertion and skew at SS, extracted | 240 ps, 50 ps | 175 ps, 18 ps | closure-1 |
| slice static drop | 0.5% | 0.40% | closure-3 |
| slice hold buffers | 8% of cell area | 2.10% | closure-3, checks/figures.tcl |
| SLVT share | 25% of cells | 19.75% slice, 11.93% spine, 18.79% flat | closure-3, checks/figures.tcl |
| top setup at SS, hold at FF, extracted | 0 ps | +6.1 ps, +9.2 ps | closure-3 |
| top slew at SS | 320 ps | 3 pins over, worst 328.7 ps | closure-3 |
| top clock pin slew at TT | 60 ps | met | closure-3 |
| flat setup and hold, both levels, extracted | 0 ps | +6.1 ps, +6.8 ps; every boundary path meets hold, worst 29.3 ps at SS and 32.2 ps at FF | closure-3, make flat-timing |
| slice port budgets in every placement | 150 ps outside | met for section_* (137.7 ps), exceeded for in_ready (330.0 ps), rst_n (246.0), section_ready (165.1), in_* (152.3) | closure-3, make flat-timing |
| tap insertion and spread at SS, extracted | 320 ps, 20 ps | 277.9 to 284.7 ps, 6.9 ps | closure-3, checks/clock_figures.tcl |
| insertion and skew over both levels at SS, extracted | 595 ps, 100 ps | at most 469.3 ps, 69.5 ps | closure-3, checks/clock_figures.tcl |
| flat hold buffers | 10% of cell area | 2.49% | closure-3, checks/figures.tcl |
| top static drop | 2.5% | 1.42% VDD, 1.32% VSS (own check); the command reads 8.06% and 8.30% | closure-3 |
| drop over both levels | 3% | 1.54% VDD, 1.67% VSS at the slices' straps with the slice's 0.40% | closure-3 |
| power at the workload | none | 390.9 mW, 46.4 mW a slice | closure-3 |

## Signed off and open

Signed off: the slice, with SIGNOFF PASS in every check, and with `--release` on the same layout. At the top the command passes lock, size, structure, coverage, bench, design, equiv, crossings, mutants, placement, grid, parasitics, corners, gatesim, macros, power, constrained, exceptions, clocks, sdc, rtl, routing, drc, levels and goals (run closure-3). Its slack check failed there only because the pending row of the old setup miss no longer held. With that row removed, slack passes and every other item that fails is on the pending list (run top-pending-1). Scan shift through all 36 chains (43,049 flops) and the four-state reset simulation on RTL and netlists pass.

Open at the top, each in signoff/pending:

- slew over 320 ps at SS on 3 pins, worst _28109_/A at 328.7 ps, none at TT or FF. The ECO stage repairs slew with a 10% margin and then routes every signal again, and the second round's reroute raised these three past the limit. The misses that came back after every earlier round are gone: the repair's own buffers now carry a placement estimate, and a long wire whose far load stays slow gets a buffer halfway (runs eco-est-1, closure-2).
- the static drop, a fault of the sign-off command (`tool:` row). It feeds each slice's 73.6 mA into the top's grid at a single M1 node beside the slice's clock pin and reads 8.06% on VDD and 8.30% on VSS, also with the slice's M1 and M2 pin shapes taken out (run ir-exp-1) and with signoff 1.6d (run tools-retry-1). `make top-ir` (checks/top_ir.py) stands in. It builds each rail's grid from the top's final DEF, from the spine's rails through the M5 to M9 straps and their via arrays, with the kit's extraction rules for metal and its setRC.tcl for cuts, holds the bump points of signoff/bsc_top.toml at the supply, spreads each slice's current from its own sign-off run over the 598 points a rail where the top's vias land on its M5 straps, and puts each spine cell's current from the top's power run on the nearest stack. It reads 1.42% on VDD and 1.32% on VSS at the top, and 1.54% and 1.67% at the slices' straps with the slice's own 0.40% (run closure-3), and fails at 4.11% and 5.03% with every second bump removed (tests/cases/top_ir_half_bumps.toml).
- the wells item of lvs, a fault of the command (`tool:` row). It reports 2,152 n-wells inside the slice outlines as reaching no tap, while it takes the slice as traced to its pins and not checked inside. Each named well holds seven of the slice's own tap cells, the slice cell in the top's GDS equals the slice's GDS, and the slice passes the same item on that GDS. `make wells` (checks/wells.py) stands in at both levels: it merges each final GDS's n-well layer and fails on any well without n+ tap diffusion. It counts 315 wells and 1,725 taps in the slice and 3,836 wells and 20,782 taps in the top, none untapped (run closure-3).
- the slice port budgets, exceeded at SS on the spine side of in_ready (330.0 ps), rst_n (246.0), section_ready (165.1) and in_* (152.3) against 150 ps, while every flat path through those pins meets setup and hold. The top is timed on the slice's real view, in which these paths have about 300 ps of slack, so its repair never shortens them: in_ready reaches the port register's 67 load enables through a NOR2x1 with 31 loads. Two scratch runs that closed the top to a budget view of the slice are in runs/top_budget.rst; neither is in the flow. The test ports have no spine register and take 3.4 to 3.6 ns in `shift`.
- the one-cycle ready of the lower rows, from each lane's port skid register to the symbol table in the north band, meets setup with at least 27.4 ps (lane 7; `make spine-paths` passes), close to the 30 ps the closure asked for.
- the top's row in runs/signoff.csv, written once a whole run passes.

Mutants of the top: the top bench catches 29 of 30 (run mutants-top-2). The survivor changes the constant of the top-K list's fill test, `filled <= i`, to `i` with bit 0 inverted. It cannot change an output: the fill count is set to 2 by a group's first pair and rises by 2 up to K = 12, so it is always even, and for an even count the two tests agree. This holds only for an even K. Among the control mutants, one that loads the symbol's metric shift on every word but the symbol-start word survives the top bench, because the spine holds `cfg_*` from one symbol start to the next. The slice bench, which changes `cfg_*` between symbol starts, catches it.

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

It runs the model's unit tests, checks that tests/cases/ matches its generator, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through placement, runs `signoff run --early` on the placed slice and on the synthesized top, and holds the placed slice to its floorplan and scan targets, in about ten minutes. The build folder is `build/`. `make gds` takes the slice to GDS and `make signoff-slice` runs the whole sign-off on it. `make top-gds` builds the top on the routed slice's views, with its ECO stage (`make top-eco`), and merges the slices' GDS. `make signoff` rebuilds both levels from the RTL to GDS, runs the command on each and then the project's own checks (`make checks`, checks/checks.mk), and fails if any of them fails; it took 3 hours with THREADS=8 and TOP_THREADS=6 and two ECO rounds (run closure-3). `make flat-timing` writes the flat timing report of both levels to build/checks/flat/report.txt. `make views` builds the hand-off views of both levels: GDS and netlist beside each database (`6_final.*`), LEF, Liberty and SPEF at SS, TT and FF, and the top's SDC of each mode (doc/integration.rst lists them).
