Register names and the slice input launch
=========================================

Two findings on the databases of run closure-8 (runs/closure_8.rst) changed the top's flow, in commits cb33127 (register names) and 10201ce (slice input launch). Both were judged on scratch copies, before run closure-9.

Register names after synthesis
------------------------------

Closure-8's top failed the command's rtl item:

.. code-block:: text

   registers  513 of 5966 registers' next states differ from the RTL: u_lane_pipe_1.control_last, ...
   differs registers u_symbol_table.taken[0][0]
   undecided registers u_lane_pipe_6.g_far.row_word[0][199]

The listed registers are the symbol table's ``taken`` and ``pointer`` bits of lanes 0 to 6 and everything in lanes 1 to 6 that waits on ``table_ready``, plus the short-group bit of the far lanes' row words. Both arrays are read with a variable index, so Yosys takes them as memories, and its opt_mem pass drops a bit that every write holds constant:

.. code-block:: text

   bsc_lane_pipe$bsc_top.u_lane_pipe_3.g_far.row_word: removing const-0 lane 65
   bsc_lane_pipe$bsc_top.u_lane_pipe_2.g_far.row_word: removing const-0 lane 65
   bsc_symbol_table$bsc_top.u_symbol_table.taken: removing const-1 lane 0

Lane 0's ``taken`` bit is always set, since lane 0 writes each entry and takes it at once. The registers that memory_map makes later take their names from the narrowed array, so every remaining bit is named one place too low. The fan-in of the netlist's ``u_symbol_table.taken[0][0]`` shows it: it is the release of lane 1 (``pointer[2]``, ``pointer[3]`` and lane 1's start word), and ``table_ready[1]`` reads it. The netlist is correct, which is why equiv and gatesim passed, but the command pairs registers by name and finds lane 1's bit where it expects lane 0's. Sixteen registers had no name at all. The slice was not affected: its synthesis log has no such line.

The top's synthesis now maps its arrays to registers before the first optimization (``map_arrays_first`` in flow/bsc_top/setup.tcl, used by flow/synth.tcl), so each bit keeps its own name and a constant one is removed as a register. The slice keeps the earlier order, and its netlist is byte for byte the same.

Trial rtl-names-1 synthesized the top with the change (24,364 cells against 24,971, 5,919 flops against 5,935, the sixteen unnamed ones gone), ran the top's floorplan stage on it and gave that database to the rtl item alone (``signoff run signoff/bsc_top.toml --only rtl``, own output folder):

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 37 s
           fail pending/*: nothing fails under the pending row bsc_top:rtl: remove the row

Every register and output then matches the RTL, and the only failure is the pending row, which was removed. The same held with the slice-input change below in the floorplan.

============================== ============== ==============
rtl item, top                  closure-8      rtl-names-1
============================== ============== ==============
registers differing            513            0
registers undecided            6              0
time                           844 s          37 s
============================== ============== ==============

Slice input launch
------------------

Closure-8's flat timing missed the ``section_ready`` budget at slice 4 by 1.8 ps. In the top's own timing on its final database with the sign-off extraction at SS, the path starts at the egress merge's return port register, whose clock arrives 22 ps after the slice's reference (486.6 ps at the register against 290.4 ps at the slice pin plus the slice registers' 174.1 ps), and the LVT scan flop's QN alone takes 82 of the 132 ps to the pin:

.. code-block:: text

   486.64 ^ u_egress_merge.g_return[4].port_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   568.73 v u_egress_merge.g_return[4].port_ready$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   592.44 ^ _22855_/Y (INVx1_ASAP7_75t_SL)
   614.39 ^ place10784/Y (BUFx6f_ASAP7_75t_SL)
   618.29 ^ u_slice_4/section_ready (bsc_slice)

Moving this register to the lane port registers' own leaves would have helped slice 4 only. The same register at slices 0, 1, 2, 6 and 7 launches 18 to 27 ps earlier, and the leaves' target would have put slice 2 past its budget. Probe sready-probe-1 swapped the register's master on that database in a timing session and read the arrival at the pin:

=================== ========= ========= =========
master              slice 2   slice 3   slice 4
=================== ========= ========= =========
SDFHx1, LVT         611.0     606.2     618.3
SDFHx1, RVT         642.9     638.8     650.8
SDFHx1, SLVT        592.2     586.6     598.9
SDFHx4, SLVT        577.5     569.2     579.0
=================== ========= ========= =========

The top's floorplan stage now gives every register that launches a functional slice input (lane inputs, ``cfg_*``, ``section_ready`` and ``rst_n``, traced back through buffers and inverters) the SLVT scan flop of the same size: 828 registers. The footprint is the same, so the placement does not change, and the top's SLVT share grows by about 3 points of its own cells. The larger SDFHx4 was left out because it adds clock pin load to the port leaves, whose targets were set with SDFHx1.

Not run on the trials: placement, routing or flat timing. Run closure-9 carries both changes through ``make signoff``.
