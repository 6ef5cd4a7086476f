Top ECO stage on the routed database
====================================

The top's long spine nets read slower once extracted than in the global-route estimate. Run top-exp-1 missed setup by 12.0 ps and the slew limit on 138 pins at SS although global routing had read +30.6 ps and no slew miss (runs/top_slew_limits.rst). The ECO stage repairs on the routed database with its own extraction and routes the result again. Four trials on scratch databases set its form (runs top-eco-1 to top-eco-4).

Run top-eco-1 extracted in the ECO session, repaired, rerouted the changed nets incrementally and then ran the detailed router. Its first pass grew to 1.3 million markers, because the router takes every net with guides as its own to route and the routed database still held the global router's guides of every net. Run top-eco-2 kept guides only on the nets without wires and still reached 541,000 markers in the first pass:

.. code-block:: text

   eco: 284 nets to route
       Completing 10% with 8320 violations.
       Completing 20% with 541297 violations.

Extraction drops the router's patches from the database (as ``signoff help layout`` warns), so every patched via end in the die met the router's check again. Run top-eco-3 moved the extraction into a session of its own, and the first pass began with one marker. It was then stopped by the machine's memory limit beside another route (18.9 GB).

Run top-eco-4, on the build of run top-route-4 (band and port regions, leaf copies, no slew limit in the flow SDC), read before the repair:

.. code-block:: text

   before: func  setup at SS   -73.2 ps (tns   -403.7), hold at FF    4.3 ps, slew over limit 116 pins, cap 0 pins
   before: shift setup at SS  6066.8 ps (tns      0.0), hold at FF    4.4 ps, slew over limit 116 pins, cap 0 pins

Repair found 62 slew misses and fixed them with 27 buffers and 24 resized cells, brought setup to +9.0 ps by resizing 19 cells, and inserted 130 hold buffers. The router's passes went from 4,106 markers to 234, and stopped in the third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_merge.upper_data\[194\]$_DFFE_PN_/SI does not have access point

That scan input's net was not changed by the repair. The stage now routes every signal net again on its guides after the repair, which costs about as much as the first detailed route but needs no pin access of its own.

============================= =========== ========= ============= =========
figure                        top-eco-1   top-eco-2 top-eco-3     top-eco-4
============================= =========== ========= ============= =========
extraction in the ECO session yes         yes       no            no
guides kept                   all nets    unrouted  unrouted      unrouted
markers after the first pass  1.3 million stopped   stopped       4,106
result                        stopped     stopped   out of memory DRT-1231
============================= =========== ========= ============= =========

Not judged on these trials: the routed result, since none finished.

Later rounds
------------

The stage's first full run (closure-1, runs/closure_1.rst) took the top from -27.6 ps and 50 slew misses to -2.7 ps and 12 misses in one round, with every signal rerouted in about 30 minutes and no router marker left. A second round on that database (run top-eco-6) read +15.4 ps and 9 slew misses at SS. Seven of those sit on the scan enable tree, whose nets repair passes over because both sign-off SDCs hold ``scan_en`` constant. The stage therefore runs two rounds, and repairs slew under the flow SDC, which leaves ``scan_en`` free, with a 10% margin for the reroute's shift (run top-eco-7).

A third round on the database of run top-eco-6, with slew repaired under the flow SDC (run top-eco-7), fixed the scan enable tree and left 3 misses at SS:

.. code-block:: text

   before: func  setup at SS    15.4 ps (tns      0.0), hold at FF    8.0 ps, slew over limit 9 pins, cap 0 pins
   after: func  setup at SS    14.8 ps (tns      0.0), hold at FF    8.9 ps, slew over limit 3 pins, cap 0 pins
   fail slew/func/SS: 3 pins over; worst _34596_/A1 0.3494 ns (at most 0.32), place10472/A 0.3307 ns (at most 0.32)

Two of them, _34596_/A1 and _34594_/A, are driven by wire17052, a buffer that the same round inserted, whose net had no parasitics during repair (EST-0027, wire load models), so its slew was judged too low. The third, place10472/A, has missed by 9 to 11 ps after every round, and its cause was not found. Not run on rounds 6 and 7: every check of the command but slack, electrical and clocks, and the project's checks.

Parasitics of the repair's own buffers
--------------------------------------

Run eco-est-1 repeated the repair of run top-eco-7 on its database and extraction, without writing a database, to find why its slew misses survived. With only the extraction read, OpenROAD's repair has no parasitics source of its own, so every net that it adds or changes is judged with no wire at all:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With ``estimate_parasitics -placement`` run ahead of ``read_spef``, the warning went, the extracted slews still stood for the untouched nets (place10472/A read 330.7 ps before the repair, as in sign-off), and the repair's own nets got a placement estimate. The two misses on wire17052 were then fixed. place10472/A was not: its net is a BUFx6f driving 139 um of wire (4.9 kohm and 31.5 fF in the extraction) to one far load, and the repair's buffering model, built from the placement estimate, finds no slew miss there. Sizing the driver does not help against the wire's own resistance, which is why the pin missed by 9 to 11 ps after every round.

The ECO stage now runs the placement estimate first and, after the repair, puts a BUFx4f halfway along every net whose far loads stay over 288 ps (90% of the limit) and lie within 20 um of each other. In the same trial (run eco-est-2) that split seven nets, place10472/A and two slice ``scan_en`` pins among them, and left ``test_mode`` to the repair, whose six slice loads lie 371 um apart:

.. code-block:: text

   eco: net4745 left to repair, 6 late loads over 371 um, 342.643 um from the driver
   eco: net10473 split halfway to place10472/A, 139.426 um from the driver
   eco: scan_enable_0_10 split halfway to u_slice_4/scan_en, 161.34 um from the driver

A first form that buffered each far load on its own also split ``test_mode``, and the estimate of the split net then read 638 ps at the new buffer's input and 520 ps at u_slice_6/test_mode, so nets whose late loads lie apart are left alone. Any net whose pins the session changes gets the placement estimate, which is pessimistic on long nets (``test_mode`` read up to 960 ps at the end of the trial against under 320 ps extracted); the reroute and extraction after the stage decide. The effect on the routed result is measured in the next whole run.
