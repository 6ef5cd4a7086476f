Lane ready registered every second row
======================================

Runs closure-5 and closure-6 missed setup at the top by 21.4 and 20.0 ps on the ready paths of lanes 6 and 7 (runs/closure_5.rst, runs/closure_6.rst). In both, the lane's port skid register beside its slice moved every row register of the lane and the head of the lane in the north band in one cycle, about 570 um up the spine, and the ECO's rounds could not mend wires that its own estimates read up to 62 ps too fast. Three different attempts on the flow's side did not close it: resistance-aware global routing (run grt-res-aware-1), splitting the extracted long wires in further ECO rounds (run eco-split-1, -32.3 ps), and clocking the skid registers earlier (run top-skid-clock-1, and closure-6 with -20.0 ps).

The fix is in the lane pipe (rtl/bsc_lane_pipe.sv). Every second row register counted from the north became a skid pair with its own registered ready, and the single row registers move on the ready of the pair or port register below them. No ready then runs further than two slice rows. The first form, a pair on every row register, stopped the top's placement, since the spine's flops no longer fit its four scan chains:

.. code-block:: text

   Error: place.tcl, 44 6481 flops need chains of 1621, over 1600

With a pair on every second row only lanes 4 to 7 get one, and synthesis gives 24,971 spine cells and 5,935 flops (closure-6: 23,783 and 5,657), chains of 1,484.

Run lane-ready-1 took that RTL from synthesis through the top's ECO in a scratch clone of commit 22c7517 with the lane pipe of commit 69609eb, the slice's databases taken from closure-6 (the slice's RTL and flow did not change). Before the flow it ran ``signoff run signoff/bsc_top.toml --only lock,design,bench`` and ``--only coverage,mutants``: every bench test passes (``bench_group_cycles`` 768), coverage passes, and the mutants item passes with the same two survivors as before (the top-K fill constant and the symbol-start load of the metric shift, see the README).

At the tree the ready paths of lanes 4 to 7 had 245.9, 275.1, 125.9 and 141.4 ps on the estimate, against 72.3, 94.5, -3.0 and -9.5 ps in closure-6, so the clock stage moved no skid register. Global routing read -7.82 ps (tns -1,718.7 ps) on the budget view, the worst on the lane inputs' budget from the port registers, with 9.96 ps of hold and no overflow. On the routed database, extracted:

.. code-block:: text

   round 1, before: func  setup at SS   -29.9 ps (tns    -62.9), hold at FF    0.7 ps, slew over limit 47 pins, cap 0 pins
   round 1, after: func  setup at SS     0.9 ps (tns      0.0), hold at FF    9.1 ps, slew over limit 66 pins, cap 0 pins
   round 2, after: func  setup at SS    10.1 ps (tns      0.0), hold at FF    8.4 ps, slew over limit 0 pins, cap 0 pins

Before the ECO the four failing endpoints were bits of lane 7's symbol table pointer, reached from the lane's head register through the take logic, which now waits on the ready of the lane's skid pair one row down.

============================================ ================ ================
figure                                       closure-6        lane-ready-1
============================================ ================ ================
spine cells, synthesis                       23,783           24,971
spine flops                                  5,657            5,935
lowest ready slack after the tree (ps)       -9.5             125.9
setup at global route, budget view (ps)      -4.32            -7.82
setup before the ECO, extracted (ps)         -76.5            -29.9
tns before the ECO (ps)                      -1,693.0         -62.9
setup after the first ECO round (ps)         -38.7            +0.9
hold at FF after the first round (ps)        +8.6             +9.1
slew misses after the first round            0                66
setup after the ECO (ps)                     -20.0, 3 rounds  +10.1, 2 rounds
hold at FF after the ECO (ps)                +8.6             +8.4
slew misses after the ECO                    37               0
============================================ ================ ================

The ECO stopped after its second round, since that round left no miss. On the final database of the trial, ``signoff run signoff/bsc_top.toml --only slack,electrical,clocks`` passes every timing item, electrical and clocks, and fails only on the pending row that the miss had needed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 219 s
   FAIL  slack        30 of 31 items passed, 219 s
           fail pending/*: nothing fails under the pending row bsc_top:slack: remove the row
   PASS  clocks       10 of 10 items passed, 431 s
   figures: period_ns=1 setup_slack_ns=0.010053 hold_slack_ns=0.008381

The row was removed.

The project's flat timing and clock figures on that database, with closure-6's slice netlist and extraction at each copy (``make flat-timing clock-figures`` with CHECK_TOP_SIGNOFF set to the trial's sign-off folder):

.. code-block:: text

   flat timing, func at SS
   pass  setup worst slack 10.1 ps, total 0.0 ps
   pass  hold worst slack 12.0 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 64.0 ps, 0 negative
   FAIL  slice budget in_* cfg_* (input, setup): 153.4 ps outside at u_slice_2/in_data[40] against 150.0 ps, margin -3.4 ps
   pass  slice budget in_ready (output, setup): 133.0 ps outside at u_slice_1/in_ready against 150.0 ps, margin 17.0 ps
   pass  slice budget section_ready (input, setup): 148.3 ps outside at u_slice_4/section_ready against 150.0 ps, margin 1.7 ps
   flat timing, func at FF
   pass  hold worst slack 6.8 ps, total 0.0 ps
   pass  boundary hold: 3216 paths, worst 34.7 ps, 0 negative
   pass  insertion at most 490.6 ps, at u_lane_pipe_1.in_data[61]$_DFFE_PP_/CLK (limit 595 ps)
   pass  skew over both levels 97.3 ps, from u_lane_pipe_6.port_skid[57]$_DFF_P_/CLK at 393.3 ps (limit 100 ps)
   pass  spread between the 8 taps 17.5 ps (limit 20 ps)

Flat timing fails on one slice budget. The ECO judges the slices' ports on the budget view while it repairs, but it stops once the top meets its own views, and after the second round the budget view still read -14.05 ps (729 endpoints, most of them ``in_ready`` at lanes 1 and 2, which flat timing passes with 17.0 ps). The lane inputs of slice 2 came out 3.4 ps over their budget. The clock figures pass with less room than in closure-5 (skew 97.3 against 72.0 ps, tap spread 17.5 against 6.4 ps): the taps of row 0 arrive at 289.4 ps and the others at 272.0 to 275.6 ps.

The trial's clone still held the clock stage's skid register rule of closure-6, which moved no register here (every ready path had more than 50 ps), and the rule was then taken out of the flow (runs/closure_6.rst). Not run on the trial: the rest of the command's checks (among them drc, lvs, ir and the merged GDS), the scan shift simulation and the four-state reset simulation on its netlist, and the hand-off views. A whole ``make signoff`` from a clean checkout is the next run.
