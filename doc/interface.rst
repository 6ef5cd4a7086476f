Interface
=========

Mazzano-BSC has two levels. The top level ``bsc_top`` is the block that chip integration places. It contains the spine logic and eight copies of the hardened slice ``bsc_slice``. This manual gives what is seen at the ports of both levels, the word and section formats, the control packets, and the rules that decide the outcome where two requests meet on one resource.

Every port is synchronous to ``clk`` and sampled on its rising edge. Every bus is little-endian in its bit numbering (bit 0 is the least significant). Samples, mantissas and differences are two's complement.

Handshakes
----------

Every data port uses a valid/ready pair. A transfer takes place on a rising edge at which both valid and ready are high. Once the sender raises valid it keeps valid high, and keeps the data and its side signals unchanged, until the transfer. Ready may rise and fall at any time and may depend on valid. The block never waits for a ready of its own outputs before it raises an input's ready, except where this manual says so (the last word of a group, `Group acceptance`_).

Lane words
----------

A lane carries sample words and, on lane 0, control packets. A sample word holds two beams of one resource element (RE).

.. table:: sample word

   ======== ===============================
   bits     content
   ======== ===============================
   15:0     I of beam ``2w``
   31:16    Q of beam ``2w``
   47:32    I of beam ``2w+1``
   63:48    Q of beam ``2w+1``
   ======== ===============================

A group is two PRBs of one carrier in one symbol. Its REs are sent in order, RE 0 first, and each RE as 32 words with ``w`` from 0 to 31. Word ``n`` of a group is therefore word ``w = n mod 32`` of RE ``n / 32``. A full group has 24 REs (768 words). The last PRB of each 273-PRB carrier forms a single-PRB group of 12 REs (384 words).

The 274 groups of a symbol are numbered ``g`` from 0 to 273. Groups 0 to 136 belong to carrier 0 and 137 to 273 to carrier 1, and group ``g`` covers the PRBs from ``2g`` (carrier 0) or ``2(g - 137)`` (carrier 1). Groups 136 and 273 are the single-PRB groups. Group ``g`` travels on lane ``g mod 8``, so lane ``i`` carries groups ``i, i+8, i+16`` and so on. The position of a group on its lane within the symbol is its group index ``j = g / 8`` (0 to 34).

A symbol on a lane may end after fewer groups than the full count. The block does not count the groups of a symbol. It identifies the single-PRB groups from ``g`` alone, and ``g`` must stay below 274 (``j`` below 35 on lanes 0 and 1 and below 34 on the others).

Control packets
---------------

A control packet is a run of lane words with ``lane_control`` high, ended by a word with ``lane_last`` high. Only lane 0 carries control packets that the block decodes. Control words on lanes 1 to 7 are accepted and dropped. A control packet may only stand between groups. A word with ``lane_control`` high is a control word whatever ``lane_symbol_start`` says. The first word of a packet carries the type and every field, and any further words of the packet are accepted and ignored.

.. table:: first word of a control packet

   ======== ================== ===========================================
   bits     field              meaning
   ======== ================== ===========================================
   63:56    type               1 TIMING, 2 CONFIG, any other value ignored
   55:24    reserved           ignored
   23:16    frame              TIMING only
   15:12    subframe           TIMING only
   11:6     slot               TIMING only
   5:0      symbol             TIMING only
   4:0      metric shift       CONFIG only (0 to 31)
   11:8     history shift      CONFIG only (0 to 15)
   16       history clear      CONFIG only
   ======== ================== ===========================================

A TIMING packet gives the frame, subframe, slot and symbol of lane 0's next symbol. A CONFIG packet sets the metric shift and the history shift of lane 0's next symbol and of every later one, until the next CONFIG packet. Its history clear bit applies to lane 0's next symbol only. Where several packets of a type arrive before one symbol start, the fields of the last one are used, and the history clear bit is set if any CONFIG packet among them had it set.

From release 1.2, a TIMING packet whose subframe is 10 or more, whose slot is 2 or more or whose symbol is 14 or more is out of range and is ignored as a whole. It sets no field and does not count as a TIMING packet. The next symbol therefore takes the last in-range TIMING packet before its symbol start, or the previous timing advanced by one symbol if there is none. The frame has no range. Further words of an out-of-range packet are still ignored, and CONFIG packets are not affected.

Release 1.1 loads an out-of-range TIMING packet. An out-of-range field then counts up through its full width (4 bits for the subframe, 6 bits for the slot and symbol) and wraps to 0 without a carry, after which the timing advances normally. A symbol of 15, for example, counts up to 63, wraps to 0 and reaches 13 sixty-two symbols later, and the slot does not advance until then.

