Run closure-9
=============

Run closure-9 is ``make signoff THREADS=8 TOP_THREADS=7`` on a fresh clone of commit 10201ce with an empty build folder, in one uninterrupted make. Against closure-8 it has the top's arrays mapped to registers before synthesis optimizes them, and the SLVT scan flop on every register that launches a slice input (runs/rtl_names.rst). ``make signoff`` now runs the slice's sign-off beside the top's build, and the checks that read nothing of the command's beside the top's sign-off. It started at 04:53 and the slice reached GDS at 05:15, the top at 08:21, and the top's sign-off and the last check ended at 09:33, 4 hours 40 minutes in all.

Slice
-----

The slice came out as in closure-8 (26,266 cells from synthesis, the same netlist). ``signoff run signoff/bsc_slice.toml``, beside the top's build:

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

Synthesis gave 24,364 cells and 5,919 flops (24,971 and 5,935 in closure-8), and the floorplan moved 828 registers to the SLVT scan flop. The clock stage put the taps at 290.2 to 290.7 ps on the placement estimate, and repair after it left -5.1 ps (tns -160.1 ps) on the budget view against -12.3 ps (tns -2,283.6 ps) in closure-8. Global routing read -4.14 ps with 8.38 ps of hold and no overflow, and detailed routing ended with 0 violations in 48 minutes. The ECO stopped after its second round, the first time that two rounds met every figure:

.. code-block:: text

   round 1, before: func  setup at SS    -9.8 ps (tns    -98.7), hold at FF    4.0 ps, slew over limit 38 pins, cap 0 pins
   round 1, before: slice inputs at SS  141.5 ps outside at u_slice_1/in_data[21], budget 150.0 ps
   round 1, after: func  setup at SS    -3.3 ps (tns    -10.1), hold at FF    8.5 ps, slew over limit 0 pins, cap 0 pins
   round 1, after: slice inputs at SS  146.3 ps outside at u_slice_1/in_symbol_start, budget 150.0 ps
   round 2, after: func  setup at SS     5.6 ps (tns      0.0), hold at FF    9.3 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: slice inputs at SS  147.3 ps outside at u_slice_1/in_data[56], budget 150.0 ps

After the first round the worst path ran from row 3's reset stage into the settings register of lane 6 (-3.3 ps), which the second round mended.

``signoff run signoff/bsc_top.toml`` on the final database:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 263 s
   OPEN  lvs          6 of 7 items passed, 552 s
           fail wells: 2160 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...
   OPEN  ir           0 of 2 items passed, 848 s
           fail drop/VDD: 8.0605 % (at most 2.5), 50.8 mV at u_slice_4 (99.515, 271.08)
           fail drop/VSS: 8.3011 % (at most 2.5), 52.3 mV at u_slice_5 (134.917, 271.08)
   PASS  drc          3 of 3 items passed, 2226 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bsc_top: run once with --record, and commit it
   figures: ... synth_cells=24356 ... cell_area_um2=4482.7 wire_length_um=6.0721e+05 power_mw=392.58 period_ns=1 setup_slack_ns=0.005577 hold_slack_ns=0.008865
   SIGNOFF OPEN bsc_top (not signed off): 27 passed; open: ir, lvs, record; not applicable: frozen, antenna, rebuilt, faults

