Run release-1.3
===============

Run release-1.3 built release 1.3 from an empty build folder on a new machine: ``make gds THREADS=8`` for the slice, ``make top-gds THREADS=8 TOP_THREADS=8`` for the top, and ``signoff run`` on the slice. The top's repair rounds had not ended when the run was stopped, so its sign-off and the project's checks of the top were not reached. The sources and flow files were those of commits 68ca218 and 7cc2039; no later commit changes rtl/, flow/ or constraints/. The derivative's top was laid out at the same time at 7 threads, so the two tops shared the 15 cores from placement on.

Slice
-----

The slice's RTL, flow and thread count are release 1.1's, and the rebuild gave its recorded figures: ``signoff run signoff/bsc_slice.toml -j 3``

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=27016 bench_header_latency_cycles=9 bench_group_cycles=768 bench_short_group_cycles=383 synth_cells=26258 die_area_um2=17397 core_area_um2=17342 cell_area_um2=3994.5 wire_length_um=2.1026e+05 power_mw=46.421 period_ns=1 setup_slack_ns=0.088468 hold_slack_ns=0.006365 timed_endpoints=21022 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS bsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top layout
----------

.. list-table:: stages of the top, SS with 5% OCV
   :header-rows: 1

   * - stage
     - release 1.3
     - derivative
   * - synthesis
     - 24,901 cells, 6,056 flops (release 1.1: 24,883)
     - the same spine netlist
   * - placement, estimate
     - 28,478 spine cells, 17.7%; setup -45.4 ps
     - 28,430 spine cells, 17.5%; setup -63.2 ps
   * - tree and repair, estimate
     - taps 290.2 to 290.6 ps (0.4 ps spread); setup -9.3 ps, hold +10.0 ps at FF; 3,104 hold buffers
     - taps 290.3 to 290.6 ps (0.3 ps); setup -16.2 ps, hold +10.0 ps; 3,165 hold buffers
   * - global route
     - no overflow, setup -6.5 ps, 675,798 um
     - no overflow after 12 extra iterations, no tree rule taken off, setup -15.0 ps, 689,384 um
   * - detailed route and extraction
     - 0 violations; setup -44.6 ps, hold +2.7 ps, 54 slew pins
     - 0 violations; setup +12.0 ps, hold +0.6 ps, no slew pin

Repair rounds
-------------

The top's repair stage (``top-eco``) repairs slew, setup and hold on the routed database's own extraction, destroys the wires of every net and routes them again from the kept guides, in two rounds and a third where the second leaves a miss. Each round took 40 to 55 minutes with both tops routing at once.

.. code-block:: text

   release 1.3
   round 1, before: func  setup at SS   -44.6 ps (tns    -67.7), hold at FF    2.7 ps, slew over limit 54 pins, cap 0 pins
   eco: 247 cells added, resized or moved, 0 removed
   round 1, after: func  setup at SS    -5.0 ps (tns     -5.0), hold at FF    8.6 ps, slew over limit 0 pins, cap 0 pins
   eco: 88 cells added, resized or moved, 0 removed
   round 2, after: func  setup at SS    -4.6 ps (tns     -9.8), hold at FF    9.0 ps, slew over limit 0 pins, cap 0 pins
   derivative
   round 1, before: func  setup at SS    12.0 ps (tns      0.0), hold at FF    0.6 ps, slew over limit 0 pins, cap 0 pins
   eco: 205 cells added, resized or moved, 0 removed
   round 1, after: func  setup at SS     4.3 ps (tns      0.0), hold at FF    8.6 ps, slew over limit 0 pins, cap 0 pins

After round 1 the release top's worst path was release 1.1's tightest spine path, lane 7's port skid valid into its port register (-5.0 ps; 33.6 ps in release 1.1). After round 2 it was ``egress_ready`` into ``u_egress_merge.egress_data[8]``: the input's 500 ps budget, three hold buffers and the port buffer, a NOR2x1, a BUFx10 with 20 loads and a buffer that repair put on the wire (``wire17972``, BUFx16f) driving 95 loads and 64 fF, after which the AND2x2 of bit 8 arrives 148.5 ps later at the far end of the net. The register is clocked at 413.1 ps through a leaf copy with one load on slice 6's spine tree, 69.7 ps before the register that the input's budget counts from (482.8 ps), so the input path gives up that skew. Every round also reports ``net3829 left to repair, 6 late loads over 371 um``. Why release 1.1's layout had margin on this input and this one does not was not read. The third round had started and the sign-off had not run when the run was stopped at the end of the working time; the databases of rounds 1 and 2 are in the build folder.

Not yet run on release 1.3's top: the command, the project's checks on the final layout, flat timing, the views and the pictures.
