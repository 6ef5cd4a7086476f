Release 1.2 patch
=================

Release 1.2 ignores a TIMING packet whose subframe, slot or symbol is out of range (doc/integration.rst, eco/timing_range.patch). It reaches the layout as a metal-only change of release 1.1's routed top, built by ``make eco-layout`` (flow/bsc_eco/) from build/bsc_top/6_final.odb into build/bsc_eco/. The runs here were made on the build of run release-1.1, whose frozen stages ``make`` found unchanged.

Cut point
---------

The 24 timing registers are ``u_control_decode.settings[33:10]``. Traced back from their D pins in the frozen netlist, synthesis made the TIMING decode twice. NOR3x1 ``_22576_`` gives ``timing_packet``, which ``place9204`` (BUFx2) takes to the data select of all 24 registers. OR5x1 ``_22591_`` gives its inverse, which feeds the hold and advance terms of the enables through eight loads. Both read ``_00082_``, the inverse of ``control_word[56]`` from INVx1 ``_22571_``, and nothing else reads that net. ``control_word[56]`` itself also feeds the CONFIG decode, and the other inputs of both cells are shared with CONFIG (``_00086_``) or carry ``packet_open`` and the valid (``_00085_``).

The cut is at ``_22571_/A``, which leaves ``control_word[56]`` and takes ``timing_in_range``, the AND of bit 56 and the range test. ``_22571_`` keeps driving both decode cells, and their sized drivers keep their fanout, so the spares drive one pin. No net that carries ``symbol_take``, the reset, ``packet_open`` or the CONFIG decode is touched.

Spares and nets
---------------

The range test reads lane 0's head register through the buffered QN nets of bits 1 to 5, 7 to 11 and 13 to 15 and the QN of bit 56. These are light loads beside the register, where the ``control_word`` inverters drive long wires with up to 285 ps of slew at SS. The logic is four gates deep, with each AND2 an AO22 whose B inputs stay on the group's tie net. eco/patch.tsv lists every connection.

======= ===================================== ================================
group   used                                  left
======= ===================================== ================================
46      ao22, nand2, nor2, inv0, inv1         buf, xor2, flop
45      ao22, nand2, nor2, inv0               inv1, buf, xor2, flop
44      ao22, nand2, nor2                     inv0, inv1, buf, xor2, flop
43      ao22, nand2, nor2                     inv0, inv1, buf, xor2, flop
======= ===================================== ================================

The groups stand in the spine column at x = 115 um, from y = 650 (beside the decode) to y = 705 (beside the head register). A first table of 17 cells, five gates deep, left 30.8 ps of setup through the patch and was dropped. The other 51 groups are untouched.

The patch has 34 nets: 15 new nets, 14 input nets that gain a pin, and 5 that lose one (``control_word[56]`` and the tie nets ``spare_43_low`` to ``spare_46_low``). All of them are stripped and routed again. Eleven of them held V5 to M7 segments as taped out, where global routing had taken spans of 48 to 84 um up. No pin needs those layers, so they are routed on M2 to M5 and their old upper shapes are removed. build/bsc_eco/1_patch_layers.rpt lists the layers of each net.

Routing
-------

A scratch session reads the patched DEF, holds the 33,328 other nets as special wiring (706,682 shapes, clock tree and grid included) and routes the 34 nets on M2 to M5, with M2 and M3 derated over the patch. Their wires are then copied into the patched database. A wire check compares every held net's wire codes, special wiring and pins, and every cell, with the frozen database, and fails on any difference (``make eco-hold-bad`` sees it fail on one point moved by 36 nm).

The first route had 0 violations in the router, but sign-off on the patched top (run eco-try-1) failed routing and drc on the same ten places:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 10 in .../routing/violations.txt: _07836_ and _10053_ at 106.695 699.973 um, ...
   fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (90.28, 705.64) in bsc_top, ...

Each paired a patch net with a held net. The router's rule check applies corner spacing against obstructions but not against special wiring: on a box of the faulty database it found 4 markers with three held nets regular, 1 with them special, and 4 again with their M3 shapes added as obstructions. In one case a patch via ended 8 nm from a held line end on the next track, 19.7 nm corner to corner against 20 nm.

Fix: the scratch session also draws every special shape on M1 to M5 within 4 um of the patch's pins as an obstruction (142,740 copies), so the router keeps the rule itself. A post-route check (flow/bsc_eco/route_check.py) was added to the stage. It prepares the patched database as sign-off's routing item does and runs the router's rule check over the patch with sign-off's tile size, and fails on any marker that the same check of the frozen database lacks. On the first route it failed with the ten markers.

========================================== ==================== ============================================
figure                                     eco-try-1            eco-signoff-2
========================================== ==================== ============================================
nets routed again                          34                   34
router violations                          0                    0
new markers of the post-route check        10                   0
wire, um / vias                            1,447 / 1,062        1,523 / 760
held nets and wire codes differing         0                    0
layers that differ from the frozen GDS     M1 to M7, V1 to V6   M1 to M7, V1 to V6 (V5 to M7 removals only)
========================================== ==================== ============================================

``make eco-layout`` takes 11 minutes on 8 routing threads, 7 of them in the XOR with the frozen GDS.

.. figure:: pictures/bsc_eco_patch.png

   the patch's wires around spine groups 43 to 46 (x = 60 to 130 um, y = 615 to 720 um): M2 blue, M3 green, M4 purple, M5 red; the 15 used spares filled orange, the other spares of the view outlined orange; the slice outline at the left (make eco-picture)

Timing
------

``make eco-timing`` times the frozen and the patched database at SS and FF with 5% OCV, sign-off's extraction and the slice's own views, one corner a session, in both modes. It fails on negative slack, on an electrical violation, on setup through the patch under 30 ps, and on a touched net over its limits. In ps:

============= ============== ============ ================== ================
corner, mode  setup          hold         setup via _22571_  hold via _22571_
============= ============== ============ ================== ================
SS func       23.4 (23.4)    20.3 (20.3)  93.8 (311.4)       392.6 (304.7)
FF func       210.4 (210.2)  9.3 (9.3)    512.1 (622.7)      189.0 (152.9)
============= ============== ============ ================== ================

Frozen figures are in brackets. Shift mode moves by 0.3 ps at most. No pin breaks its slew or capacitance limit. The worst slew of a touched net at SS is ``control_word[56]`` at 259.9 ps (223.0 frozen) against 320 ps, then ``net10938`` at 199.2 ps. The top's worst setup path, lane 7's head start to the symbol table's pointer, is not touched.
