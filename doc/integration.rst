Integration notes
=================

``bsc_top`` is the block that chip integration places: the spine, eight hardened slices, the clock H-tree and the power grid, 234.144 x 712.8 um in ASAP7. It takes the spatial transform's eight lanes at its north edge and drives the 128-bit egress to the eCPRI framer at its south edge. The ports and their behaviour are specified in the interface manual. This document gives what the chip needs around the block: the port budgets, the clock entry and its insertion delay, reset, the test modes, power, and the views with the corners that they cover.

This document describes release 1.3 (section Release 1.3), whose top is laid out again with ports, pins, outline and bumps unchanged from release 1.1. Each figure names its run in the run table. The top's layout that is handed off is that of run release-1.3-5. Figures of the top that name run release-1.3-3 are of its earlier layout, whose spine clock tree differs, and those that name runs release-1.1 or views-4 are of release 1.1's layout, since the present layout has not been through the runs that give them, such as ``make views``. The top is not signed off. On the present layout every item of the sign-off command passes except two that are faults of the command, with checks of the project's own standing in (the README lists both), and its clock figures over both levels have not been read (section Clock).

Ports
-----

Every pin is on M5, 0.024 um wide and 0.288 um deep at the die edge, on a pitch of 0.192 um. A port budget is the time used outside the block. It counts from the mean clock arrival at the block's own registers, not from the edge at ``clk``, and its minimum is the hold side. The drivers and loads are those under which the block is timed and repaired.

.. list-table:: ports in func (1.0 ns)
   :header-rows: 1
   :widths: 8 44 5 6 12 16

   * - interface
     - ports
     - dir
     - edge
     - outside, max / min
     - driver or load
   * - lanes
     - ``lane_data[511:0]``, ``lane_valid[7:0]``, ``lane_last[7:0]``, ``lane_control[7:0]``, ``lane_symbol_start[7:0]``
     - in
     - north
     - 400 / 0 ps
     - BUFx2_ASAP7_75t_R
   * - lanes
     - ``lane_ready[7:0]``
     - out
     - north
     - 400 / 0 ps
     - 3 fF
   * - egress
     - ``egress_data[127:0]``, ``egress_valid``, ``egress_slice[2:0]``, ``egress_first``, ``egress_last``, ``egress_keep[1:0]``
     - out
     - south
     - 500 / 0 ps
     - 10 fF
   * - egress
     - ``egress_ready``
     - in
     - south
     - 500 / 0 ps
     - BUFx2_ASAP7_75t_R
   * - clock
     - ``clk``
     - in
     - north
     - \-
     - BUFx4_ASAP7_75t_R
   * - reset
     - ``rst_n``
     - in
     - north
     - 500 / 0 ps
     - BUFx4_ASAP7_75t_R
   * - test
     - ``test_mode``, ``scan_en``
     - in
     - north
     - held at 0
     - BUFx4_ASAP7_75t_R
   * - test
     - ``scan_in[35:0]``
     - in
     - north
     - 500 / 0 ps
     - BUFx4_ASAP7_75t_R
   * - test
     - ``scan_out[35:0]``
     - out
     - south
     - 500 / 0 ps
     - 5 fF

In shift (10 ns) every input is driven by BUFx4_ASAP7_75t_R, every output carries 5 fF, and every port has 3,000 ps outside with a minimum of 0 ps. In the LEF view of run views-4 the lane pins lie between x = 56.4 and 177.0 um on the north edge and the chain inputs between 69.7 and 177.8 um, with ``rst_n``, ``test_mode``, ``scan_en`` and ``clk`` at the middle. The egress pins lie between x = 103.9 and 130.0 um on the south edge and the chain outputs between 131.2 and 137.9 um.

The 400 ps on the lanes assume that the transform abuts the north edge, and the 500 ps on the egress that the framer is two blocks away. Each lane enters a skid register in the north band, and the egress leaves a register in the south band.

Clock
-----

``clk`` enters at the middle of the north edge (x = 117.084 um). The H-tree runs on M7 down the spine to the die centre, splits twice on M7 to the four slice rows and ends on M6 in one tap per slice at the slice's clock pin. The spine's local trees hang from the same taps.

