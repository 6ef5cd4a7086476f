Run release-1.1
===============

Run release-1.1 is the build that release 1.1 rests on. A clean clone of commit 42b5aa4, with an empty build folder, was built with ``make signoff THREADS=8 TOP_THREADS=8`` in 3 h 42 min on the 15-core machine and ended without an error. The command was then run with ``--release`` at both levels on the same databases, each in its own folder, and its drc item with four further seeds at each level. ``make views`` and a comparison of Liberty arcs with flat timing followed on the same build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bsc_top (not signed off): 28 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

The record item passed at both levels, so every figure that runs/signoff.csv holds came out as run spares-2 wrote it: slice setup +88.5 ps and hold +6.4 ps, 3,994.5 um2 of cells, 21,022 timed endpoints, 46.4 mW, and at the top +23.4 ps, +9.3 ps, 4,639.5 um2, 26,366 endpoints and 393.4 mW. The top's ECO ran the same two rounds with the same lines as spares-2 (81 slew pins before round 1, none after round 2). The two open items are the ``tool:`` rows, tried again here with signoff 1.6d and unchanged:

.. code-block:: text

   fail drop/VDD: 8.0663 % (at most 2.5), 50.8 mV at u_slice_4 (99.515, 271.08)
   fail drop/VSS: 8.307 % (at most 2.5), 52.3 mV at u_slice_5 (134.917, 271.08)
   fail wells: 2168 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...

Against closure-10 the figures moved as runs/spares_2.rst lists, with the causes found there.

``make checks`` passed whole: scan shift through all 36 chains, the four-state reset simulation, the figures, the wells, the spares, flat timing at both corners in both modes, the clock figures, the spine's one-cycle paths and the top's drop.

Release
-------

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bsc_top (not signed off): 28 passed; failed: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

``--release`` passes the slice, in 13 minutes with ``-j 4``. At the top it fails, because the release bars count every open row as a failure, and the two ``tool:`` rows are open with the same figures as above. No other item failed, and record, structure, equiv and rtl passed. The top's run took 51 minutes with ``-j 6``, most of it in drc.

Drc samples
-----------

The drc item runs the deck on a sample of windows, 40 of the slice's 198 and 346 of the top's 1,728, and ``--seed`` draws another sample. Each run below was made with ``signoff run signoff/NAME.toml --only drc --seed N`` in its own folder. Stock markers are those in the 17 rules (13 in the slice) that stock blocks break too, which the command does not judge. Every sample passed. The counts of stock markers differ between the draws, so each seed drew other windows. Which windows each draw took was not read, so the draws are not counted as covering more of a level than one sample each, and no run here checked the whole layout. The top's four samples took 44 to 61 minutes each with ``-j 3`` or ``-j 4`` beside the other runs, the slice's about 10 minutes with ``-j 3``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - judged markers
     - stock markers
   * - slice
     - default (sign-off and release)
     - 40 of 198
     - 0
     - 12,802
   * - slice
     - seed 1
     - 40 of 198
     - 0
     - 12,701
   * - slice
     - seed 2
     - 40 of 198
     - 0
     - 12,240
   * - slice
     - seed 3
     - 40 of 198
     - 0
     - 11,651
   * - slice
     - seed 4
     - 40 of 198
     - 0
     - 11,322
   * - top
     - default (sign-off and release)
     - 346 of 1,728
     - 0
     - 145,196
   * - top
     - seed 1
     - 346 of 1,728
     - 0
     - 139,235
   * - top
     - seed 2
     - 346 of 1,728
     - 0
     - 143,011
   * - top
     - seed 3
     - 346 of 1,728
     - 0
     - 145,209
   * - top
     - seed 4
     - 346 of 1,728
     - 0
     - 143,197

Views
-----

``make views`` stopped at the top's first Liberty session on its own SPEF check, which counted the 385 open outputs of the spine's spare gates as unannotated drivers:

.. code-block:: text

   Error: top_views.tcl, 30 build/bsc_top/6_final.spef leaves drivers unannotated:
   Found 385 unannotated drivers.

The check now leaves out output pins on no net, as flat timing does, and fails on any other unannotated driver. On a copy of the top's SPEF with one net taken out it still stops, listing a flop's QN among the spare outputs. With the change (commit 02b2560, which touches no input of ``make signoff``), ``make views`` on this build wrote the top's LEF, its Liberty at SS, TT and FF, its func and shift SDCs and every SPEF in 3 minutes (run views-4). The clock pin's tree paths for the rising edge are 397.9 to 480.2 ps at SS and 272.3 to 326.6 ps at FF.

Read with the extraction on the final database, the written func SDC and the committed one give the same worst slacks, -24.4 ps of setup at SS and +9.4 ps of hold at FF. The setup figure comes from the slices' budget view, in which lane 7's ``in_ready`` takes the slice's whole budget. It is no sign-off figure.

The arcs below compare the views with flat timing of the same path, measured in sta with a scratch script that is not kept in the repository. Neither side has a derate or a driving cell on ``clk``, and the clock and the lane input switch at 0 ps slew. The flat side reads both levels' sign-off netlists and extractions as ``make flat-timing`` does.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - Liberty
     - flat
   * - top clk through u_slice_3 section_data[0] to its load (slice view)
     - SS, FF
     - 550.1, 368.9 ps
     - 552.0, 370.1 ps
   * - top clk to egress_data[0] at 10 fF, latest, rising
     - SS, FF
     - 622.2, 394.5 ps
     - 622.6, 394.9 ps
   * - top clk to egress_data[0] at 10 fF, earliest, rising
     - SS, FF
     - 622.2, 394.5 ps
     - 600.4, 382.5 ps
   * - top lane_data[0] setup, rising and falling
     - SS
     - -233.7, -225.3 ps
     - -233.7, -225.3 ps
   * - top lane_data[0] hold, rising and falling
     - FF
     - 230.4, 236.1 ps
     - 230.4, 236.1 ps

The view holds one clock-to-output table for each output, and it is the latest path's, so the earliest egress output is 12.0 ps sooner at FF than the view says (21.8 ps at SS). doc/integration.rst tells the chip's hold check to take this off or to time the netlist. It is listed and was not changed here.

Spares
------

.. code-block:: text

   spares bsc_slice: 20 groups, 180 cells, 21.0 um2, 0.53% of 3994.5 um2 of standard cells
   pass  0 of 7238 points of cell area beyond 20 um of a group; farthest 17.3 um at (78, 44)
   spares bsc_top: 55 groups, 495 cells, 57.7 um2, 1.24% of 4639.5 um2 of standard cells
   pass  0 of 25262 points of cell area beyond 20 um of a group; farthest 17.4 um at (131, 255)

``make spares`` passed in the checks of this run. ``make spares-bad`` on the slice's final database of this run saw the check fail in each of its four ways:

.. code-block:: text

   pass  spare check fails with fault drop: FAIL  16 of 7238 points of cell area beyond 20 um of a group; farthest 21.0 um at (23, 64)
   pass  spare check fails with fault untie: FAIL  spare inputs not tied or open: 1 spare_0_nand2/A
   pass  spare check fails with fault supply: FAIL  open supply pins of spare and tie cells: 1 spare_0_xor2/VDD
   pass  spare check fails with fault load: FAIL  spare outputs with a load other than a scan input: 1 {spare_0_nand2 -> _25922_/D}

``make ci`` was run on a clean clone of a commit that carries this record (6c7fce8, row ci-clean-clone-7 of the run table) and passed. It was not run on 42b5aa4 itself.
