Run release-1.3-8
=================

Run release-1.3-8 is ``make signoff`` on a clean clone of commit a413600 with an empty build folder, on a new machine, started at 18:40. The build folder of run release-1.3-7 was not on this machine, so nothing was resumed. The derivative's line was held stopped from the end of its slice (19:30) to 20:52, to time release 1.3's top with the machine to itself. The run was stopped at the end of its session at about 00:35, with release 1.3's top in the reroute of its port clock stage and the derivative's top in its second repair round. It did not reach GDS of either top, the command at the tops or the project's checks.

Stages and time
---------------

.. list-table:: end of each stage
   :header-rows: 1

   * - stage
     - release 1.3
     - derivative
   * - slice to GDS (synthesis 18:40)
     - 19:08
     - 19:30
   * - top placement
     - 19:19
     - 21:02
   * - top clock tree
     - 19:31
     - 21:14
   * - top global route
     - 19:51
     - 21:32
   * - top detailed route
     - 21:00 (69 min, alone until 20:52)
     - 22:46 (75 min)
   * - repair round 1
     - 22:07 (67 min with its extractions)
     - 00:18 (92 min with its extractions)
   * - repair round 2
     - 23:30 (81 min), no third round
     - not ended when the run was stopped
   * - port clock stage
     - repeater placed, reroute of 34,655 nets not ended
     - not reached

Every figure that the run reached equals that of runs release-1.3-4 to release-1.3-7:

.. code-block:: text

   release 1.3   global route   worst slack max -3.71   worst slack min 9.84
   release 1.3   round 2, after: func  setup at SS    10.4 ps (tns      0.0), hold at FF    8.4 ps, slew over limit 0 pins, cap 0 pins
   release 1.3   round 2, after: slice inputs at SS  131.0 ps outside at u_slice_0/in_data[49], budget 150.0 ps
   release 1.3   port clock: repeater on clknet_2_3__leaf_clock_spine_1 for 11 leaves at (154.4, 704.5)
   release 1.3   port clock, after: fast, mean of the registers 313.5 ps, port registers 306.0 to 335.7 ps, 22.2 after and 7.5 before the mean
   derivative    round 1, after: func  setup at SS    -4.0 ps (tns     -4.0), hold at FF    8.9 ps, slew over limit 0 pins, cap 0 pins

Time of one line
----------------

Release 1.3's top routed in 69 minutes with the machine to itself, against 70 and 79 minutes beside the derivative in runs release-1.3-6 and release-1.3-7, and its first repair round took 67 minutes with only the derivative's routing beside it, against 86 and 93. Sharing the machine therefore costs a line at most a fifth of its time. The top is detailed-routed four times (the route stage, two repair rounds and the port clock stage), about 70 to 80 minutes each, and after its GDS come the command on the slice and on the top and ``make checks``. On these figures one line alone takes about eight and a half hours and both side by side about nine and a half, so neither ``make signoff`` nor ``make signoff-release`` ends within one eight-hour session. They can end only in a session that finds the build folder of an earlier one, and runs release-1.3-6, release-1.3-7 and this one each started on a new machine without it.

Peak memory in use was 43.1 GB of 47 GB, with both tops' repair rounds rerouting, and the guard that pauses the derivative's jobs never acted.

Not run
-------

The final stage and GDS of both tops, the command at the tops, ``make checks`` and ``make checks-k24``. The skew over both levels, the tops' levels items and their power items therefore stay unread on a ``make signoff`` with the order of commit 4c5cb07 (signoff/pending, release_1_3_skew and k24_checks).
