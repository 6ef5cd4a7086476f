Design review
=============

The plan was reviewed before design work by working concrete cases through it (R1 to R7). A second reading of the plan against the requirements added S1 and S2. The mirrored north macros, the slice's own clock tree and the power grid on M8 and M9 were reviewed in the same way once they were planned (T1 to T6). A claim from that review that the 256x128 view is 67.2 um tall did not hold for the installed LEF, which is 16.72 x 84 um. The lane pipe's ready structure changed after the top's sign-off runs and was reviewed in the same way (U1, U2), and so were the third row pair of lanes 6 and 7 and the return advance's own reset register, which followed run closure-9 (U3, U4). The spare cells of release 1.1 were reviewed against the flow and the checks as they stood at run closure-10 before they were built (V1 to V5). Release 1.2's metal-only change of the TIMING decode was reviewed against release 1.1's RTL, benches, flow, checks and sign-off configuration before it was built (W1 to W5). The K = 24 derivative was reviewed against the requirements, the project as built at release 1.2 and the command's help before it was built (X1 to X5). That review also found that a symbol of 15 does reach 13, 62 symbols later after wrapping from 63 to 0, which the interface manual of release 1.2 states. Worked through and found sound there: rows leave reset from north to south, and a single row register's ready includes its own reset and the ready below it, so no word enters a register in reset; a pair takes a word in every cycle in which its ready is high, so a lane still moves one word a cycle; and one group separates two symbol-start words, so at most one start word lies between the symbol table's take at the head and its release at the port register. Each row gives the failing case, its severity, the fix, and the test or run that covers it. The state column says whether that test or run has been seen to pass on the design as it stands, and names the run in the run table (runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Lane 0, group 136 (12 REs). Without a lane number the slice saw the short group only at its last word, so its 64 candidates entered the list after ``in_last`` and the header came about 39 cycles after the last word.
     - high
     - The spine counts groups per lane and asserts ``in_short`` on every word of groups 136 and 273. The list takes candidates during RE 11.
     - slice bench ``short`` and ``workload`` (header latency); top bench ``workload`` (both carriers' short groups)
     - passes: slice bench header latency 9 cycles, top bench workload with groups 136 and 273 (run ci-clean-clone)
   * - R2
     - Lane 0 at K = 24, group 128 then 136 back to back. The short group's header was due before the previous section's 576 reads had ended.
     - high
     - The slice holds a group's last word until the previous section has left, so the 16-cycle bound counts from the accepted word. A held short group still takes under 768 cycles.
     - slice bench ``short`` (header latency and group time)
     - passes in slice bench stalls runs, which hold a last word; at K = 12 the short run never needs the hold (run ci-clean-clone)
   * - R3
     - Reset while lane 0 is at symbol 5 and lane 5 at symbol 4. Lane 5 later took the entry written for symbol 6, and slice 5 started counting in mid-group.
     - high
     - After reset each lane drops sample words until its first symbol start, and the transform restarts every lane at one common symbol.
     - top bench ``reset`` (two seeds), ``minreset``; slice bench ``reset``, ``minreset``
     - passes (run ci-clean-clone)
   * - R4
     - The next symbol's start arrived one to five cycles after the last group of a symbol, whose header then carried the next symbol's timing and scaling, and a clear could lose to an earlier write-back.
     - medium
     - Each group carries its own copy of its symbol's settings to its header. A clear acts at its symbol's first group after every earlier write-back.
     - top bench ``config``; slice bench ``history``
     - passes (run ci-clean-clone)
   * - R5
     - With ``test_mode`` held at 1 the ICGs pass no edge in OpenSTA, so the flow left shift paths behind clock gates without hold repair.
     - medium
     - The flow SDC leaves ``test_mode`` and ``scan_en`` free. Only the sign-off SDCs hold them.
     - ``constraints/bsc_slice_flow.sdc``, ``constraints/bsc_top_flow.sdc``; shift-mode hold in ``signoff run`` at FF on both levels
     - passes: shift hold at FF +6.8 ps on the slice (run slice-signoff-5) and +6.3 ps on the top and in flat timing (runs top-signoff-2, flat-1)
   * - R6
     - A 150 x 130 um slice with the history pair side by side left two core pockets of 47 x 23 um behind one 7 um channel.
     - medium
     - History macros stacked in a column on the east edge, bank rows west of it on the north and south edges, every channel opening into the middle band.
     - ``tests/check_floorplan.tcl`` in CI; congestion map at global route
     - passes: floorplan check; global route of the slice with no overflow (runs ci-clean-clone, slice-signoff-1)
   * - R7
     - Eight slices reading in phase offer 149 bits per cycle to a 128-bit egress, so every section stretches.
     - medium
     - The drain is sized at the fair eighth of the egress (456 cycles at K = 16), inside the 768-cycle double buffer.
     - top bench ``workload`` (``group_cycles`` at most 768)
     - passes: group_cycles 768 (run ci-clean-clone)
   * - S1
     - The shift sign-off SDC held ``test_mode`` at 1, so the flops behind clock gates (the 2,304-flop accumulator file of each slice among them) had no clock in the shift run, and their shift hold on extracted parasitics was never checked.
     - high
     - The shift sign-off SDC holds only ``scan_en`` at 1 and leaves ``test_mode`` free, so every ICG passes the clock in plain OpenSTA too. The project's flat timing script fails on any unclocked register.
     - ``constraints/bsc_slice_shift.sdc``, ``constraints/bsc_top_shift.sdc``; a shift run with ``test_mode`` held (runs/shift_test_mode.rst); ``checks/flat_timing.tcl``
     - fixed in the SDCs; the command times the gated flops either way, plain OpenSTA loses 22,544 registers with test_mode held (run slice-shift-held)
   * - S2
     - After reset lane 0 sends CONFIG, TIMING and then the symbol start. A rule that drops every word until the symbol start would drop both packets, and every section would carry wrong timing.
     - high
     - Only sample words are dropped after reset. Control packets on lane 0 are decoded from the first accepted word, and the transform restarts lane 0 on a packet boundary.
     - top bench ``reset`` (phase 1 starts with CONFIG and TIMING and checks every header); model unit test
     - passes: top bench reset runs, phase 1 opens with CONFIG and TIMING (run ci-clean-clone)
   * - T1
     - A propagated clock adds no network latency to a port delay, so budgets counted from the edge at the slice's clock pin give inputs about 240 ps of extra setup time and ask for about 284 ps of hold delay on every input.
     - high
     - None needed in the constraints, which already count port delays from the mean clock arrival at the registers once the tree is built. The plan now says so.
     - ``constraints/bsc_slice_common.sdc``; ``signoff run`` clocks and slack on the slice; every boundary path's hold in ``checks/flat_timing.tcl``
     - passes: 3,216 boundary paths in func, worst hold 34.3 ps at FF and 86.4 ps at SS, none negative (run flat-1)
   * - T2
     - The slice's leaf drivers carry 12 flops, 15 flops or one macro pin, so equal depth does not give equal arrival, and feeding a late fakeram one level higher moves it by a whole stage.
     - medium
     - The clock stage measures every sink after the tree and reports insertion and skew, and the plan states the depths as they are. With the north macros mirrored no fakeram is fed higher.
     - ``flow/bsc_slice/clock.tcl`` report; ``signoff run`` clocks on the slice
     - passes: 18.0 ps of skew and 175 ps of latency at SS, extracted, and no fakeram fed higher (run slice-signoff-5)
   * - T4
     - If the slices entered the top's drop analysis as abstracts without current, the 2.5% would be checked against the spine's current alone.
     - medium
     - The command adds each slice's power from its own run to its instance. The plan says so.
     - ``signoff run`` power and ir on the top
     - the fault held: without the slice's GDS in its configuration the command counted 0 W at each slice (run top-signoff-1). With it, each slice counts 46.4 mW, but the drop is reported at one node per slice and stays open (run top-signoff-2)
   * - T5
     - The plan's list of H-tree buffers added up to 25, not 28.
     - low
     - The list now names the centre buffer and the two branch repeaters.
     - ``flow/htree.py``; top clock stage report
     - fixed in the plan; the generated tree has 28 buffers (run top-cts-1)
   * - T6
     - A fakeram pin lies 0.060 um from the macro edge, so a mirrored macro on the R0 grid would have its M4 pins half a track off.
     - low
     - The north macros start one 0.048 um step lower, where the mirrored pins meet the tracks, and the floorplan check holds every macro pin on an M4 track.
     - ``tests/check_floorplan.tcl`` in CI
     - passes on the placed slice; fails on a copy with one macro moved by 0.024 um (139 pins off track)
   * - U1
     - Lane 6, a word held at the port register beside slice 6. The port register's ready moved every row register and the head of the lane in one cycle, about 570 um up the spine, and missed setup at SS by 21.4 ps after the top's ECO (run closure-5).
     - high
     - Every second row register counted from the north is a skid pair with its own registered ready, so no ready runs further than two slice rows.
     - top bench ``backpressure``, ``stalls``, ``lane0_stall``, ``reset`` and ``minreset``; top sign-off ``slack``
     - bench passes; setup at SS met after the ECO, +10.1 ps against -20.0 ps in closure-6 (run lane-ready-1); the command's slack item passes in the whole runs closure-9 and closure-10
   * - U2
     - A skid pair on every row register took the spine to 6,481 flops, and four chains of 1,621, over the 1,600 of the plan.
     - medium
     - A pair on every second row register only: 5,935 flops, chains of 1,484.
     - the top placement stage, which stops when a chain would exceed 1,600 flops
     - the stage stopped on the first form and passes on the second (run lane-ready-1)
   * - U3
     - Lane 7, a word held at the port register beside slice 7. Its ready moved the single third row register and, through it, the pair of the second row, about 340 um up the spine, and met setup at SS by only 14.9 ps after the top's ECO (run closure-9).
     - medium
     - The third row register of lanes 6 and 7 is a skid pair too, so the port ready moves only the third row, and the third row's own registered ready moves the second. The spine has 6,056 flops, chains of at most 1,514.
     - top bench ``backpressure``, ``stalls``, ``lane0_stall``, ``reset`` and ``minreset``; ``make spine-paths``
     - bench passes; ``make spine-paths`` reads 55.7 ps on lane 7's ready and 75.9 ps on lane 6's, against 14.9 and 62.1 ps before (run closure-10)
   * - U4
     - Slice 0, a word at its port register as the round robin grants its head. The advance of its return registers is started by the south band's reset stage, whose fanout is the whole south band, and ran the spine's length with 17.7 ps of setup at SS, against at least 112 ps from every other register that starts it (run closure-9).
     - medium
     - The advances and the egress register's accept take the reset from a register of their own, loaded with the south stage and one cycle later than it at the end of a reset. Nothing moves in that cycle, and no slice can offer a section word so soon after its own reset, so the ports behave as before.
     - top bench ``reset`` (two seeds) and ``minreset``; ``make spine-paths``
     - bench passes; ``make spine-paths`` reads 57.4 ps on slice 0's return and 87.4 ps on slice 1's, against 17.7 and 27.5 ps before (run closure-10). The worst path now starts at the egress skid register, and read -7.1 ps after the first ECO round
   * - V1
     - A spare flop without scan fails the placed slice's floorplan check, which rejects any flop that is not a scan flop, and an unchained scan flop fails that check and the scan shift check, in CI and in ``make signoff``.
     - high
     - Spare flops are SDFH scan flops like the design's own, stitched into the chains with the design's flops, which stay within 1,600 a chain and 36 chains. Both scan checks count spare flops by their name prefix and still fail on any flop off a chain.
     - ``tests/check_floorplan.tcl`` in CI; ``make scan-shift``
     - passes in runs spares-2 and release-1.1: CI's floorplan check on the placed slice (20 of 20 spare flops and 4,674 of 4,674 design flops on chains) and scan shift through all 36 chains (chains of at most 1,174 flops in the slice and 1,528 in the spine)
   * - V2
     - A spare flop with a tied clock has no clock arrival, which fails the clock figures, and a change that used it would add a sink to a tree balanced to 83.8 ps of skew against 100 ps.
     - high
     - Spare flops are on the clock from the stage on and hang on the nearest leaf, and they are not dont_touch, since the tree builder stops on a dont_touch flop.
     - ``make clock-figures``
     - passes in runs spares-2 and release-1.1: insertion at most 484.4 ps (a spare flop of the spine is the latest sink) and skew 83.9 ps over both levels; with the spare flops among the top's tree sinks, the spine's skew at the tree stage was 110.7 ps (run spares-1)
   * - V3
     - global_connect passes over dont_touch cells, and the slice's flow runs it again only at the final stage, so dont_touch spares would keep open supply pins and fail the command's grid item at both levels at the end of the run.
     - high
     - The spare stage runs global_connect after it creates the cells and before it sets dont_touch, and the spare check fails on any open supply pin of a spare or tie cell.
     - ``make spares`` (fails with one supply pin opened, ``make spares-bad``); the command's grid item
     - passes in runs spares-2 and release-1.1 at both levels, and ``make spares-bad`` sees the check fail with one supply pin opened on the final slice of either run; the command's grid item passes at both levels
   * - V4
     - The spares move the slice's cell area, endpoints and wire length against its row in runs/signoff.csv, so the slice gives SIGNOFF FAIL on its record item and the top's levels item fails with it.
     - medium
     - Both rows are written again by ``--record`` from a first clean run, the slice first, and the run that counts starts from the commit that holds them.
     - the record item of the release run at both levels
     - both rows written by ``--record`` in run spares-2; in run release-1.1 the record item passes at both levels, the slice gives SIGNOFF PASS and the top SIGNOFF OPEN with only its two tool rows
   * - V5
     - A pending row for a structure finding on spares leaves the slice OPEN, the top's levels item open and ``--release`` failing at both levels.
     - medium
     - Spares that the structure item flags as constant outputs or unread inputs go under ``[[allow]]`` by name prefix with the reason, and an equiv or rtl finding on spares is fixed in the spare stage.
     - the structure, equiv and rtl items of the release run
     - the structure, equiv and rtl items pass at both levels in runs spares-2 and release-1.1 and in ``--release`` of both levels (runs slice-release-2 and top-release-3) with no entry for the spares; ``--release`` passes the slice and fails the top only on its two tool rows
   * - W1
     - ``control_word`` is lane 0's head word in every cycle, and ``symbol_take`` comes from the same word. A range test on the timing registers' whole enable stops the advance at about 31 of 32 symbol starts, whose first sample reads as an out-of-range slot. On the data select alone it still advances the timing at a bad packet, and on a term shared with CONFIG it drops the default CONFIG word, which reads as symbol 20.
     - high
     - The range test gates the TIMING decode alone, wherever it reaches the 24 timing registers, and no net that carries ``symbol_take``, the reset, ``packet_open`` or the CONFIG decode. The cut was traced back from the registers, and equivalence was run before routing.
     - equiv and rtl of the patched top; bench cases ``range`` and ``range_reset``, whose symbol starts carry out-of-range bits; ``make eco-mutants``
     - equiv and rtl pass on the patched top in runs eco-signoff-2, eco-record-1 and release-1.2, and equiv passed on the first patch before the corner-spacing fix (run eco-try-1); the patched bench passes all 12 runs, and ``make eco-mutants`` catches all 15 mutants of the range test, the test moved onto the advance, the select alone, the CONFIG decode or the packet state among them
   * - W2
     - The top bench reads ``tests/cases/top_*`` by a fixed path and the case generator writes beside itself, so a copy's new cases would never be read. Top synthesis hashes the root's design file, so synthesis of the copy would be skipped or overwrite the frozen netlist.
     - high
     - The copy has its own design file (eco/design.json), case folder (taken by the bench's ``CASE_FOLDER`` define), synthesis folder and checks, and the patched bench is run on the frozen RTL, where it must fail.
     - bench item of the patched top; ``make eco-bench-frozen``
     - the bench item passes 12 runs from the copy's case folder in runs eco-signoff-2, eco-record-1 and release-1.2; ``make eco-bench-frozen`` sees both range runs end in BENCH FAIL on release 1.1's RTL (in CI, run ci-clean-clone-8)
   * - W3
     - Routing only the new nets leaves the old wires of the cut net and of the used spares' tie nets on pins that have moved, where they block the pins or short to the new nets. Nets that gain a pin are routed whole again, so any M6 or M7 segment on them breaks the claim that only M1 to M5 change.
     - high
     - Nets that lose a pin are stripped and routed again and count as the patch's nets. The touched nets' layers were read from the frozen database before the frozen table was written, and those that lose M6 and M7 segments are named.
     - routing, lvs and frozen items of the patched top; the stage's wire check against the frozen database
     - routing, lvs (but its wells item, a ``tool:`` row) and frozen pass in runs eco-signoff-2, eco-record-1 and release-1.2, with 34 nets rerouted and V7 to M9 unchanged; 11 touched nets lose V5 to M7 segments and are named in runs/eco_patch.rst. The first route left ten M3 corner spacing faults against held wires (run eco-try-1), fixed in the routing stage
   * - W4
     - An AO22x1 spare after the decode's own driver would drive the select and enable logic of 24 registers, 25 to 40 fF. At SS its transition passes the 320 ps limit near 27 fF, and it adds 150 to 230 ps on top of the test's own gates and the 19 um between groups.
     - high
     - The cut is at the input of the decode's inverter ``_22571_``, so the decode's sized drivers keep their fanout and the spares drive one pin. The patched database was timed at SS and FF with 5% OCV and sign-off's extraction, with the slew of every patch net read, before the patch was routed for good.
     - electrical and slack items of the patched top; ``make eco-timing``; flat timing of the patched top
     - electrical and slack pass in runs eco-signoff-2, eco-record-1 and release-1.2; ``make eco-timing`` gives 93.8 ps of setup through the patch at SS and 512.1 ps at FF, and the worst touched net 259.9 ps of slew at SS against 320 ps; flat timing of the patched top (``make checks-eco``) gives +23.4 ps of setup and +6.4 ps of hold, as release 1.1
   * - W5
     - The patch cannot run under the top's name, since a run empties its folder and the project's checks read the top's results there. Under its own name the top's two ``tool:`` rows do not cover it, and runs/signoff.csv has no row for it, so it ends in SIGNOFF FAIL.
     - medium
     - Both ``tool:`` rows are listed under the patched top's name with the figures of its own run, with ``make top-ir`` and ``make wells`` run on the patched database, and its row is written by ``--record`` from a first clean run.
     - the verdict of the patched top in the release run
     - run eco-record-1 wrote the patched top's row with ``--record``; in the counting run release-1.2 it gives SIGNOFF OPEN with only ir and lvs open and record passing, and ``--release`` fails on those two only; the stand-ins pass on the patched top from build/checks_eco in the same run: ``make wells`` (3,836 n-wells, 20,782 taps) and ``make top-ir`` (1.46% VDD, 1.30% VSS, as in release 1.1)
   * - X1
     - A derivative built by passing K = 24 to synthesis keeps ``bsc_slice`` at its default of 12 for the command's bench, coverage, mutants and rtl items, and a hardened block is instantiated without overrides, so the K = 24 layout would be judged against K = 12 RTL. The top's synthesis also drops the parameters of a black-box instance.
     - high
     - The derivative is a copy of the release sources written by ``make k24-source``, with ``bsc_slice_k24`` (K = 24 by default) and ``bsc_top_k24`` (no override), each with its own design file, and its own change in k24/, apart from eco/.
     - rtl, bench and levels items of both derivative levels
     - rtl, bench and gatesim pass at both derivative levels, and the top's levels item passes with ``bsc_slice_k24`` instantiated without override (runs k24-slice-signoff-1 and k24-top-signoff-1)
   * - X2
     - The slice bench reads ``tests/cases/slice_*`` by a fixed path and the model fixes K = 12, so the K = 24 slice would be checked against 86-word sections, and its own cases written there would break release 1.1's bench and CI's case check.
     - high
     - Both benches of the copy take their case folder from ``CASE_FOLDER``, the copy's model and generator run at K = 24 into the copy's own folder, and every derivative bench run is made on the K = 12 design, where it must fail.
     - bench items of both derivative levels; ``make k24-bench-k12``
     - 11 slice and 12 top bench runs pass from the copy's cases, and ``make k24-bench-k12`` sees all 23 end in BENCH FAIL on the K = 12 design, at the first header word (run k24-function-1)
   * - X3
     - Register copies of the candidate keys, one per half of the list, have the same inputs, and Yosys merges them into one register with all 25 loads without a report.
     - medium
     - Copies carry a keep attribute or sit in units of their own, and the netlist's flop count shows that they survived.
     - synthesis run record of the derivative slice
     - no copy was needed: without one the key paths keep 81.5 ps at placement and 41.3 ps after routing at SS, and the loop 259.0 and 223.9 ps (runs k24-place-2 and k24-slice-route-1); the synthesized slice has 4,951 flops, release 1.1's 4,674 and the 277 of the twelve added entries and the wider fill count
   * - X4
     - The release 1.x line alone asks for more than 15 threads in most phases and took 4 h 11 min, so a second line beside it would oversubscribe the machine, and its time and peak memory were never measured.
     - high
     - Each line has one thread budget for all its concurrent jobs, 8 for release 1.x and 7 for the derivative, with the layout thread counts pinned, and the derivative top's sign-off sets patience 2.
     - the side-by-side trial and the counting run of ``make signoff``
     - the layouts of both lines ran at once (8 and 7 threads) in runs release-rebuild-1 and k24-top-route-1, with a peak of 42.5 GB of memory in use of 48; the side-by-side ``make signoff`` has not been run, so its time is not measured
   * - X5
     - The bumps are written on a 40 um grid from the west edge, so the wider die gets no new column, and its east edge lies 29 um from the nearest VDD bump and 39 um from the nearest VSS bump, over the right slices' history macros.
     - medium
     - The derivative's bump array is centred on its die, with the M9 straps moved under its columns, and the top's drop is read at the east and the west slices.
     - the derivative's top drop check (``make checks-k24``)
     - the centred array leaves the east edge 17.3 um from a VSS column and 27.3 um from a VDD column (run k24-top-route-1); the top's drop is 1.46% VDD and 1.32% VSS, worst east slice ``u_slice_3`` at 1.46% VDD against 1.05% for the west slices (run k24-checks-1)
