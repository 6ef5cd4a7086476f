Run release-1.3-4
=================

Run release-1.3-4 built release 1.3 and the derivative again from an empty build folder on a new machine, from commit b3173fe, which changes how the top's clock tree balances the spine. The thread counts were those of run release-1.3-3 (``make gds THREADS=8``, ``make top-gds THREADS=8 TOP_THREADS=8``; ``make k24-source``, ``make gds TOP_LINE=k24 THREADS=4``, ``make top-gds TOP_LINE=k24 THREADS=4 TOP_THREADS=7``), and the command ran on both slices. Neither top got past its repair rounds before the session closed.

Cause
-----

Run release-1.3-3 missed the skew over both levels by 8.5 ps. The top was first built here to its tree stage with the flow of that run, which gave the same tree (3,517 hold buffers, spine registers 449.3 to 516.9 ps). A probe of that database, timed on the placement estimate at SS, read every leaf of the spine's trees with its registers' arrivals and traced the latest one to the clock pin:

.. code-block:: text

   clkbuf_leaf_21_clock_spine_3   BUFx8_ASAP7_75t_SL   at 122.4 364.5  in 468.2 out 513.1 fanout 30
   clkbuf_1_0_0_clock_spine_3     BUFx12_ASAP7_75t_SL  at 130.1 468.2  in 415.5 out 449.6 fanout 14 (net 151.8 um)
   clkbuf_0_clock_spine_3         BUFx12_ASAP7_75t_SL  at 123.6 441.4  in 381.1 out 412.3
   htree_delay_3_2, _1, _0        BUFx2_ASAP7_75t_R    three stages, 289.3 to 380.3
   htree_spine_3                  BUFx12f_ASAP7_75t_SL in 273.4 out 289.2

Two causes added up. The delay stages that bring each spine partition to its target (the tap's arrival plus the middle of the slice's clock latency) are about 25 ps each, and slice 3's partition stopped 10.7 ps past its target, slices 0, 1 and 4 about 10 ps short of theirs. Inside slice 3's partition the tree builder hung 14 leaves on one branch net that spans 152 um, and the leaf at its far end, which drives return 1's row registers at y = 356 to 375 um, came 14 ps later at its input and 20 to 30 ps after the partition's other leaves at its registers. The earliest registers were on leaf copies that drive one or two registers.

Fix
---

``flow/bsc_top/clock.tcl`` now adds whole BUFx2 R stages to a partition only while a whole stage is still short of its target, and then BUFx2 SL stages of about 12 ps until the partition is within half of one. Each stage is timed on a new parasitic estimate. Then every leaf of the spine and port trees takes, among nine buffers from BUFx3 R to BUFx16f SL, the one that brings the mean arrival of its registers nearest its target, with its clock slew held to 50 ps or that of the buffer it replaces. A swap of a cell drops the estimate of its nets, so each candidate is timed on all leaves at once on a new estimate, and the choice is made three times.

The first trial swapped leaves without the fine stages. It raised the early leaves but could not bring slice 3's partition back, since its larger leaves loaded the long branch, and the latest register stayed at 518.0 ps. A second trial timed each arrival of the leaf trim on a new estimate and was stopped after an hour in the tree stage; the estimate is now made once for each candidate.

.. list-table:: tree stage of the top, SS with 5% OCV, placement estimate
   :header-rows: 1

   * - figure
     - release 1.3, run release-1.3-3's flow
     - release 1.3, trim only
     - release 1.3, this run
     - derivative, run release-1.3-3
     - derivative, this run
   * - spine registers, late arrival
     - 449.3 to 516.9 ps (skew 67.7 ps)
     - 461.5 to 518.0 ps (56.5 ps)
     - 459.9 to 500.8 ps (40.9 ps)
     - 439.3 to 503.9 ps (64.6 ps)
     - 463.2 to 501.4 ps (38.2 ps)
   * - partition means against the target
     - -11.3 to +10.7 ps
     - as before
     - -4.7 to +8.1 ps
     - \-
     - -4.9 to +5.2 ps
   * - setup after the tree's repair
     - -5.7 ps (tns -120.2 ps)
     - -9.6 ps (tns -119.0 ps)
     - -5.1 ps (tns -55.1 ps)
     - -6.2 ps (tns -101.3 ps)
     - -4.1 ps (tns -194.9 ps)
   * - hold buffers
     - 3,517
     - 3,871
     - 3,961
     - 3,417
     - 3,824