Symbol table
------------

The settings of a symbol are kept in a table of four entries. When lane 0's symbol-start word reaches the table, the spine writes the next entry (entry 0 after reset, then 1, 2, 3, 0 and so on).

.. table:: symbol table entry

   ================= ======= ================================================================ =============
   field             bits    written with                                                     after reset
   ================= ======= ================================================================ =============
   frame             8       TIMING if one arrived since the last symbol start, else advanced  0
   subframe          4       as frame                                                          0
   slot              6       as frame                                                          0
   symbol            6       as frame                                                          0
   metric shift      5       last CONFIG                                                       20
   history shift     4       last CONFIG                                                       2
   history clear     1       set by a CONFIG since the last symbol start                      0
   ================= ======= ================================================================ =============

The timing of a symbol without a TIMING packet is the previous entry's timing advanced by one symbol: the symbol number counts up, and on reaching 14 it returns to 0 and carries into the slot. The slot carries into the subframe on reaching 2, the subframe into the frame on reaching 10, and the frame wraps from 255 to 0. The first symbol after reset without a TIMING packet gets frame, subframe, slot and symbol 0.

Each lane, including lane 0, takes the entries in the same order. A lane's symbol-start word waits in the lane's pipeline until lane 0 has written the entry for that symbol, and is then passed to its slice with that entry on ``cfg_*``. Where lane 0's start word does not wait itself, a lane whose start word is accepted ``n`` edges before lane 0's, or at the same edge (``n`` = 0), holds ``lane_ready`` low for ``n + 1`` cycles; with lane 0's accepted one edge or more earlier nothing is lost. Lane 0's symbol-start word waits while the entry that it would overwrite has not yet been taken by all eight lanes. So no lane runs more than three symbols ahead of another, and every lane must see every symbol start.

Single-PRB groups
-----------------

The spine counts the groups of each lane from its symbol start and asserts ``in_short`` on every word of the group whose number ``g`` is 136 or 273. Such a group must have exactly 384 words. Every other group must have exactly 768 words. A group of another length leaves the lane's sections undefined until the next reset.

Rank and history
----------------

For every group the slice computes the energy of each of the 64 beams over the group's REs, as the sum of ``I*I + Q*Q``. The energy fits in 36 bits unsigned. The metric ``m`` of a beam is its energy shifted right by the symbol's metric shift, saturated at 65535.

The slice keeps a 16-bit history value ``h`` for each beam and group index ``j`` (35 by 64 values), and a valid bit for each group index. A history value whose valid bit is clear is read as 0. The rank key of a beam is ``m + h`` (17 bits). The slice selects the K beams with the largest keys (K is 12, see `Parameters`_). Where keys are equal, the lower beam number ranks higher.

After the ranking, every beam's history for ``j`` is replaced by ``h + ((m - h) >>> s)``, where ``s`` is the symbol's history shift, the difference is a 17-bit signed value and ``>>>`` is an arithmetic shift (rounding toward minus infinity). The result always lies between ``m`` and ``h``. The valid bit for ``j`` is then set.

Reset clears every valid bit. A symbol whose history clear is set clears every valid bit when its first group reaches the history, after every write of earlier groups, so every group of that symbol reads its history as 0.

Each group carries its own copy of its symbol's settings from its first word to its section header. The last group of a symbol is ranked, smoothed and labelled with its own symbol's settings even when the next symbol has already started on the lane.

Compression
-----------

Each selected beam is compressed PRB by PRB. PRB 0 of a group is RE 0 to 11 and PRB 1 is RE 12 to 23. The 24 values of a PRB are ``I`` and ``Q`` of its 12 REs.

The exponent ``e`` of a PRB is the smallest value from 0 to 7 at which every value ``v`` of the PRB gives ``v >>> e`` within -256 to 255. The mantissa of ``v`` is ``v >>> e`` as a 9-bit value. The shift rounds toward minus infinity and no rounding is added, so a mantissa never overflows.

