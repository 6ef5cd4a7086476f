Run release-1.3-5
=================

Run release-1.3-5 took both tops of run release-1.3-4 to the sign-off command, found the registers on the port paths too late against the mean clock arrival, and mended that with a stage on the repaired database. The thread counts were those of run release-1.3-4 (release 1.3's top at 8 threads, the derivative's at 7).

Port skew of the repaired tops
------------------------------

The derivative's second repair round was taken through its final stage and GDS, and ``signoff run signoff/bsc_top_k24.toml -j 6 --record`` passed every item but the two ``tool:`` rows and one item of the clock check. Release 1.3's second repair round, killed in run release-1.3-4, was run again from its first round's database with the commands of the make rule. It met every figure (setup +10.4 ps, hold +8.4 ps, slice inputs 131.0 ps outside against 150 ps), so the rule's third round did not run, and the stage's input hash was written as make writes it. The final stage, its GDS and ``signoff run signoff/bsc_top.toml -j 8 --record`` gave the same result:

.. code-block:: text

   bsc_top_k24  fail port_skew/func/FF/clk: 0.050448 ns (at most 0.05), u_lane_pipe_7.control_word[0]$_DFFE_PP_/CLK at 0.3664, mean 0.316; 18 of 1228 port registers over
   bsc_top      fail port_skew/func/TT/clk: 0.051853 ns (at most 0.05), u_lane_pipe_7.control_word[51]$_DFFE_PP_/CLK at 0.417, mean 0.3651; 46 of 1228 port registers over
   bsc_top      fail port_skew/func/FF/clk: 0.055853 ns (at most 0.05), u_lane_pipe_7.control_word[51]$_DFFE_PP_/CLK at 0.3721, mean 0.3163; 142 of 1228 port registers over
   SIGNOFF FAIL bsc_top_k24 (not signed off): 26 passed; failed: clocks; open: ir, lvs
   SIGNOFF FAIL bsc_top (not signed off): 26 passed; failed: clocks; open: ir, lvs

The check holds each register on a port path to 50 ps (5% of the period) of the mean clock arrival of all 6,111 spine registers, each arrival midway between early and late, at every corner. Run release-1.3-3's tree passed it.

Cause
-----

