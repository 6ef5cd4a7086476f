Derivative at K = 24, first pass
================================

These runs take the K = 24 derivative (``bsc_slice_k24``, ``bsc_top_k24``) from its first synthesis to its first sign-off runs. Its sources are written by ``make k24-source`` from release 1.2's copy, and every run below is on the derivative's own design files and build folders. The slice was laid out at 4 threads and the top at 7, with the flow of commit c4fe27a (the top's scripts of commit c971e08).

Synthesis and the SLVT share
----------------------------

Run k24-synth-1 synthesized the slice RTL with K = 24 given on the command line (``make synth SYNTH_PARAMS=K=24``, the slice RTL being the same in release 1.1, 1.2 and the derivative) with the flow's own script and SLVT among the cell flavours, as release 1.1's slice is. It gave 29,840 cells, 4,951 flops and 8,278 SLVT cells, 27.7% of the cells, over the 25% cap (release 1.1's slice was 24.9% at synthesis and 19.63% as routed). The derivative slice's synthesis therefore maps to LVT and RVT cells only (``synth_flavours`` in flow/bsc_slice_k24/setup.tcl), and the later stages keep all three flavours, so that repair may add SLVT where a path fails.

.. list-table:: cells by unit after synthesis, run k24-synth-2 (LVT and RVT)
   :header-rows: 1

   * - unit
     - cells
   * - ingress
     - 765
   * - sample store
     - 880
   * - energy
     - 12,046
   * - history
     - 3,594
   * - top-K list
     - 8,118
   * - readout
     - 594
   * - BFP
     - 2,954
   * - section transmitter
     - 885
   * - slice
     - 29,846, 4,951 flops, 0 SLVT

The list grew from 4,478 cells at K = 12 (release-1.2's synthesis) to 8,118. The flop count is release 1.1's 4,674 plus the 277 of the twelve added entries (17-bit key and 6-bit beam) and the fill count's added bit.

The loop and the candidates' key paths
--------------------------------------

``make k24-loop-timing`` (k24/loop_timing.tcl) times, at SS with the ``func`` sign-off SDC (5% OCV, 30 ps setup uncertainty), the paths from the list's registers back to them (the loop), from the history unit's key and index registers into the list (the candidates' keys), and the slice's worst. The floorplan database holds the scan flops and clock gates, placement uses the placement estimate, and the routed database its own extraction with the built tree.

.. code-block:: text

   floorplan  loop       slack    388.6 ps  u_topk.entry_key[0][113]$_DFFE_PP_/QN -> u_topk.entry_key[0][125]$_DFFE_PP_/D
   floorplan  keys       slack    310.4 ps  u_history.key_index[0]$_DFF_P_/QN -> u_topk.entry_key[2][31]$_DFFE_PP_/D
   placement  loop       slack    259.0 ps  u_topk.entry_key[0][37]$_DFFE_PP_/QN -> u_topk.entry_beam[3][5]$_DFFE_PP_/D
   placement  keys       slack     81.5 ps  u_history.odd_key[1]$_DFF_P_/QN -> u_topk.entry_key[1][101]$_DFFE_PP_/D
   placement  slice      slack     72.9 ps  u_ingress.word_data[2]$_DFFE_PP_/QN -> u_energy.high_low[0][13]$_DFF_P_/D
   routed     loop       slack    223.9 ps  u_topk.entry_key[0][37]$_DFFE_PP_/QN -> u_topk.entry_beam[3][5]$_DFFE_PP_/D
   routed     keys       slack     41.3 ps  u_history.odd_key[1]$_DFF_P_/QN -> u_topk.entry_beam[10][5]$_DFFE_PP_/D

At the floorplan, without wires and without SLVT, the slice's worst path was -45.8 ps in the energy unit's squares, and placement's repair closed it. The key paths, whose registers each drive 25 comparators, are the slice's worst once routed, with 41.3 ps, and the loop keeps more than 200 ps at every step. Placed timing was met by the RTL as copied, so neither a second copy of the key registers nor an earlier ordering of the pair was made, and the derivative's RTL is release 1.2's with K = 24.

Function checks
---------------

Run k24-function-1 is ``make ci-k24-function`` at 4 threads: the copy's model tests (41), ``make k24-bench-k12`` and ``signoff run --only lock,design,bench,coverage,mutants`` at both derivative levels. Both levels give SIGNOFF PARTIAL with all five groups passing. The slice bench has 11 runs, release 1.1's eight and ``fair``, ``ties`` and ``late``. ``fair`` holds ``section_ready`` high one cycle in four, a slice's eighth of the egress, and ``late`` makes beams 56 to 63 enter the list in the last four words of the last RE. The top bench has release 1.2's 12 runs, and its workload fails if ``lane_ready`` falls in a stream of full groups.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - header latency (limit 16)
     - 9 cycles
     - \-
   * - group cycles at full load (limit 768)
     - 768
     - 768, all lanes in phase, ``lane_ready`` never low
   * - single-PRB group after a full group
     - 603 cycles, 700 in ``fair``
     - 690 cycles (383 and 307 held)
   * - coverage
     - 100% of 436 lines and 177 branches
     - 100% of 655 lines and 287 branches
   * - mutants
     - 30 of 30, 20 of 20 control
     - 30 of 30, 19 of 20 control

Every run of both benches ends in BENCH FAIL on release 1.2's K = 12 RTL, renamed, at the first header word, whose beam count reads 12:

.. code-block:: text

   test=workload    FAIL   BENCH FAIL: section word 0: got 037045000010c910 last 0, expected 0370450000118910 last 0 (cycle 783, test workload)
   every run of both derivative benches ends in BENCH FAIL on the K = 12 design, as it must

The target itself was seen to fail with a K = 24 slice in place of the K = 12 one, where all 23 runs pass. The top's surviving control mutant is release 1.1's: the ingress loads the symbol's metric shift on every word but the symbol-start word. The spine holds ``cfg_*`` from one symbol start to the next, so no top-level stimulus can tell, and the slice bench catches it in both ``stalls`` runs and ``minreset``.

Slice outline
-------------

Run k24-place-1 placed the slice at 108.432 um, the plan's estimate, and started placement at 51.56%, with 4,275.5 um2 of cells against 8,291.7 um2 of free core. At 53% the width is (4,275.5 / 0.53 + 10,151) / 170.1 = 107.10 um, which rounds up to 107.136 um on the 0.432 um grid. Run k24-place-2 at that width starts placement at 52.97% (tests/check_floorplan.tcl, which passes whole: pins on the west edge at release 1.1's heights, clock pin at 85.308 um, macros, channels, four chains of 1,243, 1,243, 1,243 and 1,242 flops).

.. code-block:: text

   cell area 4275.5 um2, core 18223.8 um2, macros with keep-outs 10152.6 um2
   pass  utilization at the start of placement 52.97% (target 53.0 +- 1.5)
   placed: utilization 53.13% with spares, 52.87% without (180 spare cells, 21.0 um2)

Slice layout and sign-off
-------------------------

Run k24-slice-route-1 took the slice from run k24-place-2 through the tree, global and detailed routing and GDS at 4 threads: no overflow and no router violation. Its setup at SS was +60.4 ps after the tree and +28.9 ps at global route, and hold at FF +9.4 and +9.5 ps, on the flow's estimates. Run k24-slice-signoff-1 is ``signoff run signoff/bsc_slice_k24.toml -j 4`` on that database:

.. code-block:: text

   SIGNOFF FAIL bsc_slice_k24 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for bsc_slice_k24: run once with --record, and commit it

Every check but record passes. The record item fails because runs/signoff.csv has no row for the derivative yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 slice (release-1.1)
     - derivative slice (k24-slice-signoff-1)
   * - outline
     - 101.952 x 170.64 um, 17,397 um2
     - 107.136 x 170.64 um, 18,282 um2
   * - cells synthesized, placed
     - 26,258, 27,740
     - 29,846, 31,184
   * - cell area
     - 3,994.5 um2
     - 4,442.3 um2
   * - setup at SS, hold at FF
     - +88.5 ps, +6.4 ps
     - +41.3 ps, +4.2 ps
   * - clock insertion, skew at SS
     - 175.3 ps, 16.5 ps
     - 176.9 ps, 18.9 ps
   * - SLVT share, hold buffers (checks/figures.tcl)
     - 19.63%, 2.09%
     - 1.53%, 1.85%
   * - static drop
     - 0.39%
     - 0.31%
   * - power at the workload
     - 46.4 mW
     - 46.8 mW
   * - header latency, group cycles, single-PRB group after a full group
     - 9, 768, 383
     - 9, 768, 603
   * - coverage, mutants
     - 100%, 100%
     - 100% of 436 lines and 177 branches, 30 of 30 and 20 of 20

Top layout
----------

Run k24-top-route-1 took ``bsc_top_k24`` from synthesis to GDS at 7 threads (``make k24-top-gds``), while run release-rebuild-1 laid out release 1.x at 8 threads beside it. The die is 244.512 x 712.8 um (174,288 um2). Every slice's spine edge, pin and clock pin lie at release 1.1's distance from the spine's centre line, the H-tree script gives release 1.1's 28 buffers moved 5.184 um east, and the bump array is centred with six columns a rail, its east edge 17.3 um from a VSS column and 27.3 um from a VDD column. Placement, the tree and the ECO rounds came out close to release 1.1's:

.. code-block:: text

   after repair, slow max slack: -18.1 ps, tns -698.4 ps
   hold buffers: 3097, 225.8 um2, 4.7% of spine cell area
   round 2, after: func  setup at SS    13.9 ps (tns      0.0), hold at FF    5.8 ps, slew over limit 0 pins, cap 0 pins
   round 2, after: slice inputs at SS  146.5 ps outside at u_slice_1/in_data[14], budget 150.0 ps

Global routing, which converged in one round of 50 extra iterations on release 1.1's top, ran about seven rounds on the derivative's and took the tree's non-default rule off nine nets before it left no overflow:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_level_1_north_0_0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_centre

The M7 straps are laid from the die's west edge every 10.8 um. On release 1.1's die none lies between 6.4 um west and 4.4 um east of the centre line, where the tree's trunk and branches run on M7. On the wider die a VDD strap lies 0.08 um and a VSS strap 0.76 um west of the centre line, inside the branches' column. The floorplan now counts the upright straps (M5 and M7) from release 1.1's die middle when ``grid_middle`` is set, which the derivative's setup does. Run k24-top-grid-1 took that floorplan through global routing: the straps lie at release 1.1's places about the centre line, global routing ended after 12 extra iterations with no overflow and no rule taken off, and release 1.1's floorplan with the change gave a DEF equal to run release-1.2's up to the order of group members. The change is for the next pass. The first pass's layout is not built from it.

Top sign-off and checks
-----------------------

Run k24-top-signoff-1 is ``signoff run signoff/bsc_top_k24.toml -j 7`` on run k24-top-route-1:

.. code-block:: text

   SIGNOFF FAIL bsc_top_k24 (not signed off): 27 passed; failed: ir, lvs, record; not applicable: frozen, antenna, rebuilt, faults
   fail drop/VDD: 7.8222 % (at most 2.5), 49.3 mV at u_slice_5 (140.016, 271.08)
   fail wells: 2288 n-wells reach no tap (fill every row)

ir and lvs fail as release 1.1's top does, and stand listed as ``tool:`` rows under ``bsc_top_k24``. record fails because the derivative top has no row yet. levels, equiv, rtl, bench, gatesim, coverage and mutants pass, drc judges 0 markers in 360 of the die's 1,800 windows, setup is +14.1 ps at SS and hold +5.8 ps at FF, and power at the workload is 397.5 mW. Run k24-checks-1 is ``make checks-k24`` on both derivative levels:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-1.1)
     - derivative (k24-checks-1)
   * - flat setup at SS, hold at SS and FF
     - +23.4 ps, \-, +6.4 ps
     - +17.7 ps, +10.8 ps, +4.2 ps
   * - boundary hold at SS and FF
     - 52.0 ps, 28.6 ps
     - 62.8 ps, 33.1 ps
   * - least slice budget margin
     - 4.9 ps (in_*)
     - 5.2 ps (in_*)
   * - taps at SS, spread
     - 277.9 to 278.7 ps, 0.8 ps
     - 324.1 to 348.9 ps, 24.9 ps (FAIL, limit 20)
   * - insertion and skew over both levels
     - 484.4 ps, 83.9 ps
     - 547.1 ps, 96.4 ps
   * - least spine path
     - 33.6 ps
     - 55.7 ps (lane 6 ready)
   * - top drop VDD, VSS; with the slices
     - 1.46%, 1.30%; 1.53%, 1.65%
     - 1.46%, 1.32%; 1.76%, 1.62%
   * - SLVT spine, flat; flat hold buffers
     - 19.44%, 19.60%; 2.53%
     - 17.89%, 3.44%; 2.34%
   * - wells, taps in the top's GDS
     - 3,836, 20,782
     - 3,836, 20,782

Scan shift passes through all 36 chains, the four-state reset simulation passes on RTL and netlists at both levels, and the spares pass. The taps of rows 2 and 3 arrive about 22 ps after those of rows 0 and 1, which breaks the 20 ps spread and brings the skew over both levels within 4 ps of its limit. The top's drop is read slice by slice: the worst east slice is ``u_slice_3`` (1.46% VDD) and the worst west one ``u_slice_6`` (1.32% VSS), so the east edge's distance from the bumps costs 0.4 points of VDD drop but stays inside 2.5%.

RTL freeze
----------

The first pass called for no change of the RTL: the list's loop and key paths meet timing at every step, both levels pass their benches on RTL and netlists, and coverage is 100% of lines and branches at both. The derivative's RTL, release 1.2's with K = 24 as ``make k24-source`` writes it from commit c4fe27a, is frozen. What the pass leaves open is in the layout: the tap spread, which the strap change above addresses, and the top's row in runs/signoff.csv.

Memory and time
---------------

With both lines' top layouts running at once, the memory in use peaked at 42.5 GB of 48 GB, when release 1.x's ECO reroute (21.5 GB) and the derivative's detailed routing and ECO (18.1 GB) overlapped. The derivative top took 2 h 55 min from synthesis to GDS (20:49 to 23:44) and its sign-off 34 min at 7 threads. The side-by-side ``make signoff`` was not run.