.. table:: clock at SS, extracted, from the clk pin, earlier layout (run release-1.3-3)

   ============================================ ================= ========
   figure                                       measured          budget
   ============================================ ================= ========
   insertion to the eight taps                  272.3 to 276.7 ps 320 ps
   spread between the taps                      4.5 ps            20 ps
   insertion to every flop and macro            408.5 to 517.0 ps 595 ps
   skew over every flop and macro, both levels  108.5 ps, missed  100 ps
   ============================================ ================= ========

On the earlier layout the skew missed its target because one leaf of the spine's tree beside slice 3 ran late, while the slices' registers lay between 434.0 and 455.5 ps. The present layout's tree delays each spine partition in finer stages and trims every leaf buffer, and its figures have not been read. The neighbouring blocks that share the clock have an insertion delay of 595 ps. On the earlier layout every sink was reached within 517.0 ps, so the chip's tree could bring ``clk`` up to 78 ps later than the neighbours' clock pins and still keep every sink within 595 ps. Without that delay the block's registers are clocked earlier than the neighbours' by the difference in insertion, and the chip's timing of the lanes and the egress must count it. The Liberty view carries the insertion to the spine's own registers as the minimum and maximum clock tree path of its clock pin, 397.9 and 480.2 ps at SS and 272.3 and 326.6 ps at FF for the rising edge (run views-4), written without a driving cell on ``clk``.

There is one clock and no asynchronous input. The sign-off SDCs set 30 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and nets, early and late.

Reset
-----

``rst_n`` is synchronous and active low, and its minimum length at ``bsc_top`` is 8 cycles. It is registered at the north edge and passed down one register stage per slice row, so it is timed as an ordinary input with the 500 ps budget. The lanes and the egress stop and resume at the edges given in the interface manual, section Resets. After a reset of the block the transform must restart every lane at one common symbol.

Modes and scan
--------------

.. table:: modes

   ====== ======= ============= =========== ==========================================
   mode   period  ``test_mode`` ``scan_en`` sign-off SDC
   ====== ======= ============= =========== ==========================================
   func   1.0 ns  0             0           both held at 0 by case analysis
   shift  10 ns   1             1           ``scan_en`` held at 1, ``test_mode`` free
   ====== ======= ============= =========== ==========================================

The shift SDC leaves ``test_mode`` free because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. Scan is full, and every flop is a scan flop. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. Chains 0 to 31 run through the slices (chains ``4s`` to ``4s+3`` through slice ``s``) and chains 32 to 35 through the spine. In func the spine holds the chain ports constant with ``scan_en``.

.. table:: scan chains

   ===================== ====== ============================ ===============
   chains                count  flops per chain              run
   ===================== ====== ============================ ===============
   ``4s`` to ``4s+3``    32     1,174, 1,174, 1,174, 1,172   release-1.1
   32 to 35              4      1,528, 1,528, 1,528, 1,527   release-1.1
   ===================== ====== ============================ ===============

The chains include the spare flops. The longest chain has 1,528 flops, so one load takes 15.28 us at 100 MHz. The scan flops' outputs are inverted, and the interface manual, section Test, gives the resulting polarity at ``scan_out``.

Spare cells
-----------

Both levels hold spare groups for changes made in metal only, after the base layers are fixed. Every group holds a NAND2x1, a NOR2x1, two INVx1, a BUFx2, an AO22x1, an XOR2x1, an SDFHx1 scan flop and a TIELOx1, all RVT, placed side by side. Every point of each level's standard-cell area lies within 20 um of a group's centre, so a fix finds a group near the logic that it changes.

.. table:: spare groups (run release-1.1)

   ===================== ======= ====== ======== ==================================
   level                 groups  cells  area     where
   ===================== ======= ====== ======== ==================================
   bsc_slice, each copy  20      180    21.0 um2 the west strip, the channels and the middle band
   spine                 55      495    57.7 um2 one column down the spine, a row along each band
   ===================== ======= ====== ======== ==================================

The cells of group ``N`` are named ``spare_N_tie``, ``spare_N_nand2``, ``spare_N_nor2``, ``spare_N_inv0``, ``spare_N_inv1``, ``spare_N_buf``, ``spare_N_ao22``, ``spare_N_xor2`` and ``spare_N_flop``. Every gate input is on the group's tie net ``spare_N_low``, the gate outputs are open, and the gates and the tie cell are dont_touch in the databases. The flop's D is on the tie net, its SE on ``scan_en`` and its clock on a leaf of the tree, and it is stitched into a scan chain, so its QN net ``spare_N_flop_qn`` drives the next flop's SI. ``make spares`` lists the groups of both levels with their cells and centres in build/checks/spares/.

