Second closure run, stopped at the final stage
==============================================

Run closure-2 is ``make signoff THREADS=8 TOP_THREADS=6`` on a fresh clone of commit bb12843 with an empty build folder. That commit runs two rounds of the ECO stage with the placement estimate under the extraction and the halfway buffers on long wires (runs/top_eco.rst). The slice and the top were rebuilt to the ECO stage in 1 hour 40 minutes. The top read -31.8 ps before the first round, as closure-1 read -27.6 ps.

The two rounds closed setup and the electrical limits in the ECO's own extraction:

.. code-block:: text

   round 1, before: func  setup at SS   -31.8 ps (tns    -79.8), hold at FF    5.9 ps, slew over limit 59 pins, cap 0 pins
   round 1, after: func  setup at SS     2.0 ps (tns      0.0), hold at FF    8.4 ps, slew over limit 1 pins, cap 0 pins
   round 2, after: func  setup at SS    12.1 ps (tns      0.0), hold at FF    8.8 ps, slew over limit 0 pins, cap 0 pins

The first round split five long nets halfway and left ``test_mode`` to the repair, and the second split none. The final stage then stopped before any sign-off check ran:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (5).
    _34632_ (INVx1_ASAP7_75t_R) overlaps _34609_ (INVx2_ASAP7_75t_R)
    _36046_ (INVx2_ASAP7_75t_R) overlaps PHY_EDGE_ROW_1579_2_Right_4162 (TAPCELL_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

All five cells were INVx1 in the routed database and INVx2 at the same origin after the first round. The ECO stage locks every cell it found before the repair, so that only new cells move in legalization, and a cell resized in place stays locked while it grows over its neighbour. The stage now frees each resized cell before legalizing and checks the placement itself (commit 0149dae). The placement estimate made the repair resize more drivers than before (180 cells changed in the first round), which is why the fault showed only now.

Not run in closure-2: the final stage, the GDS, the sign-off command and the project's checks.
