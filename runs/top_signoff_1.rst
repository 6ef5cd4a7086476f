First sign-off of the top
=========================

The top was built on the views of the signed-off slice (run slice-signoff-5): slice views written from the routed slice's extraction, one corner a session, then floorplan with the grid on M8 and M9, placement, the H-tree and the spine's trees, global and detailed routing with six threads (no violation after seven iterations), fill and the GDS merge with the slice's GDS (run top-route-2). The whole ``signoff run signoff/bsc_top.toml`` then ran with eight threads in 36 minutes, most of it the DRC deck (run top-signoff-1). Lock, size, coverage, bench, design, mutants, goals, sdc, constrained and exceptions passed. So did placement, macros, grid, routing, antenna, power, drc (346 of 1,728 windows, no marker outside the stock rules), corners, parasitics, gatesim, equiv, rtl and crossings, each failing only on a pending row that no longer held. The slack, IR and clock figures were:

.. code-block:: text

   setup_slack_func_SS_ns=-0.010713 hold_slack_func_FF_ns=0.000157 clock_latency_ns=0.4303
   clock_skew_ns=0.0526 port_skew_ns=0.0248 clock_slew_ps=97.3 ir_drop_pct=2.17 power_mw=21.15

Five checks failed on the design:

.. code-block:: text

   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
        scan_out[32], scan_out[33], scan_out[34], scan_out[35]
   fail slew/func/SS: 178 pins over; worst _21425_/A 0.6406 ns (at most 0.32), _21423_/A 0.6406 ns (at most 0.32)
   fail setup/func/SS: -0.010713 ns (at least 0), u_lane_pipe_4.head_start$_DFFE_PP_/QN to
        u_lane_pipe_4.control_word[2]$_DFFE_PP_/D; 1 of 12146 endpoints miss
   fail slew/func/TT: 97.307 ps (at most 60), u_egress_merge.egress_skid[0]$_DFF_P_/CLK; 1 of 5657 pins over
   fail wells: 2152 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...

.. table::

   ============================== ======================================================= ===========================================================
   check                          cause                                                   fix in the next run (top-route-3)
   ============================== ======================================================= ===========================================================
   structure                      the spine's own chain stitching had the slice stage's    the same removal back to the tie cell in flow/bsc_top/place.tcl
                                  old fault: the port's tie buffer kept the port's name
   electrical, slew               one tie cell drove the scan-output buffers and the       repair_tie_fanout after placement; the flow SDC of the top
                                  lane numbers of several slices (640 ps); 174 further     limits slew to 250 ps and fanout to 24, since extraction read
                                  pins at 390 to 430 ps on nets such as one BUFx10 with    up to 30% more slew than the global-route estimate
                                  99 loads along the spine
   slack                          11 ps of setup lost between the global-route estimate    a setup margin of 20 ps in the top's repair
                                  and extraction, in lane pipe 4's control decode
   clocks                         a leaf of the south band's tree reached a register       clustering held to 30 um and clock nets repaired in the
                                  77 um from its buffer (97 ps at TT)                      top's clock stage
   lvs, wells                     the slice had no gds in its [[macro]] entry, so the      the slice's GDS named in signoff/bsc_top.toml
                                  command took it as a black box, found its n-wells in
                                  the merged GDS and none of its taps
   ============================== ======================================================= ===========================================================

The same missing entry made the command take the slices as blocks without their own sign-off run, so the levels check had nothing to judge and the drop of 2.17% counted the spine's 21 mW only, with 0 W at each slice instance. This is the fault that the plan review had raised as T4 (doc/design_review.rst). With the GDS named, the next run adds each slice's power from run slice-signoff-5 (46.4 mW) and checks each slice's own run. The hold slack of 0.2 ps at FF was met, but with no margin.