A probe of the derivative's final database with the command's extraction read the port registers by their leaf buffers at FF. The north band's lane registers of lanes 0 to 3 hang on leaves of slice 0's partition at 344 to 346 ps, those of lanes 4 to 7 on 11 leaves of slice 1's partition at 353 to 366 ps, and the egress registers at 306 ps, against a mean of 316.0 ps. The 11 late leaves share one branch net, ``clknet_2_3__leaf_clock_spine_1``, whose BUFx12 SL driver stands at (134.1, 671.5) um, 30 um south of the band, and whose wire runs on M6 and M7 through the band to leaves from x = 146 to 172 um and to a leaf copy at 221 um, 60 fF in all. The clock path to lane 7's register:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       12   60.3   10.5   17.5  297.5 ^ clkbuf_2_3__f_clock_spine_1/Y (BUFx12_ASAP7_75t_SL)
       30   21.8   22.3   91.6  389.1 ^ clkbuf_leaf_37_clock_spine_1/Y (BUFx12f_ASAP7_75t_SL)
                  24.2    3.6  392.6 ^ u_lane_pipe_7.control_word[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The leaf's stage takes 91.6 ps where lane 0's takes 32.2 ps, most of it in the branch's wire. These leaves already have the fastest buffer of the leaf trim, which cannot help a leaf that comes late at its input, as run release-1.3-4 found for slice 3's partition. Release 1.3's top has the same branch and leaves, a few ps later.

Fix
---

The port clock stage (``flow/bsc_top/port_clock.tcl``, ``make top-port-clock``) runs after the repair rounds. It extracts the repaired database, finds the registers on port paths, and gives a branch net with two or more leaves whose port registers come more than 30 ps after the mean at FF a BUFx12f SL repeater at the centre of those leaves. The branch and the repeater's net are timed on placement estimates and the rest on the extraction. It then repairs and routes again as a repair round does. A probe on the derivative's final database, timed the same way at FF alone, put the port registers at 299.3 to 342.8 ps against a mean of 312.9 ps (29.9 ps after the mean) with this repeater and one more on a single leaf of slice 0's partition, and the same with a BUFx16f SL. The stage leaves a single leaf alone.

In both tops the stage found the same 11 leaves on ``clknet_2_3__leaf_clock_spine_1`` and no other branch:

.. code-block:: text

   port clock, before: fast, mean of the registers 316.3 ps, port registers 306.0 to 372.1 ps, 55.9 after and 10.3 before the mean
   port clock: repeater on clknet_2_3__leaf_clock_spine_1 for 11 leaves at (154.4, 704.5)
   port clock, after: slow, mean of the registers 454.7 ps, port registers 438.5 to 469.6 ps, 15.0 after and 16.2 before the mean
   port clock, after: fast, mean of the registers 313.5 ps, port registers 306.0 to 335.7 ps, 22.2 after and 7.5 before the mean

The first version of the stage timed the branch on its old extraction after the insertion, which holds the whole wire, and read the port registers later than before (54.7 ps at SS). The extraction is now read again without the changed nets. The first version also repaired setup with 10 ps in hand, as the repair rounds do. On release 1.3's top its reroute took 13.1 ps from lane 6's row register into the symbol table, which the repair rounds had left at +10.4 ps:

.. code-block:: text

   port clock, after: func  setup at SS    -2.7 ps (tns     -2.8), hold at FF    8.9 ps, slew over limit 0 pins, cap 0 pins

The stage now keeps 20 ps in hand. The derivative's run of the first version met every figure (setup +12.4 ps, hold +9.8 ps, slice inputs 140.5 ps outside), but its database was removed when both tops were started again with the new margin, so that both are built by the same script.

Result
------

With the stage as committed (commit 429bfd7), both tops were built from their repaired databases through the port clock stage, the final stage and GDS, at their thread counts, and ``signoff run signoff/bsc_top.toml -j 8 --record`` and ``signoff run signoff/bsc_top_k24.toml -j 7 --record`` ran side by side:

.. code-block:: text

   port clock, after: func  setup at SS    10.5 ps (tns      0.0), hold at FF    7.7 ps   (release 1.3, the stage's extraction)
   port clock, after: func  setup at SS    13.6 ps (tns      0.0), hold at FF    9.2 ps   (derivative)
   pass port_skew/func/FF/clk: 0.021515 ns (at most 0.05), u_lane_pipe_5.north_skid[66]$_DFF_P_/CLK at 0.336, mean 0.3145
   pass port_skew/func/FF/clk: 0.031927 ns (at most 0.05), u_lane_pipe_0.north_skid[25]$_DFF_P_/CLK at 0.3472, mean 0.3153
   SIGNOFF OPEN bsc_top (not signed off): 27 passed; open: ir, lvs
   SIGNOFF OPEN bsc_top_k24 (not signed off): 27 passed; open: ir, lvs

.. list-table:: the command's figures of the tops
   :header-rows: 1

   * - figure
     - release 1.3, before
     - release 1.3, after
     - derivative, before
     - derivative, after
   * - port registers after the mean, SS / TT / FF
     - under 50 / 51.9 / 55.9 ps
     - 26.8 / 23.3 / 21.5 ps
     - 43.0 / 46.5 / 50.4 ps
     - 26.7 / 27.9 / 31.9 ps
   * - setup at SS, hold at FF
     - +10.4 ps, +7.9 ps
     - +10.5 ps, +7.7 ps
     - +12.5 ps, +8.9 ps
     - +13.6 ps, +9.2 ps
   * - cell area
     - 4,772.1 um2
     - 4,784.3 um2
     - 4,775.5 um2
     - 4,795.0 um2
   * - wire length
     - 605,550 um
     - 605,900 um
     - 608,320 um
     - 608,710 um
   * - static drop, VDD / VSS (``tool:``)
     - 8.07% / 8.31%
     - 8.07% / 8.31%
     - 8.04% / 8.10%
     - 8.04% / 8.10%
   * - n-wells without a tap (``tool:``)
     - 2,168
     - 2,168
     - 2,288
     - 2,288

Both tops now pass every item of the command but the two ``tool:`` rows, which are unchanged. The derivative's latest port registers are now the north band's lane 0 registers on slice 0's partition, which the stage left alone at about 30 ps.

Not run
-------

The project's checks (``make checks`` with the final databases, ``make checks-k24``) were started after each command and had not finished when this record was written; the figures of the first part of release 1.3's checks (spares, SLVT, hold buffers, wells, flat setup +10.5 ps and hold +11.6 ps at SS, boundary paths and slice budgets) all passed. The skew over both levels (release_1_3_skew) has not been read on these layouts. ``make views`` and a side-by-side ``make signoff`` from an empty folder were not run.
