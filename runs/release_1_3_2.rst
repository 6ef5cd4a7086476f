Run release-1.3-2
=================

Run release-1.3-2 built release 1.3 again from an empty build folder on a new machine, from commit 49d7d4b with the repair rounds of commit 7d587d0, and was stopped by the machine's shutdown in the release top's second repair round. The slice was signed off again; neither top reached the command.

Slice
-----

``make gds THREADS=8`` gave the slice of run release-1.3, and ``signoff run signoff/bsc_slice.toml -j 3`` passed with its recorded figures (setup +88.5 ps, hold +6.4 ps, record 18 of 18 items equal):

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top through routing
-------------------

The top repeated run release-1.3 up to its routed database: taps at 290.2 to 290.6 ps, 3,104 hold buffers, spine registers at 453.5 to 505.1 ps (skew 51.6 ps), no routing violation, and on the routed database's own extraction setup -44.6 ps (tns -67.7 ps), hold +2.7 ps and 54 pins over the slew limit, with the slice inputs 141.7 ps outside against the 150 ps budget.

A wide enable behind one buffer
-------------------------------

Run release-1.3 ended at -4.6 ps on ``egress_ready`` into the egress register. On the routed database the 114 load enables of that register hang on one BUFx10 (``net10226``) in a box of 24 by 7 um, with 77 fF on its output, 96 ps of wire delay to the farthest load and 295 ps of slew at ``_26714_/B``. Repair had only put a second buffer on the net in each round. The repair rounds now split each net of more than 64 loads whose driver has 10 ps of slack or less into groups of at most 24 loads by position, each behind its own BUFx6f at the group's centre, before ``repair_timing``. On a copy of the routed database the split alone took ``egress_data[8]`` from +3.3 ps to +44.0 ps, and the worst ``egress_ready`` path was then -7.4 ps at ``egress_data[108]`` before repair.

Round 1 with the split:

.. code-block:: text

   eco: net17959 at -6.5 ps split into 4 groups of its 95 loads
   round 1, after: func  setup at SS    -7.8 ps (tns     -7.8), hold at FF    8.5 ps, slew over limit 0 pins, cap 0 pins

The egress input no longer failed, but lane 7's port skid path did, at -7.8 ps against -5.0 ps after round 1 of run release-1.3. ``repair_timing`` itself had ended at -13.5 ps on its estimate. The path runs from ``u_lane_pipe_7.port_skid_valid`` at 470.9 ps through a BUFx10, a BUFx6f with 146 ps of wire after it, a BUFx3 with 150 ps after it and a BUFx6f with 33 loads, then a NAND2x1 (16.2 fF, 214 ps of slew), an OA21x2, three buffers and an AO21 into ``u_lane_pipe_7.in_data[3]``, captured at 1423.6 ps on the lane's port leaf.

The placement of this layout, rebuilt unchanged in run release-1.3-3, shows why. The skid valid register sits at y = 129.5 um beside slice 7, but the lane's 67 port skid registers were placed at y = 349 to 476 um, two slice rows north, between the port register and the lane's row registers (y = 379 to 554 um). The select of the port register's multiplexer went up to them and came back through a buffer chain with one stage at y = 267 um.

.. code-block:: text

   u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L at (127.2 129.5)
     place10758 BUFx10_ASAP7_75t_L at (126.7 130.8) net net10758: 2 loads, y 129.2-266.9
       place10757 BUFx6f_ASAP7_75t_L at (128.5 266.9) net net10757: 2 loads, y 368.1-413.5
         place10756 BUFx3_ASAP7_75t_L at (127.3 413.5) net net10756: 3 loads, y 422.7-475.9
           place10753 BUFx6f_ASAP7_75t_L at (124.8 422.7) net net10753: 33 loads, y 393.5-479.7

Round 2 had started when the machine was shut down. The derivative's top had been routed (setup +12.0 ps, hold +0.6 ps before repair) and its first round's reroute was running.

Not run: round 2 and 3, the final stage, GDS, the command and the project's checks at either top.
