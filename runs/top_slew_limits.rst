Top without the flow's slew and fanout limits
=============================================

Run top-signoff-2 traced its setup miss to the 250 ps slew and 24 fanout limits in the top's flow SDC (runs/top_signoff_2.rst). To judge that, the top was rebuilt from the floorplan in its own build folder with a copy of the flow SDC without those two lines and every other fix of run top-route-3 kept, with four threads (``TOP_SDC=... make top-final top_out=build/top_exp TOP_THREADS=4``, run top-exp-1). Global routing then read +30.6 ps of setup and +7.8 ps of hold after its repair, against -91.8 ps with the limits, and detailed routing ended with no violation. ``signoff run --only slack,clocks,electrical`` on it, with its own configuration in the build folder:

.. code-block:: text

   fail setup/func/SS: -0.012032 ns (at least 0), u_lane_pipe_6.head_control$_DFFE_PP_/QN to
        u_lane_pipe_6.control_word[44]$_DFFE_PP_/D; 12 of 12146 endpoints miss, by 0.03996 ns in all
   fail slew/func/SS: 138 pins over; worst _34545_/A1 0.394 ns (at most 0.32), _37319_/A1 0.3918 ns (at most 0.32)
   fail slew/func/TT: 99.266 ps (at most 60), u_egress_merge.g_return[7].port_word[18]$_DFFE_PP_/CLK; 32 of 5657 pins over
   figures: setup_slack_ns=-0.012032 hold_slack_ns=0.006482

.. table::

   ======================================= ================ ================ ================
   figure                                  top-signoff-1    top-signoff-2    top-exp-1
   ======================================= ================ ================ ================
   slew and fanout limits in the flow SDC  no               yes              no
   setup at SS (ps), endpoints             -10.7, 1         -105.8, 85       -12.0, 12
   hold at FF (ps)                         +0.2             +6.3             +6.5
   pins over 320 ps of slew at SS          178              17               138
   registers over 60 ps of clock slew, TT  1                9                32
   ======================================= ================ ================ ================

The limits trade setup for slew, and neither setting closes both on global-route estimates, since extraction reads the spine's long nets up to 30% slower. The next run therefore leaves the limits out and mends the remaining slew and setup misses by an ECO stage on the routed database with extracted parasitics. The clock slew of the south band's return-port registers got worse with the 30 um clustering, so that change does not address the cause either. The committed flow is still the one of run top-signoff-2, whose full sign-off the README reports. Not run on top-exp-1: every check but slack, clocks and electrical.
