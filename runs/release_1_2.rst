Run release-1.2
===============

Run release-1.2 is the counting run of release 1.2. A clean clone of commit 36a324a, which holds the row of bsc_top_eco in runs/signoff.csv, was built with ``make signoff THREADS=8 TOP_THREADS=8`` into an empty build folder in 4 h 11 min on the 15-core machine and ended without an error. It builds the slice, the frozen top and the patched top from the RTL, runs the command on all three and then ``make checks`` and ``make checks-eco``. ``signoff run signoff/bsc_top_eco.toml --release`` ran on the same databases in its own folder, beside the frozen top's sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bsc_top (not signed off): 28 passed; open: ir, lvs; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN bsc_top_eco (not signed off): 29 passed; open: ir, lvs; not applicable: antenna, rebuilt, faults

record passed at all three, so every figure of runs/signoff.csv came out as runs spares-2 (slice, top) and eco-record-1 (patched top) wrote it. The patched top passed frozen (cells added, removed, resized and moved 0, 34 nets routed again), equiv, rtl, bench (15 items), mutants (29 of 30 at the top, 19 of 20 control mutants, the survivors of release 1.1) and record. Its two open items are the frozen top's ``tool:`` rows, tried again with signoff 1.6d, with the same figures on both:

.. code-block:: text

   fail drop/VDD: 8.0663 % (at most 2.5), 50.8 mV at u_slice_4 (99.515, 271.08)
   fail drop/VSS: 8.307 % (at most 2.5), 52.3 mV at u_slice_5 (134.917, 271.08)
   fail wells: 2168 n-wells reach no tap (fill every row): 171.234,405.54 um, 171.234,407.16 um, ...

The frozen top's database is the same file as in the build of release-1.1's runs (equal SHA-256), and the patched top's DEF equals that of run eco-signoff-2. The patched top's GDS file differs from that run's, and its XOR against the frozen GDS lists the same 13 changed layers, M1 to M7 and V1 to V6; the difference between the two GDS files was not read further.

Against release 1.1
-------------------

Every figure that the command reports for both tops, in ps unless named:

================================ ============ ============
figure                           bsc_top      bsc_top_eco
================================ ============ ============
setup, SS func                   23.428       23.428
setup, FF func                   210.238      210.420
setup, TT func                   163.464      163.357
hold, SS func                    20.316       20.331
hold, FF func                    9.346        9.346
clock arrival at clk, SS         454.93       454.95
port skew                        14.378       14.358
power                            393.428 mW   393.440 mW
wire                             610,755 um   611,347 um
vias                             361,843      362,271
stock drc markers in the sample  145,196      145,172
================================ ============ ============

No figure of the command moved by more than 2 ps. The wire is 593 um longer: M2 to M5 gain 896 um, the patch's 1,523 um less the old wires of the nets that were stripped, and M6 and M7 lose 153 and 151 um (runs/eco_patch.rst). The command counts 22,926 logic cells on the patched top against 22,960; cells added and removed are 0 in frozen, and the count was not traced further. The figures that moved by more than 2 ps are those of the patched path itself, from ``make eco-timing`` (runs/eco_patch.rst): setup through ``_22571_`` 93.8 ps at SS and 512.1 ps at FF (311.4 and 622.7 in release 1.1), hold 392.6 and 189.0 ps (304.7 and 152.9), since the TIMING decode now passes through the range test's spare gates; and the slew of ``control_word[56]`` at SS, 259.9 ps against 223.0, since it now drives the spare AO22's inputs as well.

Project checks
--------------

``make checks`` passed whole on the frozen top, and every check that reads the top passed again on the patched top from build/checks_eco, with the same figures at both:

======================================== ==========================================
check                                    frozen top and patched top
======================================== ==========================================
scan shift                               36 chains
four-state reset simulation              RTL and netlists; the patched top's layout netlist
hold buffers, SLVT                       2.53% flat; 19.44% spine, 19.60% flat
wells                                    3,836 n-wells, 20,782 taps, none without a tap
spares                                   pass; on the patched top 15 in use in groups 43 to 46, and the check fails on a used spare left out of eco/patch.tsv and on a free spare given a load
flat timing, func                        setup +23.4 ps SS, hold +20.3 SS and +6.4 FF; boundary hold 52.0 and 28.6 ps
clock figures                            taps 277.9 to 278.7 ps, spread 0.8 ps; 484.4 ps and 83.9 ps over both levels
spine one-cycle paths                    least 33.6 ps, lane 7's port skid valid
top drop (make top-ir)                   1.46% VDD, 1.30% VSS; 1.53% and 1.65% with the slices
patch windows                            23 of the sample's 346 drc windows hold the patch's wires
======================================== ==========================================

Release
-------

.. code-block:: text

   SIGNOFF FAIL bsc_top_eco (not signed off): 29 passed; failed: ir, lvs; not applicable: antenna, rebuilt, faults

``--release`` on the patched top, in build/signoff/bsc_top_eco_release with ``-j 3`` beside the counting run's sign-off of both tops, took 88 minutes. It fails on ir and lvs only, with the figures above, since the release bars count an open row as a failure, as at the frozen top in run release-1.1. frozen, structure, equiv, rtl, bench, mutants and record passed.

Drc samples
-----------

The drc item of the patched top ran the deck on 346 of the die's 1,728 windows, with 0 judged and 145,172 stock markers. ``make patch-windows`` reads which windows each sample took and which of them hold wires of the patch's 34 nets: 23 of the 346 do, along the patch's route from the decode at y = 693 to 713 um down the column of groups 43 to 46 to y = 624 um. No further seed was run, since the first sample held the patch.
