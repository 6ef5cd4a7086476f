RTL freeze
==========

The RTL of both levels is frozen as of commit a6d7ffa (git tree bf31ff05 of rtl/). The first full pass through layout and sign-off (runs slice-signoff-3 and top-signoff-1) called for no change to it: every failure of those runs lies in the flow, the constraints or the layout. From here an RTL change needs a reason from a report, a review or a failing test, and is recorded in this folder.

The slice outline follows from the plan's rule, 53% utilization at the start of placement, with the frozen RTL at K = 12:

.. table::

   ========================================= ======================
   figure                                    value
   ========================================= ======================
   slice cells after synthesis, with scan    26,266 (4,674 flops)
   cell area at the start of placement       3,829 um2
   utilization at the start of placement     53.25%
   slice outline                             101.952 x 170.64 um
   die outline                               234.144 x 712.8 um
   ========================================= ======================

The outline derivation is in doc/plan.rst (Floorplan figures). The utilization is measured by tests/check_floorplan.tcl in CI on every landing.