A metal-only change takes the inputs that it needs off the tie net and onto the design's nets, and gives the gate's output its loads. It uses a flop by moving D to the new logic and adding loads to the QN net, which keeps driving the next SI, so the chain and the clock tree stay as they are. The change clears dont_touch on the cells that it uses, routes only the nets that it changed and leaves every cell where it is. A change inside the slice applies to all eight copies, since they share one layout.

Release 1.3
-----------

Release 1.3 is a new layout of the top from RTL that carries release 1.2's TIMING range test and two mends of the spine; the slice is release 1.1's. Release 1.2 made the range test in metal on release 1.1's top. The range test ignores a TIMING packet on lane 0 whose subframe is 10 or more, whose slot is 2 or more or whose symbol is 14 or more (interface manual, Control packets). The first mend clears the lane pipe's single-PRB flag with each symbol-start word: in releases 1.1 and 1.2 a symbol that ended after exactly 17 groups on lane 0 or 34 on lane 1 gave the next symbol's first group a single-PRB section and then held that lane's ``lane_ready`` low until a reset. The second drives each spine chain's ``scan_out`` through an AND with ``scan_en``, so all 36 chain outputs are constant in func; in releases 1.1 and 1.2 ``scan_out[35:32]`` followed the last register of each spine chain in func.

Ports, pins, the outline, the bump array and the shape of the clock tree are release 1.1's. The placement, the spine's cells and every wire of the top differ, so every figure of the top below comes from release 1.3's run unless it names another. No spare cell is used: all 55 spine groups and the slice's 20 groups are free.

Power
-----

The grid carries VDD and VSS on M8 straps of 1.6 um and M9 straps of 2.0 um, each every 20 um. M7 and M6 straps run below them, and the M6 straps meet every slice's M5 supply straps in vias. The supply is assumed to come from a bump array on M9. Each rail has bumps on a 40 um grid, the VDD and VSS grids are 10 um apart in x and 20 um in y, and each pad is 16 um across, so every bump stands on an M9 strap of its own rail. The die holds 108 VDD and 102 VSS bumps, and the floorplan stage writes their positions to build/bsc_top/bumps.toml. The LEF view gives the M9 straps as the supply pins.

The static drop limit of 3% of the supply is shared between the levels, 0.5% inside a slice and 2.5% in the top, because a slice cell sees both drops in series.

.. table:: power with the workload's activity at TT, and static drop

   ======================== ========== ============= ===============
   level                    power      static drop   run
   ======================== ========== ============= ===============
   bsc_slice, each copy     46.4 mW    0.39%         release-1.1
   bsc_top, whole die       393.9 mW   1.56%, 1.35%  release-1.3-3
   spine cells alone        20.2 mW    \-            closure-5
   ======================== ========== ============= ===============

The sign-off command feeds each slice's current into the top's grid at a single node and reads 8.07% on VDD and 8.31% on VSS (runs release-1.1, release-1.3-3 and release-1.3-5). The top's figures in the table are the project's own analysis (checks/top_ir.py), which spreads each slice's current over the points where the top's vias land on its M5 straps, for VDD and VSS. With the slice's own drop the worst slice strap sees 1.52% and 1.65% (run release-1.3-3).

Views and corners
-----------------

``make views`` builds every view from the routed databases. The views land beside each level's database in build/bsc_slice and build/bsc_top, and ``VIEWS_OUT=folder`` puts the top's LEF, Liberty, SDC and SPEF and the slice's SPEF in another folder.

.. table:: hand-off views

   ======== ===== =========== =========== ================================================
   view     level corner      make target file
   ======== ===== =========== =========== ================================================
   GDS      slice \-          gds         build/bsc_slice/6_final.gds
   GDS      top   \-          top-gds     build/bsc_top/6_final.gds, with the slices' GDS
   netlist  slice \-          final       build/bsc_slice/6_final.v
   netlist  top   \-          top-final   build/bsc_top/6_final.v
   LEF      slice \-          slice-views build/bsc_slice/bsc_slice.lef
   LEF      top   \-          top-views   build/bsc_top/bsc_top.lef
   Liberty  slice SS, TT, FF  slice-views build/bsc_slice/bsc_slice_SS.lib, _TT.lib, _FF.lib
   Liberty  top   SS, TT, FF  top-views   build/bsc_top/bsc_top_SS.lib, _TT.lib, _FF.lib
   SPEF     slice SS, TT, FF  views       build/bsc_slice/bsc_slice_SS.spef, _TT, _FF
   SPEF     top   SS, TT, FF  top-views   build/bsc_top/bsc_top_SS.spef, _TT, _FF
   SDC      top   func, shift top-views   build/bsc_top/bsc_top_func.sdc, _shift.sdc
   SDC      slice func, shift \-          constraints/bsc_slice_func.sdc, _shift.sdc
   ======== ===== =========== =========== ================================================

