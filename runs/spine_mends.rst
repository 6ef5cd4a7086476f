Runs spine-mend-bench-1 and scan-func-1
=======================================

Two faults of the spine, present in release 1.1's top, release 1.2's patched top and the derivative's first pass, mended in the RTL of commit 68ca218 and the top's place step of commit 7cc2039.

Symbol end after 17 or 34 groups
--------------------------------

The lane pipe set ``short_group`` at a group's last word for the next group (``g`` of 136 or 273) and did not clear it with a symbol-start word. A lane 0 symbol of exactly 17 groups, or a lane 1 symbol of exactly 34, left the flag set, and the start word and the first group of the next symbol went to the slice with ``in_short`` high. The slice then sent a single-PRB section for a full group and held the lane. The mend clears the flag with the start word and sends the start word with ``in_short`` low.

Run spine-mend-bench-1 is the top bench's ``range`` run, whose case now ends lane 0's first symbol after 17 groups and lane 1's after 34 and checks each such lane's next section (header and length against the model, a wait of at most 16 cycles at ``lane_ready``, the section's end within 768 cycles of the group's last word). It was built with Verilator as the command builds the bench, with ``rtl/bsc_lane_pipe.sv`` of commit 3af42e7 in place of the mended one:

.. code-block:: text

   K = 12, lane pipe of 3af42e7
   error cycle 13471: slice 0 opened its second symbol with header 019000000008c910 (group 0, PRB count 1), expected 019000000010c910
   BENCH FAIL (11 errors)
   K = 12, lane pipe of 3af42e7, scratch case with 16 groups on lane 0
   error cycle 26527: slice 1 opened its second symbol with header 019000008048c910 (group 1, PRB count 1), expected 019000008050c910
   BENCH FAIL (13 errors)
   K = 24, lane pipe of 3af42e7
   error cycle 13472: lane_ready[0] low for 17 cycles at word 387 of the first group of the lane's second symbol
   BENCH FAIL (1 errors)
   K = 24, scratch case with 16 groups on lane 0
   error cycle 26528: lane_ready[1] low for 17 cycles at word 387 ...
   BENCH FAIL (1 errors)

On the mended RTL the run passes at both K (``header 019000000010c910, 86 words`` and ``header 019000008050c910, 86 words`` at K = 12; 170 words at K = 24), and so do the other 11 runs of each top bench. The run takes 35,186 cycles at K = 12. The check keeps the bench at the command's limit of 12 runs; a 13th run failed the design item (``bench/runs: 13 runs (at most 12)``), and an ``[[extra_bench]]`` entry is not run by the bench item, so the check joined the ``range`` run, whose checks do not depend on symbol lengths. A case without such a lane makes the ``range`` run fail (``case range has no lane whose first symbol ends before group 136 or 273``). The bounds assume ``egress_ready`` high, as in the ``range`` run.

Scan outputs in func
--------------------

The top's place step connected ``scan_out[32+i]`` to the QN net of spine chain ``i``'s last flop, replacing the RTL's tie, so in func the port followed a functional register. The sign-off command's ``[[inserted]]`` entry leaves the scan ports out of its comparisons, and no check saw it. The place step now drives each spine chain's output through an AND2x2 with ``scan_en``.

Run scan-func-1 ran ``checks/scan_func.py`` (``make scan-func``) on the netlist written from two placements of release 1.3's floorplan: one by the place step of commit 3af42e7 (build/scanfail), one by the mended step (the release build), and on the derivative's placement:

.. code-block:: text

   FAIL  scan_out[32] unknown in func
   FAIL  scan_out[33] unknown in func
   FAIL  scan_out[34] unknown in func
   FAIL  scan_out[35] unknown in func
   bsc_top build/scanfunc_try/scanfail.v: 64 cycles, 64 scan_in changes, 32 of 36 scan_out bits constant, scan_en low, free: bsc_slice and every other input
   scan-func: failed
   bsc_top build/scanfunc_try/bsc_top.v: 64 cycles, 64 scan_in changes, 36 of 36 scan_out bits constant, scan_en low, free: bsc_slice and every other input
   scan-func: passed
   bsc_top_k24 build/scanfunc_try/k24.v: 64 cycles, 64 scan_in changes, 36 of 36 scan_out bits constant, scan_en low, free: bsc_slice_k24 and every other input
   scan-func: passed

The check simulates the netlist in Icarus with the kit's cell models, ``scan_en`` and ``test_mode`` low, ``clk`` running, every bit of ``scan_in`` toggled each cycle, and every other input and every slice output unknown, so a bit that it finds known and constant is constant for any state and input in func. The failure was seen on a placement, not on the final netlists of the delivered tops, whose builds were not at hand. ``make scan-func`` is part of ``make checks`` and ``make checks-k24`` and reads the final database there; it has not yet run on release 1.3's or the derivative's final layout. The first version of the script counted 21 constant bits through ``$countones`` on the passing netlist while naming no miss; the count is now taken bit by bit.
