Third closure run from a clean checkout
=======================================

Run closure-3 is ``make signoff THREADS=8 TOP_THREADS=6`` on a fresh clone of commit 0149dae with an empty build folder, in 3 hours. The commit differs from closure-2's only in the ECO stage, which now frees resized cells for legalization and checks the placement. The slice, the top's synthesis and every top stage up to global routing came out identical to closure-2's (same DEF and databases), and the ECO stage then read:

.. code-block:: text

   round 1, before: func  setup at SS   -31.8 ps (tns    -79.8), hold at FF    5.9 ps, slew over limit 59 pins, cap 0 pins
   round 1, after: func  setup at SS    -8.6 ps (tns    -11.2), hold at FF    7.8 ps, slew over limit 1 pins, cap 0 pins
   round 2, after: func  setup at SS     6.1 ps (tns      0.0), hold at FF    9.2 ps, slew over limit 3 pins, cap 0 pins

Legalization moved the 180 changed cells of the first round by at most 21.1 um and passed its check, and the final stage found no overlap.

The command's verdicts:

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fail slew/func/SS: 3 pins over; worst _28109_/A 0.3287 ns (at most 0.32), _39295_/A 0.3249 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row bsc_top:slack: remove the row
   fail drop/VDD: 8.0629 % (at most 2.5), 50.8 mV at u_slice_4 (99.515, 271.08)
   fail wells: 2152 n-wells reach no tap (fill every row)
   SIGNOFF FAIL bsc_top (not signed off): 25 passed; failed: slack; open: ir, lvs, electrical, record

The top meets setup and hold in both modes at every corner: +6.1 ps at SS and +9.2 ps of hold at FF in ``func``. Its slack check failed only because the pending row of the old setup miss no longer held, and the row is removed. Routing, DRC (1,657 s), clocks, levels and goals pass. The three slew misses at SS are nets whose slew the second round's reroute raised past the limit after its repair had judged them under 288 ps. The drop and the wells items are the two ``tool:`` rows, unchanged in figure from closure-1.

===================================== ================ ================
figure                                closure-1        closure-3
===================================== ================ ================
ECO rounds                            1                2
setup at SS (ps)                      -2.7, 2 endpoints +6.1
hold at FF (ps)                       +8.1             +9.2
slew misses at SS / TT / FF           12 / 2 / 1       3 / 0 / 0
router and DRC markers                0                0
top cells placed                      30,807           30,612
power at the workload (mW)            391.0            390.9
===================================== ================ ================

The project's checks passed scan shift through all 36 chains, the four-state reset simulation, the figures (slice utilization 53.26%, SLVT 19.75% slice, 11.93% spine, 18.79% flat, hold buffers 2.10% slice and 2.49% flat), the clock figures, the spine's die-crossing paths, the top's own drop check and the n-well taps. Flat timing failed on the slice budgets alone:

.. code-block:: text

   pass  parasitics: 0 unannotated and 0 partially unannotated drivers
   pass  setup worst slack 6.1 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 29.3 ps, 0 negative
   FAIL  slice budget in_* cfg_* (input, setup): 152.3 ps outside at u_slice_0/in_valid against 150.0 ps, margin -2.3 ps
   FAIL  slice budget in_ready (output, setup): 330.0 ps outside at u_slice_2/in_ready against 150.0 ps, margin -180.0 ps
   FAIL  slice budget section_ready (input, setup): 165.1 ps outside at u_slice_5/section_ready against 150.0 ps, margin -15.1 ps
   FAIL  slice budget rst_n (input, setup): 246.0 ps outside at u_slice_4/rst_n against 150.0 ps, margin -96.0 ps
   pass  insertion at most 469.3 ps, at u_lane_pipe_3.control_word[26]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 69.5 ps, from u_lane_pipe_0.port_skid[25]$_DFF_P_/CLK at 399.8 ps (limit 100 ps)
   pass  spread between the 8 taps 6.9 ps (limit 20 ps)
   ready  u_slice_7      27.4  u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_/QN -> _39435_/D low
   pass VDD top: 1.42% (at most 2.5%)
   pass VSS slice straps and the slice's own drop: 1.67% (at most 3%)
   pass bsc_top: every n-well holds a tap (3836 merged n-wells, 20782 taps, 8 instances of bsc_slice, 34 s)

At FF the flat hold is +6.8 ps inside a slice and every boundary path meets hold with at least 32.2 ps, in both modes. The budget misses and their cause are in runs/top_budget.rst.

With the stale row removed, the top's slack, electrical, ir, lvs and record checks were run again on the same database (run top-pending-1): slack passes, and electrical, ir, lvs and record are open on their pending rows, so no item of the top fails outside the pending list. ``make views`` then built the top's LEF, Liberty and SPEF at SS, TT and FF and the SDC of each mode from the same checkout in 137 s (run views-2). Not run on closure-3: ``signoff run --release`` of either level.
