Run closure-10
==============

Run closure-10 is ``make signoff THREADS=8 TOP_THREADS=7`` on a fresh clone of commit 2d337b3 with an empty build folder, in one uninterrupted make. It started at 10:34, the top reached GDS at 13:49, and the last check ended at 14:53, 4 hours 19 minutes in all.

Against closure-9 it changes the spine's RTL in two places, both for one-cycle paths that ``make spine-paths`` found within 30 ps of failing in closure-9:

.. code-block:: text

   ready  u_slice_7      14.9  u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_/QN -> u_lane_pipe_7.g_far.row_word[2][41]$_DFFE_PP_/D low
   return u_slice_0      17.7  u_reset_pipe.south_rst_n$_DFF_P_/QN -> u_egress_merge.g_return[0].port_valid$_SDFF_PN0_/D low
   return u_slice_1      27.5  u_reset_pipe.south_rst_n$_DFF_P_/QN -> u_egress_merge.g_return[1].port_ready$_SDFF_PN0_/D low

Lane 7's port ready loaded the enables of its single third row register and, through that register's ready, those of the skid pair on the second row. The placer had put both row registers beside row 1, so the net ran about 340 um up the spine through six placement buffers and an AND3x1 with a 262.8 ps slew. The third row register of lanes 6 and 7 is now a skid pair as well, so the port ready reaches only the third row, and the third row's own registered ready reaches the second.

The return paths of slices 0 and 1 started at the south band's reset stage. Timed from every other register that starts them on closure-9's final database, the same endpoints had at least 111.9 ps (``egress_skid_valid``), and 197.4 ps from the round robin's selection. The reset stage's output passed a BUFx3, an INVx1 and a BUFx2 with 9 loads and a 160 ps slew before it reached the advance logic, because the same net resets the whole south band. The advances and the egress accept now take the reset from a register of their own (``return_enable``). Neither change alters a port's behaviour in any state reached from reset, and the top bench, coverage and mutants gave the same results as on closure-9's RTL (29 of 30 and the same control survivor).

Slice
-----

The slice's netlist and layout are those of closure-9 (26,266 cells from synthesis), and its sign-off, beside the top's build, gave the same figures:

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

Synthesis gave 24,891 cells and 6,056 flops, 137 more flops than closure-9 (two pairs of 68 and the reset register), which fit in four chains of at most 1,514. Placement read -38.2 ps against -32.9 ps, and repair after the clock stage left -10.5 ps (tns -1,041.7 ps) against -5.1 ps. Global routing read -7.11 ps (tns -379.31 ps) with 9.39 ps of hold and no overflow, on lane 7's port register enable from ``u_slice_7/in_ready`` on the budget view. Detailed routing ended with 0 violations in 41 minutes. The ECO stopped after its second round:

.. code-block:: text

   round 1, before: func  setup at SS    -5.5 ps (tns    -10.8), hold at FF    5.4 ps, slew over limit 8 pins, cap 0 pins
   round 1, after: func  setup at SS    -7.1 ps (tns    -11.5), hold at FF    6.6 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: func  setup at SS    29.1 ps (tns      0.0), hold at FF    9.1 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: slice inputs at SS  145.8 ps outside at u_slice_3/in_data[38], budget 150.0 ps

After the first round the worst path was slice 0's return advance, now from ``egress_skid_valid`` (-7.09 ps). The egress accept logic stood 140 um north of the south band, beside ``return_enable``, which the placer had put at y = 141 um between its south band source and its loads up the spine, and an INVx1 took 166 ps with the wire from the band. The second round repaired it, and its worst path was then the symbol table's pointer into lane 7's settings register (+29.05 ps).

``signoff run signoff/bsc_top.toml`` on the final database:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 542 s
           fail wells: 2160 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...
   OPEN  ir           0 of 2 items passed, 801 s
           fail drop/VDD: 8.0605 % (at most 2.5), 50.8 mV at u_slice_4 (99.515, 271.08)
           fail drop/VSS: 8.3006 % (at most 2.5), 52.3 mV at u_slice_5 (134.917, 271.08)
   PASS  drc          3 of 3 items passed, 2215 s
   FAIL  record       14 of 17 items passed, 0 s
           fail setup_slack_ns: 0.029053, recorded as 0.005577 (within 0.02)
           fail synth_cells: 24883, recorded as 24356 (within 487)
           fail timed_endpoints: 26256, recorded as 25708 (within 514)
   figures: ... synth_cells=24883 ... cell_area_um2=4571.5 wire_length_um=6.178e+05 power_mw=393.07 period_ns=1 setup_slack_ns=0.029053 hold_slack_ns=0.009096 timed_endpoints=26256
   SIGNOFF FAIL bsc_top (not signed off): 27 passed; failed: record; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

Every other check passes, rtl, mutants (29 of 30, the survivors of closure-9) and slack included. The two ``tool:`` rows read as in closure-9 (8.06% and 8.30%, 2,160 wells). The record failed because the RTL change moved three figures of the row that record-top-1 wrote from closure-9, which ``make signoff`` stopped on. A second run of the command on the same databases with ``--record`` in its own folder (run record-top-2) gave the same verdicts and figures, DRC in 1,676 s, and wrote the top's row from closure-10:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bsc_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing and clock figures
-----------------------------