The rtl item passes with every register, so the cause found in rtl-names-1 was the whole of it. Everything that the command judges passes but its two faults, which are the ``tool:`` rows of earlier runs with the same figures (8.06% and 8.30%; 2,160 wells against 2,152, the five that it names inside a right slice's outline; ``strmxor`` of the slice's GDS against the merged GDS with bsc_slice as top finds no difference on any layer, and lists only the top's V5 to M9 layers, of which the slice cell in the merged GDS holds no shape), and the record, which needs the top's first row. That row was written by a second run of the command on the same databases, ``signoff run signoff/bsc_top.toml --record`` into its own folder (run record-top-1), which gave the same figures and verdicts and wrote 15 figures of the top into runs/signoff.csv:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row bsc_top:record: remove the row
   SIGNOFF FAIL bsc_top (not signed off): 27 passed; failed: record; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

With the row in runs/signoff.csv the record item has nothing left to fail, so its pending row was removed, and a whole run of the top now leaves only the two ``tool:`` rows open.

Flat timing and clock figures
-----------------------------

``make checks-signoff`` on closure-9's sign-off folders, with the slice's netlist and extraction at every copy:

.. code-block:: text

   flat timing, func at SS
   pass  setup worst slack 5.6 ps, total 0.0 ps
   pass  hold worst slack 12.9 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 62.8 ps, 0 negative
   pass  slice budget in_* cfg_* (input, setup): 145.5 ps outside at u_slice_1/in_data[56] against 150.0 ps, margin 4.5 ps
   pass  slice budget in_ready (output, setup): 122.7 ps outside at u_slice_2/in_ready against 150.0 ps, margin 27.3 ps
   pass  slice budget section_ready (input, setup): 130.9 ps outside at u_slice_4/section_ready against 150.0 ps, margin 19.1 ps
   flat timing, func at FF
   pass  hold worst slack 6.8 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 30.4 ps, 0 negative
   pass  insertion at most 471.2 ps, at u_lane_pipe_5.in_data[4]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 75.9 ps, from u_lane_pipe_6.g_far.row_word[2][42]$_DFFE_PP_/CLK at 395.3 ps (limit 100 ps)
   pass  spread between the 8 taps 2.2 ps (limit 20 ps)

The shift mode gives the same budget figures and passes setup and hold at both corners, and every test port keeps at least 393.9 ps of its 4,000 ps budget. The taps arrive at 269.9 to 272.1 ps. ``make spine-paths`` passes, but three of the one-cycle paths that cross the spine have less than 30 ps: lane 7's ready into its row register 14.9 ps (4.9 ps in closure-8), and the south band's reset stage into the return registers of slices 0 and 1, 17.7 and 27.5 ps (at least 66.6 ps on the return paths in closure-8). Lane 6's ready has 62.1 ps. ``make top-ir`` reads 1.40% on VDD and 1.26% on VSS at the top and 1.54% and 1.67% with the slice's own drop.

The layout checks ran beside the top's sign-off: scan shift through every chain of both levels, the four-state reset simulation on RTL and netlists, the figures (slice utilization 53.26%, SLVT 19.75% slice, 20.79% spine and 19.88% flat, flat hold buffers 2.55%) and ``make wells`` (3,836 n-wells and 20,782 taps in the top, none untapped) all pass.

=========================================== ============ ============
figure                                      closure-8    closure-9
=========================================== ============ ============
command's rtl item, registers differing     513          0
setup after the ECO, own extraction (ps)    +4.9         +5.6
ECO rounds                                  3            2
flat setup at SS (ps)                       +4.9         +5.6
flat hold at SS, FF (ps)                    +11.9, +6.8  +12.9, +6.8
boundary hold at SS, FF (ps)                59.8, 33.5   62.8, 30.4
lane input budget, least margin (ps)        +0.9         +4.5
section_ready budget, least margin (ps)     -1.8         +19.1
in_ready budget, least margin (ps)          +12.3        +27.3
tap spread (ps)                             6.0          2.2
skew over both levels (ps)                  67.7         75.9
highest insertion (ps)                      471.9        471.2
SLVT share, spine and flat (%)              17.19, 19.42 20.79, 19.88
top cell area (um2)                         4,581.7      4,482.7
power at the workload (mW)                  392.4        392.6
=========================================== ============ ============

The README's layout picture is closure-9's final DEF drawn by flow/bsc_top/picture.py at a width of 240 pixels. ``make views`` was run on the same build after the top's GDS and wrote the hand-off views of both levels.
