# Mazzano-BSC

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples for two 100 MHz carriers on eight 64-bit lanes, selects the K = 12 strongest of 64 beams for every two-PRB group with a smoothed energy history, compresses the chosen beams to O-RAN block floating point and merges the sections onto a 128-bit egress to the eCPRI framer. It is built in ASAP7 at 1.0 GHz as a top level `bsc_top` (the spine, eight slices, the clock H-tree and the power grid) around one hardened slice `bsc_slice` with eight SRAM macros, placed eight times.

![routed top: eight slices beside the spine column, lane pins on the north edge, egress on the south edge](runs/pictures/bsc_top_route.png)

The slice `bsc_slice` is signed off: `signoff run signoff/bsc_slice.toml` gives SIGNOFF PASS on its GDS (run slice-signoff-5). The top `bsc_top` is routed with its H-tree and its grid on M8 and M9, and its GDS holds the slices' GDS, but it is not signed off: its last run (top-signoff-2) misses setup by 105.8 ps at SS, slew on 17 pins, clock pin slew on 9 registers, one routing spot, the static drop and the wells check, each listed below and in signoff/pending. The RTL of both levels is frozen (runs/rtl_freeze.rst).

## Targets

Figures rest on the fakerams' typical-only Liberty and on the specification's macro power wherever those enter, so such figures are estimates. The run names refer to runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| header latency, last sample to section header | 16 cycles | 9 | slice-signoff-5, slice bench |
| group interval at full load, all lanes in phase | 768 cycles | 768 | ci-clean-clone, top bench |
| slice cells at K = 12 | about 26,000 | 26,258 synthesized, 27,559 placed | slice-signoff-5 |
| spine cells | about 16,000 | 23,783 synthesized | top-route-2 |
| slice utilization at the start of placement | 53% | 53.26% | slice-signoff-5 |
| slice setup at SS, hold at FF, extracted | 0 ps | +72.2 ps, +6.8 ps | slice-signoff-5 |
| slice clock insertion and skew at SS, extracted | 240 ps, 50 ps | 175 ps, 18 ps | slice-signoff-5 |
| slice static IR drop | 0.5% | 0.40% | slice-signoff-5 |
| slice hold buffers | 8% of cell area | 2.10% | checks/figures.tcl, slice-signoff-5 |
| SLVT share | 25% of cells | 19.75% slice, 12.10% spine, 18.81% flat | checks/figures.tcl |
| top setup at SS, hold at FF, extracted | 0 ps | -105.8 ps, +6.3 ps | top-signoff-2 |
| flat setup and hold, both levels, extracted | 0 ps | -105.8 ps, +6.3 ps; every boundary path meets hold, worst 34.3 ps at FF | flat-1 |
| tap insertion and spread at SS, extracted | 320 ps, 20 ps | 273.3 to 278.3 ps, 4.9 ps | flat-1 |
| insertion and skew over both levels at SS, extracted | 595 ps, 100 ps | at most 473.0 ps, 73.4 ps | flat-1 |
| flat hold buffers | 10% of cell area | 2.35% | checks/figures.tcl |
| top static IR drop | 2.5% | not measured: the command reads 11.0% with each slice's current at one node; 2.24% at the spine's own cells | top-signoff-2, ir-exp-1 |

## Closed and open

Closed: the specification, interface manual and review table; the reference model and its vectors; the RTL of every unit at full size with all 64 macros, frozen; both testbenches, with coverage of 100% of lines and branches at the slice and the mutant bars met at both levels, in CI; K set from the cell count; the slice through the whole sign-off with SIGNOFF PASS; the top routed with no violation, its grid on M8 and M9 fed from the stated bump array, and its GDS merged with the slices' GDS; the H-tree generator; flat timing and the clock figures across both levels on extracted parasitics; scan shift through all 36 chains and the four-state reset simulation on the netlists.

Open, each in signoff/pending with its figure (the burn-down list of the top, runs top-signoff-2 and flat-1):

- setup at SS, -105.8 ps on 85 endpoints of lane pipe 6's control decode, where global-route repair under the flow SDC's 250 ps slew limit strung a repeater chain 110 um down the spine and back. Without those limits the miss is 12.0 ps on 12 endpoints, but 138 pins miss the slew limit (run top-exp-1, runs/top_slew_limits.rst), so the remaining misses need an ECO on extracted parasitics;
- slew over 320 ps on 17 spine pins at SS and one output 0.4 fF over its capacitance limit;
- clock pin slew at TT of 114.7 ps against 60 ps on 9 registers of slice 6's return port;
- one spot of M4 spacing between VDD and a signal in the north band, found by the command's router check and by the DRC deck (M4.S.1, 2 markers);
- the static drop of the top, a fault of the sign-off command (a `tool:` row): it feeds each slice's 73.6 mA into the top's grid at a single node beside the slice's clock pin and reads 11.0%, also with the slice's M1 and M2 pin shapes taken out (run ir-exp-1). The spine's own cells show 2.24% in the same run. No own check of the drop with the slices' current spread over their straps stands in yet, so the top's drop is unmeasured;
- the wells check, which finds n-wells without taps inside the slice outlines although the slice passes it alone on the same GDS;
- the record of the top's figures in runs/signoff.csv, written once a whole run passes.

Two top-K mutants survive the top bench (a shift by two into entry 8, and the fill count's lowest bit, which cannot change an output because the count is always even), and one ingress mutant survives only at the top because the spine holds `cfg_*` for a whole symbol; the slice bench kills it.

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

The flow needs OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, configured by signoff/bsc_slice.toml and signoff/bsc_top.toml.

## Test command

    make ci

It runs the model's unit tests, checks that tests/cases/ matches its generator, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through placement, runs `signoff run --early` on the placed slice and on the synthesized top, and holds the placed slice to its floorplan and scan targets. The build folder is `build/`. `make gds` takes the slice to GDS and `make signoff-slice` runs the whole sign-off on it. `make top-gds` builds the top on the routed slice's views and merges the slices' GDS. `make signoff` rebuilds both levels from the RTL to GDS, runs the command on each and then the project's own checks (`make checks`, checks/checks.mk), and fails if any of them fails; it takes about three hours on eight threads. `make views` builds the hand-off views: each level's GDS, netlist and SPEF beside its database (`6_final.*`), the slice's LEF and Liberty at SS, TT and FF, and the SDCs in constraints/.
