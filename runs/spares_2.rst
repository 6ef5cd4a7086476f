Run spares-2
============

Run spares-2 is the first whole run with spare groups at both levels, on the flow of commit 45b049d and closure-10's RTL, with THREADS=8 and TOP_THREADS=8. It was run stage by stage: synthesis and the slice's floorplan are closure-10's, since their inputs did not change, and every later stage of both levels ran on the spare stage. The slice's sign-off and the top's were each run with ``--record``, so runs/signoff.csv holds both rows from this run.

Spares
------

.. code-block:: text

   spares bsc_slice: 20 groups, 180 cells, 21.0 um2, 0.53% of 3994.5 um2 of standard cells
   pass  0 of 7238 points of cell area beyond 20 um of a group; farthest 17.3 um at (78, 44)
   spares bsc_top: 55 groups, 495 cells, 57.7 um2, 1.24% of 4639.5 um2 of standard cells
   pass  0 of 25262 points of cell area beyond 20 um of a group; farthest 17.4 um at (131, 255)

``make spares`` passes at both levels on the final databases, and ``make spares-bad`` saw the check fail on the slice's final database with a group removed (16 points up to 21.0 um from a group), an input off its tie, a supply pin open and a gate output on a flop's D. The slice's utilization at the start of placement stays 53.26%, and it is 53.46% after placement with spares against 53.16% without. The slice's chains hold 1,174, 1,174, 1,174 and 1,172 flops and the spine's 1,528, 1,528, 1,528 and 1,527. Scan shift passes through all 36 chains, with every spare flop on one.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bsc_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The structure, equiv and rtl items pass at both levels with the spares in the final netlists and no entry for them. The top's ECO ran two rounds. Before the first it read 81 pins over the slew limit, on a BUFx10 placement buffer with 137 loads among others, against 8 in closure-10, and after it 4:

.. code-block:: text

   round 1, before: func  setup at SS    25.4 ps (tns      0.0), hold at FF    6.5 ps, slew over limit 81 pins, cap 0 pins
   round 1, after: func  setup at SS    25.2 ps (tns      0.0), hold at FF    8.8 ps, slew over limit 4 pins, cap 0 pins
   round 2, after: func  setup at SS    23.4 ps (tns      0.0), hold at FF    9.3 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: slice inputs at SS  147.0 ps outside at u_slice_5/in_data[31], budget 150.0 ps

The worst setup path is the one of closure-10, from lane 7's ``head_start`` in the north band to the symbol table's ``pointer[15]``, whose cells lie along 160 um of the spine. The nearest spare group is 8 um from its buffers.

Flat timing
-----------

The first pass of flat timing failed on its own parasitics line, which counted the 1,505 open outputs of the spare gates (7 a group, 20 groups in each of the 8 slices and 55 in the spine) as unannotated drivers. An output on no net has nothing to annotate, so the check now leaves such pins out, and still fails on any driver of a net that the SPEF does not cover. With one net's parasitics taken out of a copy of the slice's SPEF, the changed line fails as it should:

.. code-block:: text

   FAIL  parasitics: 8 unannotated and 0 partially unannotated drivers, 1505 outputs on no net left out

Every other line passed on the first pass, and the second pass, with the change, passed whole.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closure-10
     - spares-2
   * - slice setup at SS, hold at FF (sign-off)
     - +72.2 ps, +6.8 ps
     - +88.5 ps, +6.4 ps
   * - top setup at SS, hold at FF (sign-off)
     - +29.1 ps, +9.1 ps
     - +23.4 ps, +9.3 ps
   * - top cell area, placed cells
     - 4,571.5 um2, 32,113
     - 4,639.5 um2, 32,579
   * - flat hold at SS, FF
     - +16.3 ps, +6.8 ps
     - +20.3 ps, +6.4 ps
   * - boundary hold at SS, FF
     - 65.3 ps, 37.2 ps
     - 52.0 ps, 28.6 ps
   * - slice budget margins: in_*, in_ready, section_ready, rst_n
     - 6.1, 15.8, 18.4, 26.3 ps
     - 4.9, 14.6, 18.3, 31.9 ps
   * - SLVT share: slice, spine, flat
     - 19.75, 19.63, 19.73%
     - 19.63, 19.44, 19.60%
   * - hold buffers: slice, flat
     - 2.10%, 2.57%
     - 2.09%, 2.53%
   * - power at the workload, top
     - 393.1 mW
     - 393.4 mW
   * - command's drop, VDD and VSS
     - 8.06%, 8.30%
     - 8.07%, 8.31%
   * - command's wells item, n-wells without a tap
     - 2,160
     - 2,168

The boundary hold figure is the same path in both runs, ``section_data[48]`` of slice 5 into its return port register. The slice launches 6.4 ps earlier, with the whole H-tree, and the spine's tree below slice 5's tap is one buffer level deeper in this placement (four levels under the delay buffers against three), so the port register is clocked 6.5 ps later. The partition's mean still meets its target, and the path keeps 52.0 ps at SS and 28.6 ps at FF.

The clock figures pass with the latest sink a spare flop of the spine, 0.2 ps later than closure-10's latest:

.. code-block:: text

   pass  insertion at most 484.4 ps, at spare_27_flop/CLK (limit 595 ps)
   pass  skew over both levels 83.9 ps, from u_egress_merge.g_return[2].g_far.row_word[0][3]$_DFFE_PP_/CLK at 400.5 ps (limit 100 ps)
   pass  spread between the 8 taps 0.8 ps (limit 20 ps)

``make spine-paths`` passes, but its least slack fell from 55.7 ps to 33.6 ps, on lane 7's ``port_skid_valid`` into its port register ``in_data[20]``. Both registers lie beside slice 7 at y = 119 to 129 um, while a NAND2 of the path, which joins the skid valid with the third row's output, stands at y = 475 um beside the lane's third row, so the net runs 345 um north through four placement buffers and back. In closure-10 the same path had 55.7 ps (to ``in_data[23]``), with the skid register in the same place. Slice 0's return advance has 49.4 ps (57.4 ps). Neither path is within 30 ps, and neither passes a spare group, so both were left.

.. code-block:: text

   ready  u_slice_7      33.6  u_lane_pipe_7.port_skid_valid$_SDFFE_PP0P_/QN -> u_lane_pipe_7.in_data[20]$_DFFE_PP_/D
   return u_slice_0      49.4  u_egress_merge.egress_skid_valid$_SDFFE_PP0P_/QN -> u_egress_merge.g_return[0].port_valid$_SDFF_PN0_/D

``make top-ir`` reads 1.46% on VDD and 1.30% on VSS at the top, and 1.53% and 1.65% at the slices' straps with the slice's own drop (1.46%, 1.37%, 1.54% and 1.67% in closure-10). ``make wells`` counts 315 wells and 1,725 taps in the slice and 3,836 wells and 20,782 taps in the top, none untapped.

Not run on this build: ``make views``, ``signoff run --release`` at either level, and the drc item with other seeds. The run that is to count for release 1.1 is ``make signoff`` from a clean checkout of the commit that holds both rows.