The trim leaves the mean of a leaf's registers a median 4.8 to 8.1 ps from its target and at most 29 ps. The leaves that it cannot reach are those at the far end of long branches, which come late at their inputs and already have the second-fastest buffer: in this run slice 3's leaf on return 1's row registers is still the latest at 29 ps past its target. Giving such a leaf a branch of its own was not tried.

Slices
------

Both slices gave their recorded layouts again. ``signoff run signoff/bsc_slice.toml -j 3`` and ``signoff run signoff/bsc_slice_k24.toml -j 2`` passed with the record item equal to their rows:

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsc_slice_k24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and repair
------------------

.. list-table:: stages of the top after the tree, SS with 5% OCV (hold at FF)
   :header-rows: 1

   * - stage
     - release 1.3, run release-1.3-3
     - release 1.3, this run
     - derivative, this run
   * - global route
     - -2.2 ps, 663,426 um, no overflow
     - -3.7 ps, hold +9.8 ps, 664,146 um, no overflow
     - -4.7 ps, hold +8.5 ps, 666,096 um, no overflow
   * - detailed route, the flow's extraction
     - -14.7 ps (tns -14.7 ps), hold +4.1 ps, 46 slew pins
     - -41.5 ps (tns -80.0 ps), hold -4.2 ps, 12 slew pins, 0 violations
     - -15.2 ps (tns -121.6 ps), hold +5.3 ps, 14 slew pins, 0 violations
   * - repair round 1
     - +7.4 ps, hold +8.7 ps
     - -20.6 ps (tns -38.9 ps), hold +8.9 ps, 1 slew pin
     - -4.0 ps (tns -4.0 ps), hold +8.9 ps, 0 slew pins
   * - repair round 2
     - +11.3 ps, hold +8.8 ps
     - killed for memory
     - +12.5 ps, hold +8.9 ps, 0 slew pins, slice inputs 140.4 ps outside

The worst routed path of release 1.3 is now lane 6's row register in the north band (slice 0's partition) into the symbol table's ``taken`` register beside slice 3, one cycle across a slice row. Its launch leaf arrives at 473 ps and its capture leaf at 421 ps after the period, where run release-1.3-3 had slice 0's partition about 10 ps early and slice 3's 11 ps late. Balancing the partitions took that skew out of a path that had used it. The second repair round of release 1.3 was stopped in its reroute by the kernel's out-of-memory killer (``Out of memory: Killed process 22786 (openroad.bin)``), when a CI run on a clean clone was started beside both tops' repair rounds and the machine's use reached 48.2 GB of its 47 GB. The derivative's second round met setup (+12.5 ps), hold and the slice inputs' budget, and its final stage was still running when the session closed.

Clock figures of the routed tree
--------------------------------

The repair rounds change no clock net, so the tree's figures were read on the routed database before repair: its netlist written by ``checks/write_netlist.tcl``, the extraction that the repair stage makes of it, and the slice's netlist and extraction from its run of the command, with ``checks/clock_figures.tcl`` as ``make clock-figures`` runs it. This is not the command's extraction of a final database, so it stands only as a probe:

.. code-block:: text

   top flop       6111 sinks, insertion 427.9 to 510.0 ps
   slice flop    37552 sinks, insertion 436.5 to 455.8 ps
   slice macro      64 sinks, insertion 442.4 to 455.1 ps
   pass  insertion at most 510.0 ps, at u_lane_pipe_7.control_word[51]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 96.5 ps, from spare_23_flop/CLK at 413.4 ps (limit 100 ps)
   pass  spread between the 8 taps 2.3 ps (limit 20 ps)

Against run release-1.3-3 the late end came down from 517.0 to 510.0 ps and the skew from 108.5 to 96.5 ps. The margin is 3.5 ps. On the placement estimate the spine's skew was 40.9 ps, and extraction spread the spine's registers by about 41 ps more, mostly at the early end, where leaves with few registers come earlier than the estimate says. The tree stage does not model that difference.

Not run
-------

Release 1.3's second repair round was killed as above, and the derivative's final stage had not ended when the session closed, so neither top reached its final database, the command, or the project's checks in this run. The figures of both tops in the README, runs/signoff.csv and the checks remain those of run release-1.3-3, made with the tree of commit f9b0c75. release_1_3_skew stays in signoff/pending until the project's checks read the skew on a final database of this flow. The derivative's top, which passed every check with the earlier tree, has not been judged with this one.
