Run release-1.3-3
=================

Run release-1.3-3 built release 1.3 from an empty build folder on a new machine, from commit f9b0c75, which adds the port skid registers to the top's port strips. The release line was laid out at 8 threads (``make gds THREADS=8``, ``make top-gds THREADS=8 TOP_THREADS=8``) and the derivative beside it (``make k24-source``, ``make gds TOP_LINE=k24 THREADS=4``, ``make top-gds TOP_LINE=k24 THREADS=4 TOP_THREADS=7``). The command then ran on all four levels.

Slices
------

Both slices gave their recorded layouts again. ``signoff run signoff/bsc_slice.toml -j 3`` and ``signoff run signoff/bsc_slice_k24.toml -j 2`` passed, with the record item equal to their rows (18 of 18 and 20 of 20 items):

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsc_slice_k24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Port skid registers
-------------------

Run release-1.3-2 ended its first repair round at -7.8 ps on lane 7's port skid path. The placement of that layout, built again here before the change, had the lane's 67 port skid registers at y = 349 to 476 um, two slice rows north of slice 7 and of the skid valid register (y = 129.5 um), so the port register's select went up to them through a buffer chain and came back (runs/release_1_3_2.rst). The port strips of the floorplan held only the registers on the slice's pins and the gates that feed only them. The skid register feeds only the port register and itself, so it was free, and the placer drew it toward the lane's row registers, which drive it.

The floorplan now adds to each port strip every register whose every path ends at that strip's registers. That is each lane's 67 port skid registers and no other:

.. code-block:: text

   ports of u_slice_7: 237 registers, 67 of them behind the others, 772 gates, x 119.11 to 131.11, y 78.78 to 129.94 um

After placement lane 7's skid registers lie at y = 107.7 to 129.1 um, beside its port register (y = 107.5 to 126.6 um).

.. list-table:: stages of the top, SS with 5% OCV; before the change from run release-1.3
   :header-rows: 1

   * - stage
     - release 1.3 before
     - release 1.3 after
     - derivative before
     - derivative after
   * - placement, estimate
     - -45.4 ps
     - -44.8 ps, 28,596 spine cells
     - -63.2 ps
     - -60.1 ps, 28,636 spine cells
   * - tree and repair, estimate
     - -9.3 ps (tns -760.6 ps), 3,104 hold buffers
     - -5.7 ps (tns -120.2 ps), 3,517 hold buffers
     - -16.2 ps, 3,165 hold buffers
     - -6.2 ps (tns -101.3 ps), 3,417 hold buffers
   * - spine registers, late arrival
     - 453.5 to 505.1 ps (skew 51.6 ps)
     - 449.3 to 516.9 ps (skew 67.7 ps)
     - \-
     - 439.3 to 503.9 ps (skew 64.6 ps)
   * - global route
     - -6.5 ps, 675,798 um, no overflow
     - -2.2 ps, 663,426 um, no overflow
     - -15.0 ps, no overflow
     - -4.9 ps, 661,763 um, no overflow
   * - detailed route, extracted
     - -44.6 ps (tns -67.7 ps), hold +2.7 ps, 54 slew pins
     - -14.7 ps (tns -14.7 ps), hold +4.1 ps, 46 slew pins
     - +12.0 ps, hold +0.6 ps
     - -4.6 ps, hold +6.9 ps, 61 slew pins
   * - repair round 1
     - -5.0 ps, hold +8.6 ps
     - +7.4 ps, hold +8.7 ps
     - +4.3 ps, hold +8.6 ps
     - +41.6 ps, hold +8.1 ps, 1 slew pin
   * - repair round 2
     - -4.6 ps, hold +9.0 ps
     - +11.3 ps, hold +8.8 ps
     - not run
     - +37.8 ps, hold +6.6 ps

Both routes ended with no violation. On the routed release top the only failing endpoint was release 1.1's tightest spine path, lane 7's head start into the symbol table's pointer (-14.7 ps), which the first round repaired. The split of wide late nets in the repair rounds found no net to split in either top, since neither layout had a net of more than 64 loads within 10 ps of failing. Both tops met every check of the repair stage after round 2, with the slice inputs 143.0 ps (release) and 141.4 ps (derivative) outside against the 150 ps budget, so no third round ran.

On the placement estimate the latest spine register of the release top arrives 11.8 ps later than before and the spine's skew is 16.1 ps wider; which registers moved was not read. The extracted figures over both levels are in the checks below.

Sign-off
--------

``signoff run signoff/bsc_top.toml -j 8 --record`` and ``signoff run signoff/bsc_top_k24.toml -j 7 --record`` ran side by side on the final databases. Every item of both tops passed except the two ``tool:`` rows of each, which were tried again and read as before:

