Second sign-off of the top
==========================

The top was rebuilt from the floorplan with the fixes of run top-signoff-1 (run top-route-3): the spine's chain outputs freed of their tie buffers, one tie cell beside each constant input, a setup margin of 20 ps in repair, leaf clusters of the spine's trees held to 30 um, and a flow SDC that limits slew to 250 ps and fanout to 24. The slices' GDS is now named in signoff/bsc_top.toml. Routing again ended with no violation. ``signoff run signoff/bsc_top.toml`` was run whole with ten threads (run top-signoff-2).

The scan outputs and the tie cell were mended: structure passed, and the slew misses fell from 178 pins to 17 at SS. The other changes did not do what was intended.

.. code-block:: text

   fail setup/func/SS: -0.10583 ns (at least 0), u_lane_pipe_6.north_valid$_SDFFE_PN0P_/QN to
        u_lane_pipe_6.control_word[17]$_DFFE_PP_/D; 85 of 12146 endpoints miss, by 1.254 ns in all
   fail slew/func/SS: 17 pins over; worst place11190/A 0.7272 ns (at most 0.32),
        u_lane_pipe_6.control_word[62]$_DFFE_PP_/SI 0.6106 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_lane_pipe_7.control_word[21]$_DFFE_PP_/QN 46.45 fF (at most 46.08)
   fail slew/func/TT: 114.74 ps (at most 60), u_egress_merge.g_return[6].port_word[4]$_DFFE_PP_/CLK; 9 of 5657 pins over
   fail drop/VDD: 10.958 % (at most 2.5), 69 mV at u_slice_2 (99.515, 441.72)
   fail drop/VSS: 10.479 % (at most 2.5), 66 mV at u_slice_1 (134.917, 612.36)
   fail wells: 2152 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...

Setup. The worst paths run from lane pipe 6's valid register in the north band to its control word registers, which lie beside it (y = 698 to 703 um). Repair at global routing, working to the new 250 ps slew limit, had put a chain of repeaters on that net that runs 110 um down the spine to other loads and back (wire15233 at y = 587 um, wire15234 at 631 um), and the control word registers hang from its far end. Global routing read -91.8 ps after its repair, and extraction -105.8 ps. The slew and fanout limits in the flow SDC are therefore the cause, and the next run goes back to the library's limits and mends the remaining slew misses by an ECO on the routed database with extracted parasitics.

Clock slew. Nine registers of slice 6's return port in the south band reach 115 ps at TT; clustering within 30 um did not keep those leaves short. Not yet diagnosed.

Drop. With the slices' GDS named, the command now counts each slice at the 46.4 mW of its own run, and the drop reached 11%. The voltage report lists each slice as a single node on M1 at mid-height of its spine edge (for example u_slice_2 at 99.515, 441.72 um, 0.561 V), so the whole 73.6 mA of a slice enters the top's grid at one point, while the slice's supply pins are its 19 M5 straps on each rail across its full width. The slice's abstract also carries the M1 and M2 ends of its rails as pin shapes. Over the spine's own cells the worst node is at 0.6159 V, a drop of 2.24%. A copy of the routed top with the slice master's M1 and M2 pin shapes removed, run through ``signoff run --only power,ir`` with its own configuration in the build folder (run ir-exp-1), gave the same 10.958% at the same node. The single node is therefore the command's way of feeding a hardened block, not the abstract's pin shapes, and the drop stands as a fault of the command with no figure that can be judged.

Wells. Naming the slice's GDS did not change the 2,152 n-wells: the command still takes the slice as traced to its pins and not checked inside, and all five positions that it names lie inside slice outlines. The slice's own run (slice-signoff-5) passed the wells check on the same GDS. Not yet settled either.

The DRC deck (346 of 1,728 windows, 29 minutes) found one spot, the same as the router check:

.. code-block:: text

   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (93.44, 702.80) in bsc_top, (93.44, 702.79) in bsc_top

With the slices' GDS named, the levels check now finds the slice's own passing run. Total power is 390.8 mW, eight slices at 46.4 mW and the spine's 19.7 mW. Every other check passed or failed only on a stale pending row: placement, macros, grid, routing, antenna, power, corners, parasitics, gatesim, equiv, rtl, crossings, structure, mutants, bench, coverage, sdc, constrained and exceptions.