``make checks-signoff`` on closure-10's sign-off folders, with the slice's netlist and extraction at every copy:

.. code-block:: text

   flat timing, func at SS
   pass  setup worst slack 29.1 ps, total 0.0 ps
   pass  hold worst slack 16.3 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 65.3 ps, 0 negative
   pass  slice budget in_* cfg_* (input, setup): 143.9 ps outside at u_slice_3/in_data[38] against 150.0 ps, margin 6.1 ps
   pass  slice budget in_ready (output, setup): 134.2 ps outside at u_slice_2/in_ready against 150.0 ps, margin 15.8 ps
   pass  slice budget section_ready (input, setup): 131.6 ps outside at u_slice_4/section_ready against 150.0 ps, margin 18.4 ps
   flat timing, func at FF
   pass  hold worst slack 6.8 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 37.2 ps, 0 negative
   pass  insertion at most 484.2 ps, at u_lane_pipe_4.in_data[53]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 83.8 ps, from u_lane_pipe_6.port_skid[9]$_DFF_P_/CLK at 400.3 ps (limit 100 ps)
   pass  spread between the 8 taps 7.6 ps (limit 20 ps)

The shift mode passes setup and hold at both corners. ``make spine-paths`` passes with no path under 30 ps:

.. code-block:: text

   return u_slice_0      57.4  u_egress_merge.egress_skid_valid$_SDFFE_PP0P_/QN -> u_egress_merge.g_return[0].port_valid$_SDFF_PN0_/D
   return u_slice_1      87.4  u_egress_merge.egress_skid_valid$_SDFFE_PP0P_/QN -> u_egress_merge.g_return[1].port_valid$_SDFF_PN0_/D
   ready  u_slice_6      75.9  u_lane_pipe_6.port_skid_valid$_SDFFE_PP0P_/QN -> u_lane_pipe_6.in_data[47]$_DFFE_PP_/D
   ready  u_slice_7      55.7  u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_/QN -> u_lane_pipe_7.in_data[23]$_DFFE_PP_/D

Lane 7's ready now ends at its own port register, not in a row register. Every other ready path has at least 144.4 ps and every other return path at least 162.5 ps. ``make top-ir`` reads 1.46% on VDD and 1.37% on VSS at the top (the spine's M2 rails at the north edge), and 1.54% and 1.67% at the slices' straps with the slice's own 0.40%. The layout checks (scan shift through every chain, the four-state reset simulation, the figures and ``make wells``) pass beside the top's sign-off.

The return advance of slice 0 has 57.4 ps only after the ECO's second round, and read -7.1 ps after the first. It still runs from the south band to row 0 in one cycle. A skid pair on the first return row below slices 0 and 1 (trial return-pair-1 below) would stop the advance a row short of them, for 132 more flops.

Trial return-pair-1
-------------------

Written while the first ECO round read -7.1 ps: closure-10's RTL with that pair added, on the same slice views, taken to global routing at the same thread count in its own build folder. The bench, coverage and mutants passed as on the landed RTL. On the placement estimate at global routing, with the same script on closure-10's database:

============================ ============= ================
path at global routing (ps)  closure-10    return-pair-1
============================ ============= ================
return of slice 0            90.6          144.1
return of slice 1            121.4         178.7
ready of lane 7              119.6         85.9
global route WNS, TNS        -7.11, -379.3 -6.95, -24.2
spine flops                  6,056         6,188
============================ ============= ================

It was not taken, because closure-10's final layout leaves every spine path at least 55.7 ps, and the pair's 132 flops serve only a margin that the layout already has.

=========================================== ============ ============
figure                                      closure-9    closure-10
=========================================== ============ ============
spine flops from synthesis                  5,919        6,056
least spine one-cycle path (ps)             14.9         55.7
return of slice 0, of slice 1 (ps)          17.7, 27.5   57.4, 87.4
ready of lane 6, of lane 7 (ps)             62.1, 14.9   75.9, 55.7
ECO rounds                                  2            2
setup after the ECO, own extraction (ps)    +5.6         +29.1
flat setup at SS (ps)                       +5.6         +29.1
flat hold at SS, FF (ps)                    +12.9, +6.8  +16.3, +6.8
boundary hold at SS, FF (ps)                62.8, 30.4   65.3, 37.2
lane input budget, least margin (ps)        +4.5         +6.1
section_ready budget, least margin (ps)     +19.1        +18.4
in_ready budget, least margin (ps)          +27.3        +15.8
tap spread (ps)                             2.2          7.6
skew over both levels (ps)                  75.9         83.8
highest insertion (ps)                      471.2        484.2
SLVT share, spine and flat (%)              20.79, 19.88 19.63, 19.73
top static drop, own check (%)              1.40, 1.26   1.46, 1.37
top cell area (um2)                         4,482.7      4,571.5
power at the workload (mW)                  392.6        393.1
=========================================== ============ ============

The README's layout picture is closure-10's final DEF drawn by flow/bsc_top/picture.py at a width of 240 pixels. ``make views`` was run on the same build after the top's sign-off and wrote the hand-off views of both levels. ``signoff run --release`` at the top was not run on closure-10.
