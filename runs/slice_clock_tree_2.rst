Slice clock tree built by script
================================

The tree builder's tree of the slice (runs/slice_clock_tree.rst) reached the flops at 206 to 321 ps and the fakerams at 291 to 371 ps from the slice clock pin, against 240 ps and 50 ps of skew. Reading that tree showed three causes. With insertion delay on, the builder took the 24 clock gates as macro sinks and put them on a tree of their own (gate clock pins at 83 to 220 ps). The 1,858 free registers went behind an extra root buffer, and the latency balancer then added 19 delay buffers, four BUFx12 in series ahead of the register tree. Each accumulator ring's 288 flops, spread over 76 x 92 um, got a three-level tree below its gate.

A full run with that tree and the flow's fixes of run slice-signoff-1 (run slice-grt-2) showed the same fault at global routing, where the fakerams' own buffers came out late against the flops on routed parasitics:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -145.384 | -9826.751 | u_store.g_macro[1].u_sram.u_macro/wd_in[35]
       final |       0 |      26 |            0 |    +1.0% | -49.598 | -100.585 | u_store.g_macro[1].u_sram.u_macro/addr_in[1]

That run was stopped at the start of detailed routing. The runs below started from the same placed slice (run slice-place-3) with variants of the clock stage, three threads, and measured every flop and fakeram clock pin at SS from the clock pin, without derates, on placement parasitics.

.. table::

   ===== ================================================ ============== ============== ======= ========================== ============= ======================
   run   clock stage                                      flops (ps)     fakerams (ps)  skew    worst TT clock pin slew    hold buffers  setup SS / hold FF
   ===== ================================================ ============== ============== ======= ========================== ============= ======================
   0     tree builder (as in run slice-signoff-1)          206.4 to 321.2 290.9 to 371.0 164.6   140.0 ps, 96 pins over 60  2,188 (3.9%)  +28.3 / +9.2 ps
   1     gate copies by location, tree builder above       151.5 to 238.9 143.9 to 215.3 95.0    186.9 ps, 373 pins         2,523         +111.9 / +9.9 ps
   3     own leaf drivers, tree builder with clustering    157.2 to 224.6 167.9 to 257.2 100.1   89.6 ps, 74 pins           2,107         +70.1 / +7.1 ps
   4     own four-level tree above the leaf drivers        168.7 to 196.0 187.0 to 209.4 40.7    89.6 ps, 4 pins            1,210 (2.2%)  +90.5 / +9.5 ps
   6     equal groups, late fakerams fed one level higher 170.8 to 183.4 173.0 to 182.6 12.7    87.7 ps, 4 pins            1,043 (1.9%)  +109.1 / +9.4 ps
   7     run 6 with the north macros mirrored (MX)        170.1 to 184.3 173.5 to 178.8 14.2    29.7 ps, none              1,123 (2.1%)  +100.8 / +10.0 ps
   ===== ================================================ ============== ============== ======= ========================== ============= ======================

Run 1 cloned each gate by recursive bisection of its registers, so that each copy drives a compact group, but the builder's levels above them were not sized for the gates' clock pins. In run 3 the builder, given one leaf driver per group, put its branch points into the bank rows, and the legalizer pulled them all to the west strip, which left leaf drivers under four or five buffers. Run 4 therefore builds the tree in the script: a root at the clock pin, a trunk to a top node, and four levels that each split their group in four by location. Run 6 made every group of a gate the same size, since unequal groups had spread the gate stage over 24 to 39 ps.

The four north fakerams stayed at 80 to 90 ps of clock slew at TT in every R0 run, with BUFx24 drivers too. Their clock pin is the top pin of the macro's west edge, so at R0 it lies at the far end of a 43 um pin channel that takes no cells, and the wire sets the slew. Mirrored about the horizontal axis, the north macros bring it to the band end of the channel (run 7). The mirrored pins then land 0.024 um higher, above the core's top edge, so the north macros start one 0.048 um step lower.

Run 7 was routed (detailed routing with no violation) and extracted, and measured one corner a session:

.. table::

   ====================================== ============== ============== ==============
   run 7, extracted                       SS             TT             FF
   ====================================== ============== ============== ==============
   flops (ps)                             163.3 to 180.3 125.5 to 138.4 104.9 to 116.0
   fakerams (ps)                          167.9 to 175.4 129.9 to 135.3 109.3 to 113.5
   skew over flops and fakerams (ps)      17.0           12.9           11.0
   worst clock pin slew (ps)              43.8           31.6           27.1
   port registers, worst from the mean    4.4            3.2            2.5
   ====================================== ============== ============== ==============

The clock stage of run 7 is now flow/bsc_slice/clock.tcl, and the mirrored north macros are in flow/bsc_slice/floorplan.tcl. The first full run with them (run slice-cts-3) gave 178.5 to 190.2 ps and 11.7 ps of skew at the end of the clock stage, with the late derate, and global routing then met setup by 89.3 ps and hold by 10.0 ps at FF. Not run on these variants: the whole sign-off, the scan shift simulation and the equivalence proof with the gate copies, which the next full run covers.
