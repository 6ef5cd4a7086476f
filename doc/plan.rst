Mazzano-BSC design plan
=======================

Mazzano-BSC is the uplink beamspace compression engine of a 64T64R radio unit. It takes beamformed samples from the spatial transform on eight lanes, selects the K strongest of 64 beams for each two-PRB group, compresses those beams to O-RAN block floating point and passes the sections to the eCPRI framer. It is built in ASAP7 at 1.0 GHz in two levels. The slice ``bsc_slice`` is hardened once and placed eight times. The top ``bsc_top`` holds the spine logic, the eight slice instances, the clock H-tree and the power grid.

The ports, formats and rules seen from outside are given in the interface manual (doc/interface.rst). This document derives the sizes, rates and budgets, and gives the pipeline, the floorplan and the clocking.

Data and rates
--------------

Each resource element (RE) carries 64 beams of 16-bit I and Q, which is 2,048 bits or 32 lane words of 64 bits. A group of two PRBs is 24 REs, 768 words, and takes 768 cycles at one word a cycle. A 100 MHz carrier at 30 kHz spacing has 273 PRBs, so it gives 136 full groups and one single-PRB group of 384 words. Two carriers give 274 groups a symbol.

Group ``g`` travels on lane ``g mod 8``. Lanes 0 and 1 carry 35 groups a symbol and lanes 2 to 7 carry 34, which sets the history depth at 35 group indices. A symbol lasts 1 ms / 28 = 35.71 us, 35,714 cycles. Lanes 0 and 1 are busy for 35 x 768 = 26,880 cycles (75.3%) and the others for 26,112 (73.1%), 73.7% averaged over the lanes.

.. table:: section sizes and egress load

   ======================================== ======== ======== ========
   quantity                                 K = 12   K = 16   K = 24
   ======================================== ======== ======== ========
   sample reads per full group (24 K)       288      384      576
   section words of 64 bits (2 + 7 K)       86       114      170
   egress at full load, 274 sections        42 Gb/s  56 Gb/s  84 Gb/s
   drain at an eighth of the egress         344      456      680
   ======================================== ======== ======== ========

The drain row is the number of cycles a section takes when all eight slices send at once and each gets 16 of the egress's 128 bits a cycle. It stays inside the 768 cycles that the double-buffered sample store allows for every K from 12 to 24.

The energy of a beam over a group is at most 24 x 2 x 32,768\ :sup:`2` = 3 x 2\ :sup:`34`, which fits in 36 bits. The default metric shift of 20 maps the largest energy to 49,152, inside the 16-bit metric.

Memories
--------

.. table:: macros per slice

   ================= ======= ========= ==============================================================
   macro             count   size um   contents
   ================= ======= ========= ==============================================================
   fakeram_256x64    6       16.72x42  two banks of three; word ``n`` of a group in macro ``n/256``, address ``n mod 256``
   fakeram_256x128   2       16.72x84  history, beams 0 to 31 and 32 to 63; four words of eight 16-bit values per group index
   ================= ======= ========= ==============================================================

A bank holds 768 words, one full group. The history needs 35 x 4 = 140 of the 256 words of each macro. Every macro is single-port. A bank is written by one group while the other bank is read for the previous group, and a bank is never written and read in the same group, so the only conflict is a slow drain, which the acceptance rule of the interface manual resolves. The fakeram Liberty views are typical only, so every figure that depends on SRAM timing is an estimate, and sign-off derates the macros by 10%.

Slice
-----

.. table:: slice units in data-flow order

   ======================= ===========================================================================
   unit                    function
   ======================= ===========================================================================
   bsc_slice_ingress       input register, word, RE and group counters, symbol settings and their per-group copy, sample store writes
   bsc_sample_store        six bsc_sram_256x64 in two banks
   bsc_energy              I squared plus Q squared for two beams a cycle, 64-entry accumulator file behind clock gates
   bsc_history             two bsc_sram_256x128, valid bits, metric, key and history update
   bsc_topk                sorted list of K entries taking two candidates a cycle, beam mask
   bsc_readout             walks the mask in ascending beam order and reads RE 0 to 23 of each chosen beam
   bsc_bfp                 exponent and mantissas of each PRB of each chosen beam, byte packing
   bsc_section_tx          header words, payload words, output register
   ======================= ===========================================================================

The energies of beams ``2w`` and ``2w+1`` are final when word ``w`` of the last RE arrives, so the list takes two candidates a cycle during the last RE. The insertion compares both candidates with every entry and with each other and shifts the list by 0, 1 or 2 places in one cycle. It is the design's only single-cycle loop, and the list width sets how K scales the slice. The beam mask is updated in the following cycle from registered records of the beams that entered and left the list, so the loop holds only compare, select and register.

The squares are formed from the byte halves of each 16-bit value (``a*a``, ``2*a*b`` and ``b*b``), in one stage, and summed to ``I*I + Q*Q`` in the next. The accumulator file is eight rings of four 72-bit entries, ring ``r`` holding the beam pairs with ``w mod 8 = r``. Each ring has its own clock gate and shifts once for each word of its pairs, so its head is always the entry that the next word adds to, and the file needs no read multiplexer. This clocks 288 flops for each accepted word, against 72 for a file of individually gated entries, and saves about 2,200 cells of read multiplexer.

