Run spares-1
============

Run spares-1 took the first forms of the spare stage through the slice's sign-off and the top's tree stage, twice, on closure-10's synthesis and slice floorplan with THREADS=8. It decided the pattern of the groups and how the top's spare flops join the clock. Neither form was kept.

Pattern
-------

The first pattern took, for every point of a grid over the die, the sample of cell area nearest to it within half a pitch. That put a group on the edge of every grid cell that touched the cell area at all. The slice got 24 groups, one of them in the south-west corner of its west strip, and the top 155 groups, three columns of them down the 30 um spine:

.. code-block:: text

   spare stage: 25262 um2 of cell area sampled, flavour R
   spare stage: 155 groups on the pattern, 0 added in pockets
   spare stage: 155 groups of 9 cells, 162.7 um2

The slice passed its sign-off, but hold at FF fell from 6.8 ps in closure-10 to 1.4 ps. The worst hold path ran from ``scan_in[0]`` to the corner group's flop, which the stitcher had made the head of chain 0, through two hold buffers that the flow had sized for 10 ps on its estimate:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: spare_8_flop (rising edge-triggered flip-flop clocked by clk)
                                           0.0014   slack (MET)

A point of the pattern now takes a group only when the cell area lies within a quarter pitch of it, and a pocket left beyond reach gets a group at the sample that covers most of it. The slice then has 20 groups and no corner group, and its hold at FF is 6.4 ps with a spare flop still at the head of chain 0 (7.0 ps on that path). The top's pitch along the spine became the largest below 19.3 um that also puts a row of points on the middle of each band, since rows that fell on the bands' edges left pockets along the opposite edge. The top then has 55 groups, all on the pattern.

Clock
-----

With the spare flops among the tree builder's sinks, the groups at the ends of the south band, up to 110 um from any register, widened the trees that hang from the taps of slices 6 and 7 to the die's corners. Every register of the south band came later, and the spine's skew at the tree stage rose from 68.4 ps in closure-10 to 110.7 ps, over the 100 ps target before routing:

.. code-block:: text

   spine registers, SS, late: 6111, insertion 434.2 to 544.9 ps, mean 481.2, skew 110.7 ps

The latest sinks were ``spare_4_flop`` and ``spare_2_flop`` at the band's west end, and the egress registers beside the spine came next. The top's clock stage now builds the tree on the design's registers, then hangs each spare flop on the nearest leaf, and the existing step that gives a register more than 30 um from its leaf a copy of that leaf beside it serves the far spares as well. The run was stopped in detailed routing and the tree stage run again:

.. code-block:: text

   spare flops hung on the nearest leaf: 55
   leaf copies for registers beyond 30.0 um: 41, leaves left without registers and removed: 0
   spine registers, SS, late: 6111, insertion 434.2 to 504.7 ps, mean 480.6, skew 70.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - closure-10
     - first pattern
     - kept pattern, spare flops as tree sinks
     - kept pattern, spare flops after the tree
   * - slice groups, share of standard-cell area
     - \-
     - 24, 0.66%
     - 20, 0.55%
     - 20, 0.55%
   * - spine groups, share of standard-cell area
     - \-
     - 155, 3.7%
     - 55, 1.35%
     - 55, 1.35%
   * - slice hold at FF, sign-off
     - +6.8 ps
     - +1.4 ps
     - +6.4 ps
     - +6.4 ps
   * - spine insertion and skew at the tree stage, SS
     - 433.7 to 502.1 ps, 68.4 ps
     - not reached
     - 434.2 to 544.9 ps, 110.7 ps
     - 434.2 to 504.7 ps, 70.6 ps

The whole run with the kept form is run spares-2.