.. table:: corners

   ====== ======== ============ ==========================================
   corner supply   temperature  used for
   ====== ======== ============ ==========================================
   SS     0.63 V   100 C        setup, insertion delay, power and drop
   TT     0.70 V   25 C         clock pin slew
   FF     0.77 V   0 C          hold
   ====== ======== ============ ==========================================

Each Liberty view is written in a session that holds only its own corner, with the slices' Liberty of that corner, the extracted parasitics and a clock without a driving cell, because a driving cell on ``clk`` would be counted into every arc. No case analysis is set, so the view holds the arcs of both modes. The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. The top's SDCs are its sign-off SDCs as read on the final database, with the register that the port budgets count from written out by name, so they need no procedure of the sign-off command. Read on the final database with the extraction, the slices' budget view at SS and their FF view, the written func SDC gives the same worst setup and hold slack as the committed one (-24.4 and +9.4 ps, run views-4). That setup figure is no sign-off figure: it is lane 7's ``in_ready`` path timed against the budget view, which gives the slice's output the whole of its budget. The slice's SDCs are the committed ones, which find that register with the sign-off command's port-budget procedure.

The netlists hold the fill and tap cells, which have no Liberty view, so a timing tool links them as empty cells. The top's LEF view blocks every layer from M1 to M9 over the whole block, so no chip wiring crosses it. The slice's LEF view blocks M1 to M5.

.. table:: Liberty arcs against flat timing of the same path, without derate or a driving cell on clk (run views-4)

   ============================================================= ====== ========= ========= ==========
   arc                                                           corner Liberty   flat      difference
   ============================================================= ====== ========= ========= ==========
   top ``clk`` through u_slice_3 ``section_data[0]`` to its load SS     550.1 ps  552.0 ps  -1.9 ps
   top ``clk`` through u_slice_3 ``section_data[0]`` to its load FF     368.9 ps  370.1 ps  -1.2 ps
   top ``clk`` to ``egress_data[0]`` at 10 fF, latest, rising    SS     622.2 ps  622.6 ps  -0.4 ps
   top ``clk`` to ``egress_data[0]`` at 10 fF, latest, rising    FF     394.5 ps  394.9 ps  -0.4 ps
   top ``clk`` to ``egress_data[0]`` at 10 fF, earliest, rising  SS     622.2 ps  600.4 ps  +21.8 ps
   top ``clk`` to ``egress_data[0]`` at 10 fF, earliest, rising  FF     394.5 ps  382.5 ps  +12.0 ps
   top ``lane_data[0]`` setup to ``clk``, rising                 SS     -233.7 ps -233.7 ps 0.0 ps
   top ``lane_data[0]`` hold to ``clk``, rising                  FF     230.4 ps  230.4 ps  0.0 ps
   ============================================================= ====== ========= ========= ==========

The first two rows time the top's netlist and extraction with the slice's Liberty view against both netlists and both extractions, from ``clk`` at the top's pin to the spine gate that ``section_data[0]`` of u_slice_3 drives. The other rows time the top's Liberty view in a wrapper against the flat design, with the clock and the lane input at 0 ps slew. The setup and hold arcs and the latest clock-to-output agree within 2 ps. The view holds a single clock-to-output table for each output, and that table is the latest path's, so the earliest ``egress_data[0]`` leaves 12.0 ps sooner at FF than the view gives (21.8 ps at SS). A chip-level hold check on the egress must take that much off the view's clock-to-output, or time the block's netlist with its SPEF instead.

Estimates
---------

The fakerams have a typical Liberty view only. It is used at every corner with a 10% derate, early and late, so every timing figure through a macro is an estimate. Their power is taken as the requirements state it, 1.5 mW per 256x64 and 2.5 mW per 256x128 macro, which is 14 mW per slice and 112 mW for the 64 macros. The power and drop figures above rest on those values. The bump array is an assumption of this block that the chip's package must confirm.
