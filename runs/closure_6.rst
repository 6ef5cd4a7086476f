Sixth closure run, lowest-row skid registers clocked earlier
============================================================

Run closure-6 is ``make signoff THREADS=8 TOP_THREADS=6`` on a fresh clone of commit 22c7517 with an empty build folder, in 5 hours 24 minutes, sharing the machine with the lane pipe trial (runs/lane_ready.rst) from the top's placement on. It differs from closure-5 (commit f801da5) only in the top's clock stage: a lane's port skid register whose one-cycle ready path to the north band has less than 50 ps on the placement estimate after the tree is hung on the input net of its leaf buffer, one buffer earlier. The slice and the top up to placement came out as in closure-5 (the slice's timing views and the top's placement are byte for byte the same).

The threshold
-------------

A first trial of the rule at 100 ps (run top-skid-clock-2, tree and global routing on a copy of closure-5's placement) moved lanes 4 to 7 and took lanes 4 and 5 35.7 and 39.0 ps earlier. In closure-5's flat timing those two slices had 35.9 and 40.1 ps of margin on ``in_ready``, which the same time would have used up. At 50 ps only the lowest row moves. The tree report of closure-6:

.. code-block:: text

   lane skid registers, SS: ready and in_ready slack before the move, late arrival before and after (ps)
     u_lane_pipe_4.port_skid_valid$_SDFFE_PP0P_ clkbuf_leaf_9_clock_spine_4           72.3   -13.5   488.9   488.9
     u_lane_pipe_5.port_skid_valid$_SDFFE_PP0P_ clkbuf_leaf_11_clock_spine_5          94.5   -15.6   486.6   486.6
     u_lane_pipe_6.port_skid_valid$_SDFFE_PP0P_ clkbuf_leaf_1_clock_spine_6           -3.0   -11.6   484.8   463.9
     u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_ clkbuf_leaf_10_clock_spine_7          -9.5   -12.9   486.6   456.5

Lanes 0 to 3 had 288 to 468 ps and stayed. Global routing read -4.32 ps (tns -111.6 ps) on the budget view with 10.0 ps of hold and no overflow, against -5.65 ps in closure-5.

The ECO
-------

On the routed database, extracted, the ready paths of lanes 6 and 7 still missed by 65 to 77 ps before the ECO, lane 7's now the worst. Its path has five buffers of 35 to 147 ps on the way up, where the wires are long. The rounds read:

.. code-block:: text

   round 1, before: func  setup at SS   -76.5 ps (tns  -1693.0), hold at FF    4.0 ps, slew over limit 47 pins, cap 0 pins
   round 1, after: func  setup at SS   -38.7 ps (tns   -922.4), hold at FF    8.6 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: func  setup at SS   -29.6 ps (tns   -176.6), hold at FF    8.8 ps, slew over limit 0 pins, cap 0 pins
   round 3, after: func  setup at SS   -20.0 ps (tns    -71.4), hold at FF    8.6 ps, slew over limit 37 pins, cap 0 pins

The third round's reroute left 37 input pins of one net at 325 to 330 ps of slew against the library's 320 ps at SS, and the flow runs no fourth round. The worst paths after it:

.. code-block:: text

   u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_ -> u_symbol_table.pointer[15]$_SDFFE_PN0P_   -19.98
   u_lane_pipe_6.port_skid_valid$_SDFFE_PP0P_ -> _39437_                                    -15.96
   u_symbol_table.taken[3][0]$_DFFE_PP_       -> u_control_decode.settings[14]$_SDFFE_PN0P_  +1.91

The slice passed again, and the top failed on the clock stage's move and on the third round's slew misses:

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fail slew/func/FF: 37 pins over; worst _26223_/B 0.3296 ns (at most 0.32), _26225_/B 0.3295 ns (at most 0.32)
   fail setup/func/SS: -0.019981 ns (at least 0), u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_/QN to u_symbol_table.pointer[15]$_SDFFE_PN0P_/D; 4 of 12146 endpoints miss, by 0.07137 ns in all
   fail slew/func/TT: 99.897 ps (at most 60), u_lane_pipe_6.port_skid_valid$_SDFFE_PP0P_/CLK; 2 of 5657 pins over
   SIGNOFF FAIL bsc_top (not signed off): 24 passed; failed: clocks, electrical; open: ir, lvs, slack, record; not applicable: frozen, antenna, rebuilt, faults

The clock slew miss is the move itself. Each moved register hangs on the input net of its leaf buffer, an upper net of the spine's tree that drives several leaves over long wires, and at TT its slew at the two moved registers is 99.9 ps against 60 ps. Hold is +8.6 ps at FF, DRC passes (2,563 s), power is 391.4 mW, and the ``ir`` and ``lvs`` items read the same 8.06% and 8.30% and 2,152 n-wells as before, so their ``tool:`` rows stand with signoff 1.6d.

Checks
------

The project's checks passed scan shift through all 36 chains (43,049 flops), the four-state reset simulation on RTL and netlists, and the figures (slice utilization 53.26%, SLVT 19.75% slice, 15.84% spine and 19.26% flat, hold buffers 2.10% slice and 2.50% flat). Flat timing (``make flat-timing``, excerpt of build/checks/flat/report.txt) failed on the same setup paths and, by 2.7 ps, on one slice budget:

.. code-block:: text

   flat timing, mode func (constraints/bsc_top_func.sdc), corner SS
   FAIL  setup worst slack -20.0 ps, total -71.4 ps
   pass  hold worst slack 9.6 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 44.9 ps, 0 negative
   pass  slice budget in_* cfg_* (input, setup): 145.2 ps outside at u_slice_5/cfg_frame[6] against 150.0 ps, margin 4.8 ps
   pass  slice budget in_ready (output, setup): 122.7 ps outside at u_slice_7/in_ready against 150.0 ps, margin 27.3 ps
   FAIL  slice budget section_ready (input, setup): 152.7 ps outside at u_slice_5/section_ready against 150.0 ps, margin -2.7 ps
   flat timing, mode func (constraints/bsc_top_func.sdc), corner FF
   pass  hold worst slack 6.8 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 21.1 ps, 0 negative

The moved registers kept the ``in_ready`` budget (27.3 ps of margin at the worst copy), as the threshold meant. The ``section_ready`` miss lies at slice 5, whose register did not move, on the egress merge's return port register, which had 2.5 ps in closure-5.

The clock figures pass: insertion at most 488.3 ps, skew over both levels 74.6 ps with lane 7's moved skid register the earliest sink (413.7 ps), and taps at 277.8 to 283.0 ps, a spread of 5.2 ps. The spine paths (``make spine-paths``) read the ready paths of lanes 4 to 7 at 31.1, 36.8, -16.0 and -20.0 ps and every return path at 41.2 ps or more. The top's own drop check read 1.43% on VDD and 1.31% on VSS (1.54% and 1.67% with the slice's own drop), and every n-well of both GDS holds a tap (3,836 wells and 20,782 taps in the top). The run ended with ``checks failed: flat-timing spine-paths``.

=========================================== ================ ================
figure                                      closure-5        closure-6
=========================================== ================ ================
skid registers moved                        none             lanes 6 and 7
setup at global route, budget view (ps)     -5.65            -4.32
setup before the ECO, extracted (ps)        -73.8            -76.5
tns before the ECO (ps)                     -2,944.7         -1,693.0
setup after the ECO (ps)                    -21.4            -20.0
tns after the ECO (ps)                      -375.5           -71.4
hold at FF after the ECO (ps)               +8.9             +8.6
slew misses at SS after the ECO             0                37
clock pin slew at TT (ps, limit 60)          43.8             99.9
top cells placed                            30,927           31,232
power at the workload (mW)                  391.3            391.4
=========================================== ================ ================

An earlier clock on the lowest row's skid registers changed little, since the miss lies in the path itself: about 880 ps of logic and wire from beside the lowest slices to the north band in one cycle. The lane pipe was changed next so that no ready runs that far (runs/lane_ready.rst).
