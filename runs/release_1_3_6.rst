Run release-1.3-6
=================

Run release-1.3-6 is ``make signoff`` on a clean clone of commit fa9eb0a with an empty build folder, on a new machine, with both lines side by side at their pinned thread counts (release 1.3 at 8, the derivative's slice at 4 and its top at 7). It started at 16:02 and was stopped at the end of its session, after about six hours, with release 1.3's top in its port clock stage and the derivative's in its second repair round. It did not reach GDS of either top, the command or the project's checks.

Stages and time
---------------

.. list-table:: end of each stage, release 1.3's line and the derivative's
   :header-rows: 1

   * - stage
     - release 1.3
     - derivative
   * - slice to GDS (synthesis 16:03)
     - 16:29
     - 16:51
   * - top synthesis
     - 16:30
     - 16:52
   * - top placement
     - 16:41
     - 17:05
   * - top clock tree
     - 16:54
     - 17:20
   * - top global route
     - 17:16
     - 17:41
   * - top detailed route
     - 18:31 (70 min)
     - 18:36 (55 min)
   * - repair round 1
     - 20:04 (93 min with its extractions)
     - 20:38 (122 min with its extractions)
   * - repair round 2
     - 21:28 (84 min), no third round
     - not ended when the run was stopped

Both repair rounds of one top ran beside those of the other, and a round took about 90 minutes, against 40 to 55 minutes in run release-1.3. The stages that remain for release 1.3's top are the port clock stage (one repair and reroute, about 90 minutes), the final stage and GDS, the command at ``-j 4`` beside the slice's (about 70 minutes) and ``make checks`` (about 45 minutes). On these figures one ``make signoff`` of both lines takes about nine and a half hours, more than a session of eight, so it can only end in a later session that keeps this build folder, where make's stage hashes skip every stage whose inputs are unchanged. The peak memory in use was 42 GB of 47 GB, in the repair rounds' reroutes of both tops, and the guard that pauses the derivative's jobs below 2.5 GB available never acted.

Same layout as before
---------------------

Every figure that the run reached equals that of the runs that built the handed-off layout in stages (runs/release_1_3_4.rst, runs/release_1_3_5.rst), so the layout of run release-1.3-5 comes again from the committed files up to the repair stage's output. The derivative's first round equals run release-1.3-4's too:

.. code-block:: text

   release 1.3   global route   worst slack max -3.71   worst slack min 9.84
   round 1, before: func  setup at SS   -41.5 ps (tns    -80.0), hold at FF   -4.2 ps, slew over limit 12 pins, cap 0 pins
   round 1, after: func  setup at SS   -20.6 ps (tns    -38.9), hold at FF    8.9 ps, slew over limit 1 pins, cap 0 pins
   derivative    round 1, before: func  setup at SS   -15.2 ps (tns   -121.6), hold at FF    5.3 ps, slew over limit 14 pins, cap 0 pins
   derivative    round 1, after: func  setup at SS    -4.0 ps (tns     -4.0), hold at FF    8.9 ps, slew over limit 0 pins, cap 0 pins
   release 1.3   round 2, after: func  setup at SS    10.4 ps (tns      0.0), hold at FF    8.4 ps, slew over limit 0 pins, cap 0 pins
   release 1.3   round 2, after: slice inputs at SS  131.0 ps outside at u_slice_0/in_data[49], budget 150.0 ps

.. list-table:: release 1.3's top, SS with 5% OCV (hold at FF)
   :header-rows: 1

   * - stage
     - runs release-1.3-4 and release-1.3-5
     - this run
   * - global route
     - -3.7 ps, hold +9.8 ps
     - -3.71 ps, hold +9.84 ps
   * - detailed route, the repair stage's extraction
     - -41.5 ps (tns -80.0 ps), hold -4.2 ps, 12 slew pins
     - the same
   * - repair round 1
     - -20.6 ps (tns -38.9 ps), hold +8.9 ps, 1 slew pin
     - the same
   * - repair round 2
     - +10.4 ps, hold +8.4 ps, slice inputs 131.0 ps outside
     - the same, with no third round

Clock figures of the routed top
-------------------------------

The repair rounds change no clock net. ``checks/clock_figures.tcl`` was run as ``make clock-figures`` runs it on the routed database (5_2_route.odb), with the netlist that ``checks/write_netlist.tcl`` writes, the repair stage's extraction of that database (5_3_eco_1_before.spef) and the slice's final netlist and extraction. That is not the command's extraction of a final database, so it stands only as a probe. It gave run release-1.3-4's figures again:

.. code-block:: text

   top flop       6111 sinks, insertion 427.9 to 510.0 ps
   slice flop    37552 sinks, insertion 436.5 to 455.8 ps
   slice macro      64 sinks, insertion 442.4 to 455.1 ps
   pass  insertion at most 510.0 ps, at u_lane_pipe_7.control_word[51]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 96.5 ps, from spare_23_flop/CLK at 413.4 ps (limit 100 ps)
   pass  spread between the 8 taps 2.3 ps (limit 20 ps)

The same session listed the latest register of each leaf. The seven latest leaves, 504.3 to 510.0 ps after the clock pin, are six of the 11 port leaves on ``clknet_2_3__leaf_clock_spine_1`` that the port clock stage moves to its repeater, and one leaf copy on the same branch at x = 216 um (``clkbuf_leaf_38_clock_spine_1_copy_2``, spare_54_flop at 504.3 ps), which the stage leaves on the branch. The next are lane 6's port leaves on the same branch (497.3 to 499.5 ps), also moved by the stage, and then slice 3's partition (spare_28_flop, 494.1 ps). The early end is slice 6's partition in the south band (spare_23_flop, 413.4 ps), which the stage does not touch. In run release-1.3-5 the stage brought the port registers on that branch about 36 ps earlier at FF. If the leaf copy does not come later once the branch has lost the 11 leaves' load, the skew over both levels of the final layout is at most about 91 ps. This is a reading of the routed database, not a measurement of the final one.

Not run
-------

The end of release 1.3's port clock stage and the derivative's second repair round, the final stage and GDS of both tops, the command at every level and the project's checks. ``make views``. The skew over both levels therefore stays unread on the final layout (signoff/pending, release_1_3_skew and k24_checks).