The history is read two cycles ahead of the candidate pairs. A history word holds eight beams, so a macro is read once for every four pairs, and the write of the updated word waits at most one cycle for a read. The readout throttles itself with credits from a 16-entry buffer in ``bsc_bfp``, which holds the samples of a PRB until its exponent is known.

.. table:: latency from the accepted last word to the accepted header

   ============================================ =======
   step                                         cycles
   ============================================ =======
   input register, squares, sum                 3
   accumulation, metric, history add            3
   list insertion, mask                         2
   header word and output register              1
   total, slice bench workload                  9
   ============================================ =======

The bound is 16 cycles. A group's last word is held until the previous section has left, so the bound counts from the accepted word, and a single-PRB group that follows a full group still takes 383 cycles in the slice bench.

Spine
-----

.. table:: spine units

   ======================= ===========================================================================
   unit                    function
   ======================= ===========================================================================
   bsc_lane_pipe           one per lane: skid register at the north edge, one register per slice row on the way down, group count and ``in_short``, drop after reset, wait for the symbol entry
   bsc_control_decode      TIMING and CONFIG packets from lane 0
   bsc_symbol_table        four entries of symbol settings, one per symbol in flight
   bsc_egress_merge        one return pipeline per slice, 64-to-128 packing, round robin per beat, egress register
   bsc_reset_pipe          ``rst_n`` registered at the north edge and passed down one stage per slice row
   ======================= ===========================================================================

Every slice port is registered inside the slice and on the spine side, so one set of slice port budgets holds in all eight placements.

A lane word passes 2 + ``i``/2 registers on its way to slice ``i``: the north skid register, one register for each slice row crossed, and the port register beside the slice. Every second row register counted from the north is a skid pair with its own registered ready, and so is the third, which makes pairs of the second row register of lanes 4 to 7 and the third of lanes 6 and 7. The single row registers move on the ready of the pair or port register below them, so no ready runs further in one cycle than from the second slice row to the north band. With one ready shared by every row, lane 6's ran from beside slice 6 to the north band, about 570 um, and missed setup by 21.4 ps after the top's ECO (run closure-5). With a single third row register, lane 7's port ready moved the registers of rows 1 and 2 from beside slice 7 and met setup by only 14.9 ps (run closure-9). A pair on every row would need 824 more flops and take the spine past its four chains of 1,600. The symbol settings do not travel with the words. A settings register beside each slice is loaded as the symbol-start word enters the port register, from the table entry that the lane takes.

On the way back each slice's port register takes a word only when it is empty, so a slice drains at half rate, twice its fair share of the egress. The return registers of one slice move on one advance from the south band, where each slice's words are paired into beats and the round robin picks one beat a cycle. The advances and the egress register's accept take the reset from a register of their own (``return_enable``), loaded with the south band's reset stage and rising one cycle after it. Taken from the south stage itself, whose fanout is the whole south band, the reset left the advance of slice 0 with 17.7 ps of setup, against at least 112 ps from every other register that starts it (run closure-9). A completed beat reaches ``egress_valid`` 5 cycles after the slice hands over its second word from row 0, and 4, 3 and 2 cycles from rows 1 to 3.

``rst_n`` is registered at the north edge (edge 1), passed down one stage per row (edges 2 to 5) and to the south band (edge 6). The spine logic of row ``r`` and its two slices take row ``r``'s stage, so every register sees the whole 8-cycle minimum reset.

.. table:: spine flops and cells by unit (synthesis of the RTL of the first placement, slice as a black box)

   ============================= ======= ========
   unit                          flops   cells
   ============================= ======= ========
   bsc_lane_pipe, eight          3,274   12,485
   bsc_egress_merge              2,145   8,658
   bsc_symbol_table              196     2,284
   bsc_control_decode            35      263
   bsc_reset_pipe                7       15
   total with top glue           5,657   23,775
   ============================= ======= ========

The spine is 23,775 cells against the 16,000 that the plan estimated, mostly because ASAP7 has no flop with an enable, so every held register costs a multiplexer per bit. With the skid pairs on the lanes' way down it has 24,891 cells and 6,056 flops (run closure-10), which fit in four chains of at most 1,600.

Clocking
--------

One clock ``clk`` at 1.0 GHz enters at the middle of the north edge. A generated H-tree runs on M7 down the spine to the die centre, splits twice on M7 to the four slice rows and ends on M6 in one tap per slice, at the slice's clock pin on the spine edge at mid-height. Each tap point has two leaf buffers, one for the slice pin and one for the local tree of the spine logic beside that slice.

.. table:: clock budgets at SS, extracted

   ============================================================ ============
   budget                                                       value
   ============================================================ ============
   insertion, clock pin to tap                                  320 ps
   insertion, slice clock pin to its flops and macros           240 ps
   insertion, any flop or macro of both levels                  595 ps
   spread between the eight taps                                20 ps
   skew inside the slice                                        50 ps
   skew over every flop and macro of both levels                100 ps
   ============================================================ ============

