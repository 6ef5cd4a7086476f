Run release-1.3-7
=================

Run release-1.3-7 is ``make signoff`` on a clean clone of commit 4c5cb07 with an empty build folder, on a new machine, with both lines side by side at their pinned thread counts (release 1.3 at 8, the derivative's slice at 4 and its top at 7). It started at 12:42 and was stopped at the end of its session at about 18:20, after about five and a half hours, with release 1.3's top in its port clock stage (the repair stage's database and stage hash written at 18:01) and the derivative's in its second repair round. It did not reach GDS of either top, the command at the tops or the project's checks.

Failure at commit 4312ac6
-------------------------

``make signoff`` on clean checkouts of commit 4312ac6, on two other machines, failed four items at the tops that signoff/pending does not list:

.. code-block:: text

   bsc_top:levels:bsc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   bsc_top:record:power_mw: 23.232, recorded as 394.6 (within 7.89)
   bsc_top_k24:levels:bsc_slice_k24: no run of its own has judged this GDS; see 'signoff help levels'
   bsc_top_k24:record:power_mw: 24.154, recorded as 398.57 (within 7.97)

Cause. Each line's rule started the command on its slice and on its top at the same moment, each at half the line's threads. A run of the command empties its folder first and writes its report at its end. The top's levels item needs the slice's own run under build/signoff to say PASS on the same GDS and RTL, and the top's power counts each slice copy at that run's power. With the slice's run just started there was no report to read, so levels failed and the top's power was its own part alone. The runs that wrote the record rows (release-1.3-5) ran the command on the tops after the slices' runs had ended, which is why they passed.

The figures bear this out. In this run the command was run on both slices as soon as their GDS existed, each with ``-j 2`` and an output folder of its own, beside the layouts:

.. code-block:: text

   figures: ... power_mw=46.421 period_ns=1 setup_slack_ns=0.088468 hold_slack_ns=0.006365 ...
   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=46.802 period_ns=1 setup_slack_ns=0.041339 hold_slack_ns=0.004195 ...
   SIGNOFF PASS bsc_slice_k24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

23.232 + 8 x 46.421 = 394.60 mW and 24.154 + 8 x 46.802 = 398.57 mW: the recorded figures of both tops are the top's own part plus eight slices at their runs' power, to the last digit shown. Both slices' record items passed, so the slices are the recorded layouts.

Fix. From commit 4c5cb07 each line runs the command on its slice to its end and then on its top, each at the line's whole budget (8 threads for release 1.3, 7 for the derivative). Nothing else that the run builds or judges changed.

Stages and time
---------------

.. list-table:: end of each stage, release 1.3's line and the derivative's
   :header-rows: 1

   * - stage
     - release 1.3
     - derivative
   * - slice to GDS (synthesis 12:43)
     - 13:11
     - 13:33
   * - top synthesis
     - 13:12
     - 13:34
   * - top placement
     - 13:23
     - 13:48
   * - top clock tree
     - 13:36
     - 14:03
   * - top global route
     - 13:58
     - 14:23
   * - top detailed route
     - 15:17 (79 min)
     - 15:48 (85 min)
   * - repair round 1
     - 16:44 (86 min with its extractions)
     - 17:18 (90 min with its extractions)
   * - repair round 2
     - 18:01 (77 min), no third round
     - not ended when the run was stopped

Every figure that the run reached equals that of runs release-1.3-4, release-1.3-5 and release-1.3-6:

.. code-block:: text

   release 1.3   global route   worst slack max -3.71   worst slack min 9.84
   release 1.3   round 1, before: func  setup at SS   -41.5 ps (tns    -80.0), hold at FF   -4.2 ps, slew over limit 12 pins, cap 0 pins
   release 1.3   round 1, after: func  setup at SS   -20.6 ps (tns    -38.9), hold at FF    8.9 ps, slew over limit 1 pins, cap 0 pins
   release 1.3   round 2, after: func  setup at SS    10.4 ps (tns      0.0), hold at FF    8.4 ps, slew over limit 0 pins, cap 0 pins
   release 1.3   round 2, after: slice inputs at SS  131.0 ps outside at u_slice_0/in_data[49], budget 150.0 ps
   derivative    global route   worst slack max -4.70   worst slack min 8.53
   derivative    round 1, before: func  setup at SS   -15.2 ps (tns   -121.6), hold at FF    5.3 ps, slew over limit 14 pins, cap 0 pins
   derivative    round 1, after: func  setup at SS    -4.0 ps (tns     -4.0), hold at FF    8.9 ps, slew over limit 0 pins, cap 0 pins

The two commands on the slices, at ``-j 2`` beside the layouts, took about 38 and 43 minutes. Peak memory in use was 43.6 GB of 47 GB, and the guard that pauses the derivative's jobs below 2.5 GB available never acted.

Not shown
---------

The command at the tops did not run with the new order, so the four items above are not yet seen to pass in a ``make signoff``; the figures above say what they will read if the layouts are the recorded ones. The skew over both levels (release_1_3_skew) and the derivative's checks (k24_checks) were not read.
