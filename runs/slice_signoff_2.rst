Slice sign-off with the script-built tree
=========================================

The slice was rebuilt from synthesis with the script-built clock tree and the mirrored north macros (runs/slice_clock_tree_2.rst), taken to GDS with eight threads, and the whole ``signoff run signoff/bsc_slice.toml`` was run on it (run slice-signoff-3). Detailed routing took about ten minutes and ended with no violation. Every check that had failed in run slice-signoff-1 on the flow's buffer names, the fakerams' gated clocks, hold and the clock tree now passed: gatesim, equiv, rtl, crossings, power, parasitics, slack and clocks. Three checks still failed:

.. code-block:: text

   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers":
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail slew/func/SS: 2 pins over; worst _40928_/A1 0.3273 ns (at most 0.32), _40926_/Y 0.3214 ns (at most 0.32)
   fail drop/VDD: 0.55667 % (at most 0.5), 3.51 mV at clock_macro_0 (77.382, 86.94)
   fail drop/VSS: 0.69444 % (at most 0.5), 4.38 mV at clock_macro_1 (77.382, 83.97)

Synthesis ties the unused scan outputs low through a buffer each. The scan stage moved the port to the chain's last flop but left the buffer driving a net with the port's name, because it removed the constant only when a tie cell drove the port directly. It now removes the cells back to the tie cell once they have no load. The two slew misses were 2% over the limit on extracted parasitics after repair on global-route estimates, so repair at global routing keeps a 10% slew margin.

The drop was confined to one spot. The buffers of the two history fakerams stood at the end of a row beside the history column's pin channel, where the nearest M5 strap beyond the row's end has no via stack, so each buffer drew its current through 4 um of M1 and M2 rail (about 1.3 and 0.8 ohm a square in the command's resistances). Elsewhere the drop stayed under 1.8 mV. The clock stage now centres each fakeram buffer on an M5 strap west of the row end.

With these three fixes the next run (slice-signoff-4) failed no check of its own; each failure was a pending row that no longer held, and the record had no row yet. The rows were removed and the run repeated with ``--record`` (run slice-signoff-5).

.. table::

   ================================== ================ ================ ===============
   figure                             slice-signoff-1  slice-signoff-3  slice-signoff-4
   ================================== ================ ================ ===============
   setup slack at SS (ps)             +27.6            +87.5            +72.2
   hold slack at FF (ps)              -12.9            +8.5             +6.8
   clock latency at SS (ps)           282.8            173.8            175.2
   clock skew (ps)                    140.0            16.7             18.0
   port skew (ps)                     59.6             3.8              3.5
   clock pin slew at TT (ps)          208.9            31.6             32.6
   static drop, worst rail            not run          0.69%            0.40%
   power (mW)                         not run          46.4             46.4
   placed cells                       30,078           27,530           27,559
   hold buffers, share of cell area   5.5%             \-               2.10%
   ================================== ================ ================ ===============

The hold-buffer share, SLVT share (19.75% of cells) and utilization at the start of placement (53.26%) are from checks/figures.tcl on the final database of slice-signoff-4. Of the 46.4 mW, 36.7 mW is the fakerams' own power as the specification states it, so the power and the drop rest on estimates for the macros. The hold slack of 6.8 ps at FF leaves little for the 4 to 6 ps by which flat timing can read hold inside a block worse than the block alone. That is judged by the flat timing check on the routed top.