.. code-block:: text

   SIGNOFF OPEN bsc_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL bsc_top_k24 (not signed off): 27 passed; failed: record; open: ir, lvs; not applicable: frozen, antenna, rebuilt
   fail pending/*: nothing fails under the pending row bsc_top_k24:record: remove the row

The derivative's record item failed only on its pending row, which said that runs/signoff.csv had no row for the derivative top; the run wrote that row, and the pending row is removed. Both tops' rows in runs/signoff.csv are this run's.

.. list-table:: sign-off figures, SS with 5% OCV (hold at FF)
   :header-rows: 1

   * - figure
     - bsc_top
     - bsc_top_k24
   * - setup, hold
     - +11.3 ps, +8.8 ps
     - +37.8 ps, +6.6 ps
   * - cell area, wire length
     - 4,766.3 um2, 611,627 um
     - 4,642.8 um2, 601,184 um
   * - power at the workload
     - 393.9 mW
     - 397.3 mW
   * - drop read by the command (tool row)
     - 8.07% VDD, 8.31% VSS
     - 8.04% VDD, 8.10% VSS
   * - n-wells that wells reads as reaching no tap (tool row)
     - 2,168
     - 2,288

Project checks
--------------

``make checks CHECK_THREADS=8`` on the release line and ``make checks-k24 CHECK_THREADS=7`` on the derivative ran side by side on the final databases and the command's folders. Every check of the derivative passed. On the release top every check passed but the skew over both levels, which flat timing and the clock figures both read:

.. code-block:: text

   top flop       6111 sinks, insertion 422.4 to 517.0 ps
   slice flop    37552 sinks, insertion 434.0 to 455.5 ps
   pass  insertion at most 517.0 ps, at spare_28_flop/CLK (limit 595 ps)
   FAIL  skew over both levels 108.5 ps, from spare_44_flop/CLK at 408.5 ps (limit 100 ps)
   pass  spread between the 8 taps 4.5 ps (limit 20 ps)
   checks failed: flat-timing clock-figures

The latest sinks all hang on one leaf of the spine tree beside slice 3, ``clkbuf_leaf_21_clock_spine_3``, which drives return 1's row registers and the spare flops 27 and 28 at y = 356 to 375 um, and the earliest on a leaf copy in the north band and one beside slice 6. Spare flops stand at both ends, but the functional registers on the same leaves come within about a picosecond of them, so the miss is the tree's and not the spares'. On the placement estimate the spine's skew grew from 51.6 to 67.7 ps with the change of the port strips; why that leaf runs late was not read. It is listed in signoff/pending (release_1_3_skew), since a fix needs a new clock tree.

.. list-table:: project checks on the final layouts
   :header-rows: 1

   * - check
     - bsc_top
     - bsc_top_k24
   * - flat setup at SS, hold at FF
     - +11.3 ps, +6.4 ps
     - +37.8 ps, +4.2 ps
   * - boundary hold at SS and FF
     - 25.7 ps, 7.3 ps
     - 56.0 ps, 33.9 ps
   * - slice input budget, least margin
     - 8.9 ps (cfg_history_shift of slice 3)
     - 10.4 ps (in_data of slice 4)
   * - taps at SS, spread
     - 272.3 to 276.7 ps, 4.5 ps
     - 274.0 to 279.0 ps, 5.0 ps
   * - insertion and skew over both levels at SS
     - 517.0 ps, 108.5 ps (missed)
     - 482.4 ps, 76.6 ps
   * - spine paths, least slack
     - 84.8 ps (return advance of slice 1); lane 7's port skid path 334.4 ps
     - 53.2 ps (return advance of slice 0)
   * - top drop, own check; with the slices
     - 1.56% VDD, 1.35% VSS; 1.52%, 1.65%
     - 1.66% VDD, 1.45% VSS; 1.96%, 1.75%
   * - SLVT flat, flat hold buffers
     - 19.75%, 2.95%
     - 3.91%, 2.34%
   * - scan shift, scan outputs in func, four-state reset, wells, spares
     - pass; 36 of 36 ``scan_out`` bits constant in func
     - pass; 36 of 36 constant

The derivative's taps, 24.9 ps apart on its first pass, are now 5.0 ps apart, and its row k24_tap_spread is removed from signoff/pending.

Not run
-------

Not run: ``make views`` at either top, ``--release`` at any level, and the side-by-side ``make signoff`` as one command. The wide-fanout split of the repair rounds did not act on either layout, so it is still seen to work only on the copy of release-1.3-2's routed database.