A compressed PRB is 28 bytes. The first byte is ``{4'b0000, e}``. The 24 mantissas follow as one bit string of 216 bits, most significant bit first, in the order I of RE 0, Q of RE 0, I of RE 1 and so on to Q of RE 11. The string fills the other 27 bytes, its first bit as the most significant bit of byte 1.

A selected beam of a full group is PRB 0 then PRB 1, 56 bytes. A selected beam of a single-PRB group is its one PRB followed by four zero bytes, 32 bytes.

Sections
--------

For every group the slice sends one section. Its words are sent in order and without words of another section between them. Sections leave in the order of their groups.

.. table:: section words

   ======================= ================================================
   word                    content
   ======================= ================================================
   0                       header (below)
   1                       beam mask, bit ``b`` set when beam ``b`` is selected
   2 onward                payload of each selected beam, ascending beam number
   ======================= ================================================

The payload is a byte string, each beam's bytes after the previous beam's. Byte ``k`` of the payload is bits ``63-8(k mod 8)`` down to ``56-8(k mod 8)`` of payload word ``k / 8``, so the first byte is the most significant byte of its word. A full group's beam takes 7 words and a single-PRB group's beam 4 words, so a section has ``2 + 7K`` or ``2 + 4K`` words.

.. table:: section header (word 0)

   ======== =============== =========================================================
   bits     field           value
   ======== =============== =========================================================
   63:56    frame           from the group's symbol
   55:52    subframe        from the group's symbol
   51:46    slot            from the group's symbol
   45:40    symbol          from the group's symbol
   39:31    group           ``g`` (0 to 273)
   30       carrier         0 for ``g`` below 137, else 1
   29:21    start PRB       first PRB of the group within its carrier (0 to 272)
   20:19    PRB count       2, or 1 for a single-PRB group
   18:12    beam count      K
   11:8     IQ width        9
   7:4      method          1 (block floating point)
   3:0      reserved        0
   ======== =============== =========================================================

Group acceptance
----------------

A slice writes group ``n`` of its lane into one bank of its sample store while it reads group ``n-1`` from the other. It holds the last word of a group (``in_ready`` low while ``in_last`` is offered) until the last word of the previous group's section has been accepted at its section port. ``in_ready`` is high again from the second edge after that word is accepted. Every other word is accepted in the cycle in which it is offered, outside reset. A single-PRB group that follows a full group can therefore be held for some hundreds of cycles. At the top the lane takes the held word and the next group's first three words, then holds ``lane_ready`` low until the hold ends. With a fair share of the egress and full groups the hold never occurs.

The section header of a group is offered at most 16 cycles after the group's last word is accepted, while ``section_ready`` is high. At the top, with ``egress_ready`` high and no other slice sending, the header leaves the egress 10 cycles after it leaves the slice, at most 26 cycles after the group's last word is accepted at the lane. With ``section_ready`` high, a full-load lane of full groups sends one group every 768 cycles.

Egress
------

The top merges the sections of the eight slices onto the 128-bit egress. A beat carries one or two consecutive words of one slice's section: the earlier word in bits 127:64 and the later in bits 63:0. ``egress_keep[1]`` marks the upper half valid and ``egress_keep[0]`` the lower half. Only the last beat of a section can carry one word, and then ``egress_keep`` is ``2'b10`` and the lower half is 0. ``egress_slice`` gives the slice (equal to its lane), ``egress_first`` marks the first beat of a section and ``egress_last`` its last.

The beats of different slices interleave. Within one slice the beats are in order and the sections in group order. The order between slices is free, so a receiver must sort beats by ``egress_slice``. The merge serves slices with a beat waiting in turn, one beat each. Up to three beats already chosen (the egress register, its skid register and the next choice) leave first, so a slice with a beat waiting sends within ten accepted egress beats.

Resets
------

There is one reset, ``rst_n``, synchronous and active low. It clears the control state of the level it enters: valid bits, counters, handshake state, the symbol table and the configuration registers. Sample, energy, history and list contents are not cleared, and no output depends on them before they are written again.

Edges are the rising edges at which the ports are sampled. They are counted from the first at which ``rst_n`` is low (edge 1), and after the reset from the first at which it is high again.

.. table:: reset

   ========= ================ ====================================================================================
   level     minimum length   ports in reset
   ========= ================ ====================================================================================
   bsc_top   8 cycles         no transfer on the lanes from edge 2, and none on the egress from edge 7, until the reset ends. After the reset ``lane_ready`` is high from edge 3, and ``egress_valid`` is low up to edge 6.
   bsc_slice 4 cycles         no transfer on either port from edge 3 until the reset ends. After the reset ``in_ready`` is high again by edge 5.
   ========= ================ ====================================================================================

The egress register sits behind the last stage of the reset pipeline at the south edge, so the beats of a section that the reset cuts can still leave on edges 2 to 6.

A reset may come in mid-traffic. Sections in flight are lost, and no partial section is sent after the reset. After a reset each lane accepts and drops sample words until its first symbol-start word, and that symbol takes symbol table entry 0. Control packets on lane 0 are decoded from the first word accepted after the reset. The transform must restart every lane at one common symbol after a reset of the block, and must restart lane 0 on a control packet boundary. A transfer offered in the first cycle after the reset ends is held until the port's ready rises and is then accepted normally.

A slice alone behaves the same way: after its reset it accepts and drops words until a word with ``in_symbol_start``.

Test
----

``test_mode`` and ``scan_en`` are low in normal operation. ``test_mode`` high enables every clock gate. ``scan_en`` high shifts the scan chains from ``scan_in`` to ``scan_out``. The slice has four chains and the top 36: chains 0 to 31 are the slices' (chains ``4i`` to ``4i+3`` of slice ``i``) and chains 32 to 35 the spine's. Each chain holds at most 1,600 flops. The scan flops' outputs are inverted, so a chain's output is the complement of its input after an odd number of flops.

Parameters
----------

.. table:: parameters

   ========= ======= =====================================================
   name      value   meaning
   ========= ======= =====================================================
   K         12      beams selected per group
   ========= ======= =====================================================

Ports of bsc_top
----------------

.. table:: bsc_top ports

   =================== ===== ===== ============================================================
   port                dir   width meaning
   =================== ===== ===== ============================================================
   clk                 in    1     clock, 1.0 GHz
   rst_n               in    1     reset, synchronous, active low
   lane_data           in    512   lane ``i`` in bits ``64i+63`` to ``64i``
   lane_valid          in    8     one per lane
   lane_ready          out   8     one per lane
   lane_last           in    8     last word of a group or of a control packet
   lane_control        in    8     word of a control packet
   lane_symbol_start   in    8     first word of the first group of a symbol
   egress_data         out   128   one or two section words
   egress_valid        out   1
   egress_ready        in    1
   egress_slice        out   3     slice of the beat
   egress_first        out   1     first beat of a section
   egress_last         out   1     last beat of a section
   egress_keep         out   2     valid halves of the beat
   test_mode           in    1     enables every clock gate
   scan_en             in    1     shift
   scan_in             in    36    chain inputs
   scan_out            out   36    chain outputs
   =================== ===== ===== ============================================================

Ports of bsc_slice
------------------

.. table:: bsc_slice ports

   ==================== ===== ===== ===================================================================
   port                 dir   width meaning
   ==================== ===== ===== ===================================================================
   clk                  in    1     clock, from the slice's H-tree tap
   rst_n                in    1     reset, synchronous, active low
   in_data              in    64    sample word
   in_valid             in    1
   in_ready             out   1
   in_last              in    1     last word of a group
   in_short             in    1     every word of a single-PRB group
   in_symbol_start      in    1     first word of the first group of a symbol
   cfg_frame            in    8     symbol settings, read with the symbol-start word
   cfg_subframe         in    4
   cfg_slot             in    6
   cfg_symbol           in    6
   cfg_metric_shift     in    5
   cfg_history_shift    in    4
   cfg_history_clear    in    1
   cfg_lane             in    3     lane number, constant for each slice instance
   section_data         out   64    section word
   section_valid        out   1
   section_ready        in    1
   section_last         out   1     last word of a section
   test_mode            in    1     enables every clock gate
   scan_en              in    1     shift
   scan_in              in    4     chain inputs
   scan_out             out   4     chain outputs
   ==================== ===== ===== ===================================================================

The ``cfg_*`` inputs other than ``cfg_lane`` are read only with a word that has ``in_symbol_start`` high. The slice derives ``g = 8j + cfg_lane`` from its own group count ``j``, which starts at 0 with each symbol-start word.

Derivative at K = 24
--------------------

The derivative levels ``bsc_top_k24`` and ``bsc_slice_k24`` select K = 24 beams per group and are otherwise release 1.3's design, the TIMING range test included. Their ports, clock, modes, resets, packets and formats are those given above, and only the figures that follow from K change.

.. table:: figures that follow from K

   ========================================== ======== ========
   figure                                     K = 12   K = 24
   ========================================== ======== ========
   beam count in header bits 18:12            12       24
   beams in the mask (bits set)               12       24
   section words, full group                  86       170
   section words, single-PRB group            50       98
   payload words, full group                  84       168
   payload words, single-PRB group            48       96
   ========================================== ======== ========

At K = 24 the readout makes 576 sample reads for a full group. With all eight lanes ending their groups together, each slice drains its section in about 680 cycles at its eighth of the egress, inside the 768 cycles of a group, so ``lane_ready`` stays high inside a symbol in a stream of full groups. A single-PRB group that follows a full group is held at its last word until the previous section has left, and its header still leaves within 16 cycles of the accepted last word.