The generator is flow/htree.py. It reads the die, the ``clk`` pin and the eight slice clock pins from the placed database and writes the tree as plain OpenROAD commands: a root below the pin, two repeaters down the trunk to a centre buffer, a split up and down through one repeater each to two branch nodes, a second split to one buffer at the height of each row's clock pins, and two leaves at each tap, 28 buffers in all. No wire between buffers is longer than 120 um, and the trunk is routed on M6 and M7 only. Global routing does not hold these nets to M6 and M7 in every case, and in run lane-ready-1 it put 85 um of the row 0 branch on M5, which made the row 0 taps about 15 ps later than the others. The top's global-route stage therefore replaces the guides of every net under the tree's rule with its own: a via stack at each pin, M7 along the driver's column and M6 along each load's row. The trunk runs 2.7 um west of the branches, so that no column of global-route cells holds more than two of these nets with their double spacing. The spine's registers hang on the leaf of the nearest tap and get their local trees from the tree builder. The builder's clusters of the south band reached into the row above, and one BUFx8 leaf drove 14 registers over 128 um with 99 ps of clock slew at TT (run top-exp-1), so every register more than 30 um from its leaf buffer is moved to a copy of that buffer on the same input net, placed among at most 15 such registers. Delay buffers between each spine leaf and its local tree bring the spine's registers toward the middle of the slice's clock latency, so that boundary paths have hold and setup margin in both directions, and stop 20 ps short of the 595 ps limit. Whole BUFx2 stages go in while a whole stage is still short of the partition's target, then faster BUFx2 SL stages until it is within half of one, and each stage is timed on a new parasitic estimate. With placement parasitics at SS the taps arrive at 291 ps within 0.3 ps (run top-cts-1). The lane port registers, the 68 registers of each lane that drive the slice's lane inputs, get a tree of their own under the same spine leaf: a root and one BUFx8 leaf for every 15 of them, delayed with BUFx2 stages to 10 ps past the slice registers' late clock arrival (the view's longest clock tree path). A later clock gives the slice's ``in_ready`` more time to reach the 67 load enables of these registers and the lane inputs less. At 15 ps the lane inputs missed their budget by 3.4 ps in flat timing while ``in_ready`` kept 17.0 ps, and these registers were the latest in the design, with a skew of 97.3 ps (run lane-ready-1). A stage is about 25 ps, so the stage stops at the last one that brings the registers within half a stage of the target, and the root buffer's size and threshold voltage are then chosen to come closest (within 6.0 ps in run top-budget-3). Last, every leaf of the spine and port trees takes, from nine buffers between BUFx3 R and BUFx16f SL, the one that brings the mean clock arrival of its registers nearest its target, without passing 50 ps of clock slew or the slew of the leaf that it replaces. The leaves of one partition otherwise differ by their branch wire and load, and in run release-1.3-3 one leaf at the end of a 150 um branch came 30 ps after the rest of its partition. In run release-1.3-4 the stages and the leaves took the spine's registers from 449.3 to 516.9 ps to 459.9 to 500.8 ps, late at SS on the placement estimate.

The slice builds its own tree in flow/bsc_slice/clock.tcl rather than with the tree builder, which had put its branch points into the bank rows, where the legalizer moved them to the west strip and left branches of different depth. Every clock gate is copied once for each group of at most 12 of its registers, split by location into groups of equal size, and the registers on the free clock get one BUFx8 leaf buffer for each group of at most 15. Each fakeram gets a BUFx16f at the band end of its pin channel. Above these leaf drivers the script builds four levels of BUFx12, each splitting its group in four by location, and a BUFx16f root at the clock pin drives the trunk to the top node. Every flop and macro sits below the root, the four tree levels and its leaf driver. The leaf drivers carry different loads (12 flops, 15 flops or one macro pin), so equal depth does not by itself give equal delay. The stage therefore measures the arrival at every sink after the tree, feeds a fakeram that arrives more than 15 ps after the registers' mean one level higher, and warns when insertion or skew is over its budget. With the north macros mirrored no fakeram needs it. Extracted at SS, the slice's tree reaches its flops and macros 175 ps after the slice's clock pin with 18 ps of skew (run slice-signoff-5). Over both levels, extracted at SS, the taps arrive at 276.0 to 282.4 ps, a spread of 6.4 ps, the latest flop or macro at 486.7 ps, and the skew is 72.0 ps (run closure-5).

A boundary path launches in a slice and captures in the spine beside it, or the reverse. Both clocks share the H-tree down to the tap, so only the slice's tree and the spine's local tree are uncommon. At 5% OCV on about 240 ps each this is about 24 ps, and with the 8 ps hold uncertainty a boundary path needs about 32 ps of hold margin.

Resets and modes
----------------

There is one clock domain and one synchronous reset. Every flop is a scan flop without an asynchronous pin, and only control state is reset. The minimum reset lengths and the behaviour of the ports in reset are given in the interface manual.

The modes are ``func`` (1.0 ns) and ``shift`` (10 ns, the 100 MHz scan shift). The func sign-off SDC holds ``test_mode`` and ``scan_en`` at 0. The shift sign-off SDC holds ``scan_en`` at 1 and leaves ``test_mode`` free, because OpenSTA passes no edge through an ICG whose test enable is held at 1, and the flops behind clock gates would then have no clock in the shift run. The flow SDC leaves both free so that the shift paths get hold repair during the build.

Test
----

The slice has four scan chains and the spine four, 36 in all, each of at most 1,600 flops, so a slice holds at most 6,400 flops. Chains are stitched by placement, and the slice chains end at slice pins.

Spare cells
-----------

Both levels carry spare groups for metal-only changes after the base layers are taped out. flow/spares.tcl places them after global placement and before legalization, scan stitching and the clock tree, with each level's pitch in flow/NAME/spares.tcl. It samples the standard-cell area on a 1 um grid (the rows less macros, their halos and placement blockages) and lays a regular pattern of points over the die, centred on it. A point within a quarter pitch of the cell area takes a group at the nearest sample, and the points on macros are dropped. Where a sample is then still more than 17 um from a group, such as at the end of a channel between macros, a group goes to the sample near it that brings most of the rest within reach. The 3 um below the 20 um target leave room for legalization. The slice uses a 24 um pitch both ways. The spine column is 28 um wide between the slices' halos and holds one column of points down its middle, which covers it when they stand at most 19.3 um apart. Its pitch along the column is the largest below that which also puts a row of points on the middle of each band (18.33 um), and the bands take a point every 28 um.

.. table:: spare group

   =========== ===================================================================
   cell        use in a change
   =========== ===================================================================
   NAND2x1     a missing term, and with the inverters any two-input function
   NOR2x1      the same with the other polarity, such as an enable held off by either of two conditions
   INVx1 (2)   a polarity fix, or a delay pair on a hold fix
   BUFx2       a repeater on a net that the change lengthens
   AO22x1      a two-input multiplexer or an and-or of two terms, the usual shape of a changed load enable or next state
   XOR2x1      a comparison, a parity bit or a conditional inversion
   SDFHx1      a missing pipeline stage or state bit, the same scan flop as the design's own
   TIELOx1     holds every input of the group low
   =========== ===================================================================

The cells take the threshold flavour that the level uses most at the stage, which is RVT at both levels. Every input is tied low through the group's tie cell, and the gates and the tie cell are dont_touch. The stage connects the supplies before it sets dont_touch, because global_connect passes over dont_touch cells.

The spare flop is not dont_touch, since the tree builder stops on a dont_touch flop. Its clock pin is on the clock from the start, so it hangs on a leaf like the design's flops, the clock figures include it, and a change that uses it adds no sink to the tree. In the slice it is one of the tree's sinks. At the top the tree builder is given the design's registers only, and each spare flop then goes to the nearest leaf, with a copy of that leaf beside it when the leaf is more than 30 um away, as for the design's registers. The spare flops at the ends of the bands lie up to 110 um from any register, and as sinks of the builder they widened the south band's trees to the die's corners, which made the egress registers 50 ps later and the spine's skew 110.7 ps at the tree stage against 68.4 ps in closure-10 (run spares-1). Its D input is tied low, its SE input is on ``scan_en``, and it is stitched into the chains with the design's flops. A stitched spare is shifted by every scan load like any other flop, and a change that uses it only moves D and adds loads to QN, so no chain is broken and remade in metal and no shift path changes its timing. The cost is one more flop a group on the chains, which stay within 1,600. Until it is used, a spare flop's QN drives only the next flop's SI.

Floorplan
---------

The die is a tall rectangle with the spine column at its centre. Row ``r`` (0 at the north) holds ``u_slice_2r`` on the left and ``u_slice_2r+1`` on the right. Right slices are placed R0 with their pins on their west edge, and left slices are the MY image of the same layout. A band at the north edge holds the lane input registers, the control decode and the symbol table, and a band at the south edge holds the egress register.

The placer keeps three kinds of spine register to regions. The registers behind the north ports stay in the north band and those behind the south ports in the south band, both only as wide as their pins. The spine registers on each slice's ports stay in a strip 12 um wide beside the slice's pins, from 8 um below the lowest pin to 8 um above the highest. Registers whose every path ends at a port strip's registers join that strip, which brings each lane's 67-bit port skid register beside its port register. Each region also takes the gates that feed only its registers, such as their input multiplexers and load enables, since a gate left free is pulled toward its farthest input. In run top-exp-1 the enable of lane 6's 67-bit north register sat 270 um down the spine, halfway to the slice row whose ready drives it, and the path missed setup by 12 ps. Without the port strips a lane's settings register sat a row away from its slice (run flat-2), and with the skid register outside them lane 7's sat two rows north of its slice, so that the port register's select went up to it and back through about 300 ps of wire (run release-1.3-2). The regions steer global placement only and are removed before legalization.

Inside a right slice the two history macros are stacked in a column along the east edge, each with a pin channel of about 7 um on its west side. Bank 0 is a row of three macros along the north edge and bank 1 a row of three along the south edge, west of the history column, each with a 7 um pin channel on its west side. Every channel opens into the middle band, so no core area is closed in by macros. Every fakeram pin is on M4 on the macro's west edge, with the clock pin at its top end. The macros of the north half (bank 0 and the upper history macro) are therefore mirrored about the horizontal axis (MX) and the south ones are R0, so that every clock pin lies at the band end of its channel. Each macro is placed so that its M4 pins lie on the M4 tracks in either orientation, which the floorplan check holds.

Utilization is the standard-cell area at the start of placement, taps and scan flops included, over the core area less the macros, their halos and the pin channels. The slice starts at 53%, and its outline is fixed at RTL freeze. Its width is a multiple of 0.432 um and its height of 2.16 um, so that mirrored copies stay on the routing tracks.

Slices route on M1 to M5 and have their supply pins on M5 straps. The top routes on M1 to M7 and uses M6 and M7 over the slices. M8 and M9 carry power.

Constraints
-----------

The constraints are in constraints/, one set for each level and mode, in ps and fF. The sign-off SDC of ``func`` holds ``test_mode`` and ``scan_en`` at 0. The sign-off SDC of ``shift`` holds ``scan_en`` at 1 and leaves ``test_mode`` free, as given under Resets and modes. The flow SDC of each level leaves both free. Every level sets 30 ps of setup and 8 ps of hold uncertainty and a 5% derate, early and late, on cells and nets, and the fakerams get 10% because their Liberty is typical only.

The top's port budgets are the locked ones: 400 ps outside the block on the lanes, 500 ps on the egress and on every other port in ``func``, 3,000 ps on every port in ``shift``.

The slice's functional ports all meet a register beside the slice's spine edge, so one set of budgets serves the eight placements. The outside of an input is the spine register's clock-to-output, a few micrometres of wire and a buffer (together about 95 ps at SS, estimated from the cell tables before any layout of the top), and the uncommon part of the two clock trees (24 ps at 5% OCV on about 240 ps each). Rounded up, the slice gives 150 ps outside and keeps 850 ps. Port delays count from the mean clock arrival at the slice's registers, not from the edge at its clock pin: after the tree the SDC gives them that arrival as a reference, so the slice's own tree latency is not counted as outside time. Outputs get the same 150 ps. For hold, the minimum delay outside is -24 ps, so the slice's own paths carry the 24 ps of uncommon-tree OCV. With the 8 ps of hold uncertainty that gives the 32 ps of boundary hold margin that the clock plan asks for, whatever the spine side adds.

.. table:: slice port budgets in ``func`` and ``shift``, input or output delay from the mean clock arrival at the slice's registers

   ==================================================================================== === ============================================ ====== ======
   ports                                                                                dir spine side                                   max ps min ps
   ==================================================================================== === ============================================ ====== ======
   ``in_data``, ``in_valid``, ``in_last``, ``in_short``, ``in_symbol_start``, ``cfg_*`` in  port and settings registers of the lane pipe 150    -24
   ``in_ready``                                                                         out load enable of the lane pipe's port register 150    -24
   ``section_data``, ``section_valid``, ``section_last``                                out return port register of the egress merge     150    -24
   ``section_ready``                                                                    in  ready register of the egress merge           150    -24
   ``rst_n``                                                                            in  reset pipeline stage of the slice's row      150    -24
   ``test_mode``, ``scan_en``                                                           in  top ports                                    150    -24
   ``scan_in``                                                                          in  top port, AND with ``scan_en``               150    -24
   ``scan_out``                                                                         out AND with ``scan_en``, top port               150    -24
   ``test_mode``, ``scan_en``, ``scan_in`` in ``shift``                                 in  top ports, as above                          4,000  -24
   ``scan_out`` in ``shift``                                                            out top port, as above                           4,000  -24
   ==================================================================================== === ============================================ ====== ======

The budgets assume one register beside the slice on the spine side of every functional port, which the port regions of the floorplan provide for ``in_*``, ``cfg_*`` and ``section_*``. Two ports break that assumption: ``in_ready`` loads the 67-bit load enable of the lane's port register, and ``rst_n`` comes from the row's reset stage, which drives the whole row. Timed on the slice's real view, whose slack on these paths is about 300 ps, the top's repair left them long, and run closure-3 took 330.0 ps outside the slice on ``in_ready``. The top's flow therefore repairs against a budget view of the slice (see Closure), and the registers that drive each lane's slice inputs get their own clock leaves, 10 ps after the slice registers' late clock arrival, so that the lane inputs and ``in_ready`` share the cycle evenly (see Clocking). Every register that launches a functional slice input is an SLVT scan flop, set at the top's floorplan. The LVT flop's output took 82 ps of the 132 ps into ``section_ready`` at slice 4 and missed its budget by 1.8 ps, and the SLVT flop of the same footprint is 19 ps faster there (runs closure-8 and sready-probe-1).

The test ports have no register on the spine side. In ``func`` they are constant. In ``shift`` the top's 3,000 ps outside its own ports reach the slice pins, and the flat run of closure-3 took 3,602 ps from the mean clock arrival of slice 0 to the top port ``scan_out`` through ``u_slice_0/scan_out[1]``, against the 150 ps that the slice then had. The slice's ``shift`` SDC therefore gives the test ports 4,000 ps, the top's 3,000 ps and up to 1,000 ps for the buffered wire along the spine. The slice keeps 6 ns of its 10 ns shift cycle for them.

The budgets hold in every placement. In run closure-5 the time used outside each copy's pins was, in ps from the copy's mean register clock arrival:

.. list-table:: slice port budgets against flat timing in ``func`` at SS, ps (run closure-5)
   :header-rows: 1

   * - group
     - dir
     - budget
     - used over the eight copies
     - worst pin
     - margin
   * - ``in_*``, ``cfg_*``
     - in
     - 150
     - 137.1 to 148.8
     - u_slice_1, ``in_data[4]``
     - 1.2
   * - ``in_ready``
     - out
     - 150
     - 107.1 to 125.6
     - u_slice_2
     - 24.4
   * - ``section_*``
     - out
     - 150
     - 64.0 to 106.8
     - u_slice_7, ``section_valid``
     - 43.2
   * - ``section_ready``
     - in
     - 150
     - 107.8 to 147.5
     - u_slice_5
     - 2.5
   * - ``rst_n``
     - in
     - 150
     - 123.0 to 134.2
     - u_slice_4
     - 15.8

At FF the least time outside is 30.1 ps on ``in_*`` (u_slice_0), 34.0 ps on ``in_ready`` (u_slice_6), -7.5 ps on ``section_*`` (u_slice_5), 34.5 ps on ``section_ready`` and 42.3 ps on ``rst_n``, against the -24 ps minimum, so the smallest hold margin is 16.5 ps. In ``shift`` the test ports take at most 3,658.7 ps (u_slice_7, ``scan_in[0]``) against 4,000 ps. The full table for each copy is written by ``make flat-timing`` to build/checks/flat/.

The flat timing check (checks/slice_budgets.tcl, part of ``make flat-timing``) holds every copy's pins to these budgets as the slice's sign-off read them, the maximum at SS and the minimum at FF in both modes. A slice pin has no timing node of its own in the linked netlist, so an input is timed at the slice cells that it drives and an output at the slice cell that drives it. Each copy's reference is the mean clock arrival at its registers, without the macros. OpenSTA times the reference register that the SDC names late for an input's maximum and an output's minimum and early for the other two, and the check averages the late or early arrivals in the same way, so the derate on the shared H-tree cancels. An output's delay is the path from the slice cell to the capturing register with that register's setup or hold time, plus the reference less the register's clock arrival, without the path's reconvergence credit. The slice's own run adds its driving cell's load-dependent delay and the wire to its first cells after the input budget, so an input's figure errs by a few picoseconds, pessimistic at SS and optimistic at FF.

The flow SDC of the top times paths from ``test_mode``, ``scan_en`` and ``scan_in`` and to ``scan_out`` over ten cycles. Those ports are static within a mode, and the spine gates the chain ports with ``scan_en``, so in ``func`` they are constant and in ``shift`` the clock is 10 ns. The sign-off SDCs carry no such exception. They hold the ports by case analysis in ``func`` and time them at 10 ns in ``shift``, so sign-off checks every path that the flow relaxes. The slice's flow SDC does the same for ``test_mode`` and ``scan_en``.

Floorplan figures
-----------------

The slice's height is set by the history column: two macros of 84 um, a gap of 2.064 um between them so that rows and rails can run under the column's M5 straps, and one row of margin at each edge, 170.64 um in all (79 rows of 2.16 um). The blocked part of the core (macros, pin channels, halos and the gap) is 10,151 um2 at every width, since the width changes only the west strip. The width is therefore the cell area at the start of placement divided by 0.53, plus 10,151 um2, over the 170.1 um core height, rounded to a multiple of 0.432 um. With 3,829 um2 of cells at K = 12 (synthesis, scan flops and taps), the slice is 101.952 x 170.64 um at 53.25%.

The die is two slices and the spine column wide (2 x 101.952 + 30.24 = 234.144 um) and four slice rows and the two bands tall (4 x 170.64 + 2 x 15.12 = 712.8 um). The slices abut the die's east and west edges and each other, and every origin lies on the 0.432 by 2.16 um grid.

Power grid
----------

Each slice has M1 and M2 rails under its rows and M5 straps of 0.12 um every 5.4 um, which are its supply pins. The fakerams' M4 supply rails meet the M5 straps above them. The top repeats the rails and the M5 straps in the spine column and the bands. Above them run M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 10.8 um, M8 straps of 1.6 um every 20 um and M9 straps of 2.0 um every 20 um, each pitch holding one strap of each rail. The M6 straps cross the slices and meet the slices' M5 straps in vias, so every slice strap is fed every 5.4 um along its length. M8 and M9 carry only power. At 10.8 um the bands' M5 straps met a single M6 strap of each rail, and the north band, which holds the lane registers and their multiplexers, had the top's largest drop (2.19% in the project's own analysis of run top-signoff-2). The stacks from the rails to the M5 straps land on the M3 and M4 tracks: off the tracks, seven landings in eight lay within 24 nm of a wire on either neighbouring track, and one router patch ended 6 nm from one (run top-signoff-2). The floorplan stops if any M4 shape of a supply via lies off an M4 track.

The supply comes from a bump array on M9, which is an integration assumption of this block. Each rail has bumps on a 40 um grid, the VDD and VSS grids are 10 um apart in x and 20 um in y, and each pad is 16 um across. Every bump stands on an M9 strap of its own rail, so no redistribution layer is needed. The die holds 108 VDD and 102 VSS bumps. Sign-off takes each pad as three source points along the strap below it, 6 um apart. The floorplan script writes the points from the straps it has built and stops when the sign-off configuration holds others.

The static drop limit of 3% of the supply is shared between the levels, because a slice cell sees the top's drop to the slice's straps plus the slice's own drop below them. The slice gets 0.5%, since no cell is more than 2.7 um from an M5 strap and the rails carry only the current of a short row segment. The top gets 2.5%, since it carries the whole die's current from the bumps down five metal layers. The top's drop analysis adds each slice's power from the slice's own sign-off run to its instance, so the slices' current flows through the top grid. The slice's own drop is 0.40% (run slice-signoff-5). The sign-off command feeds each slice's 73.6 mA into the top's grid at a single node beside the slice's clock pin, which no via stack of the grid serves, and reads 8.06% on VDD and 8.30% on VSS (run closure-5). The project's own analysis (checks/top_ir.py) spreads that current over the 598 points a rail where the top's vias land on the slice's M5 straps and reads 1.42% on VDD and 1.29% on VSS at the top, and 1.54% and 1.67% with the slice's own drop (run closure-5).

Closure
-------

Both levels repair to the library's slew, capacitance and fanout limits, with a 10% slew margin and the levels' setup and hold margins after global routing. A tighter flow limit of 250 ps on the top's slews made repair string a repeater chain 110 um down the spine and back on one lane's enable, and cost 105.8 ps of setup (run top-signoff-2), so the top's flow SDC has none.

The top's placement, tree, global routing and every repair in them time the slices on a budget view of the slice's slow Liberty (flow/bsc_top/budget_view.py, written by ``make slice-views``). In it every functional input must arrive 150 ps after the mean late clock arrival at the slice's registers, which is what the slice's input delays count from (174.1 ps with the 5% late derate, written beside the views), so its setup arcs are 645.9 ps, and every functional output is driven until 150 ps before the next edge, so its clock-to-output arcs are 949.9 ps. The test ports and the fast view keep their real arcs. On the real view the spine side of these paths had about 300 ps of slack, so repair left ``in_ready`` behind a NOR2x1 with 31 loads and took 330.0 ps outside the slice (run closure-3). The budget view makes the repair close each port to the slice's budget instead.

The top's long spine nets read slower once extracted than in the global-route estimate, and some miss the slew limit only then. The top's ECO stage (flow/bsc_top/eco.tcl, ``make top-eco``) therefore works on the routed database. A first session extracts it with the kit's rules and the platform's via resistances and reports setup at SS and hold at FF in both modes on the real slice views (flow/bsc_top/eco_timing.tcl). The second reads that extraction, repairs slew and capacitance, splits each net of more than 64 loads whose slack is under 10 ps into groups of at most 24 loads by position, each behind its own BUFx6f, then repairs setup with the ``func`` sign-off SDC on the budget view, keeping 10 ps of setup in hand, and hold with each mode's sign-off SDC. The split is there because repair left the 114 load enables of the egress register on one BUFx10, with 96 ps of wire delay to the farthest of them, and added no more than a second buffer on that net (run release-1.3-2). It legalizes the new and resized cells with every other cell locked, and routes every signal net again on its global-route guides. A reroute of the changed nets alone stopped in the router's pin access on a net that no repair had touched (DRT-1231), and extraction in the same session drops the router's patches, so a later route there met the old wires as 1.3 million markers (runs/top_eco.rst). A third session extracts the result and reports the same figures again. The stage runs at least two rounds and a third when the second leaves a setup, hold, slew or capacitance miss on the real views, since the second round's reroute of closure-3 left three slew pins over the limit, or a slice input later than its 150 ps budget after the mean late clock of the slice's registers. The real view cannot see that budget, and in lane-ready-1 the stage stopped after two rounds with ``u_slice_2/in_data[40]`` at 155.3 ps by this measure (153.4 ps in flat timing). The last round's database (5_3_eco.odb) goes on to the port clock stage. Repair of slew runs under the flow SDC with a 10% margin, because both sign-off SDCs hold ``scan_en`` constant and repair passes over the nets of such a pin, which sign-off still judges.

The sign-off command holds every register on a port path to within 5% of the period (50 ps) of the mean clock arrival of all the top's registers, at each corner, with each arrival taken midway between early and late. The lane registers of lanes 4 to 7 in the north band hang on 11 leaves of one branch of slice 1's spine partition, whose wire runs about 100 um from its buffer into the band. Extracted at FF they came 50.4 ps (derivative) and 55.9 ps (release 1.3) after the mean, while the rest of the north band came about 30 ps after it (run release-1.3-5). The port clock stage (flow/bsc_top/port_clock.tcl, ``make top-port-clock``) therefore works on the repaired database. It extracts it as the repair stage does, finds the registers on port paths from the timing paths of the ports, and measures every register at SS and FF. A branch net with two or more leaves whose port registers come more than 30 ps after the mean at FF gets a BUFx12f SL repeater at the centre of those leaves, which then no longer load the far end of the long wire. The branch and the repeater's net are timed on placement estimates and every other net on the extraction. The stage then repairs setup and hold as a repair round does, legalizes, routes every signal net again and reports the extracted figures once more. The final stage reads its database (5_4_port_clock.odb).

The command compares every register of the final netlist with the RTL by name. The top's synthesis therefore maps its arrays (the symbol table's ``taken`` bits and the lanes' and return pipelines' row words) to registers before the first optimization. Yosys otherwise drops a bit that every write of an array holds constant, such as lane 0's ``taken`` bit, and names the registers that remain from the narrowed array, one bit off. The rtl item then found 513 registers differing in run closure-8, in a netlist that was correct (runs/rtl_names.rst).

Sizing
------

K is planned at 16 and accepted from 12 to 24. It is chosen after the first synthesis of the slice with scan flops and clock gates, to bring the slice nearest 26,000 cells. The counts at each K tried are in the run table (runs/runs.rst).

Derivative at K = 24
--------------------

The derivative ``bsc_slice_k24`` and ``bsc_top_k24`` keeps the 24 strongest beams of each group, the top of the accepted range. Its function is release 1.3's, the TIMING range test and the spine's mends included. Its sources are a copy of the release sources in the tree that ``make k24-source`` writes into build/k24/src (k24/k24.mk). The copy renames ``bsc_slice`` to ``bsc_slice_k24`` with K = 24 as its default and ``bsc_top`` to ``bsc_top_k24``, which instantiates ``bsc_slice_k24`` without a parameter override, and then applies the derivative's own patches in k24/. A build by parameter is not used, because a bench, a mutant run and a hardened block each take a module with its defaults. The derivative therefore has its own design files (designs/bsc_slice_k24.json, designs/bsc_top_k24.json), case folder, configurations and build folders, and the release keeps its own.

.. table:: derivative rates and section sizes

   ============================================ ======== ========
   quantity                                     K = 12   K = 24
   ============================================ ======== ========
   sample reads per full group                  288      576
   section words, full group (2 + 7 K)          86       170
   section words, single-PRB group (2 + 4 K)    50       98
   payload words, full group                    84       168
   egress at full load                          42 Gb/s  84 Gb/s
   drain at an eighth of the egress (cycles)    344      680
   list fill count width (bits)                 4        5
   ============================================ ======== ========

K is set in ``bsc_slice_k24`` and reaches ``bsc_topk`` (list length and fill count) and ``bsc_section_tx`` (beam count in the header, payload length). The readout walks the 24 beams of the mask and reads 576 sample words, which fits the 768 cycles of the double buffer. The BFP, the history, the energy unit and the spine do not depend on K. The header carries K in its beam count field, so a user reads 24 there.

The header latency plan is release 1.1's, since the list's insertion still takes one cycle and the mask one more, and no stage is added: 9 cycles from the accepted last word, against the 16-cycle bound. When all eight lanes end their groups together each slice drains its section at the fair eighth of the egress in about 680 of the 768 cycles. A single-PRB group that follows a full group is held until the previous section has left, for up to about 300 cycles at K = 24, and the slice still takes under 768 cycles from the group's first word to its accepted last word. At the top the hold shows as a stall of the next group's words rather than of the held word, so at the lane the next group takes up to about 1,080 cycles from its first word to the following group's first word, and the two groups together take under 2 x 768 cycles.

The list grows from 12 to 24 entries. Its loop (an entry's key, the compares with the two candidates, the shift select of that entry and of the two above it, back to the entry) does not lengthen, but each candidate key now drives 25 comparators and the list covers twice the area. The first synthesis with LVT, RVT and SLVT cells gave 27.7% SLVT (run k24-synth-1), over the 25% cap, so the derivative slice is mapped with LVT and RVT only, and repair may add SLVT where a path fails. Timed at SS with 5% OCV, 30 ps of uncertainty, scan flops and clock gates, the candidates' key paths keep 81.5 ps at placement and the loop 259.0 ps, while the slice's worst path (72.9 ps) lies in the energy unit (run k24-place-2), so neither a copy of the key registers nor an earlier ordering of the pair was needed.

The slice keeps release 1.1's arrangement and its height of 170.64 um, so its pitch along the spine is unchanged, and widens to 53% at the start of placement. With 4,275.5 um2 of cells the width is (4,275.5 / 0.53 + 10,151) / 170.1 = 107.10 um, rounded up to 107.136 um on the 0.432 um grid, which starts placement at 52.97%. The pins stay on the west edge at release 1.1's heights and the clock pin at mid-height. The history column moves 5.2 um farther from the clock pin.

.. table:: derivative outlines

   ============== ==================== ===================== =============
   level          width um             height um             area um2
   ============== ==================== ===================== =============
   bsc_slice_k24  107.136              170.64                18,281.7
   bsc_top_k24    244.512              712.8                 174,288.2
   ============== ==================== ===================== =============

The top's spine column (30.24 um), its bands and the slice pitch are release 1.1's, and the die widens by twice the slice's growth. The slices grow away from the spine, so each slice's spine edge, its pins and its clock tap keep their offsets from the spine's centre line, and the H-tree keeps its shape, layers and taps with only the die offset changed. The bump array keeps its 40 um pitch and is centred on the wider die, and the top's drop is read at the east slices, which lie farthest from a bump column.
