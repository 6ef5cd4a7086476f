First routing of the top
========================

The top was taken from synthesis through floorplan, placement, the H-tree, global and detailed routing and fill (``make top-final`` with four threads, run top-route-1) on the slice views written from an earlier slice clock tree, to try the grid on M8 and M9, the routing stages and the layout checks before the routed slice existed. Its timing figures therefore rest on a slice view that the current slice no longer matches.

The floorplan builds the grid of doc/plan.rst (Power grid) and writes the bump points from the M9 straps that it has built. It stopped once, as intended, while signoff/bsc_top.toml did not yet hold them:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   VDD: 6 bump columns, 108 bumps
   VSS: 6 bump columns, 102 bumps
   Error: floorplan.tcl, 283 signoff/bsc_top.toml does not hold the bumps of this grid

Global routing needed 23 extra iterations and ended with no overflow, at 13.3% of the resources (M3 52%, M5 38%, M6 0.8% and M7 2.1%, since M8 and M9 carry only power). After its repair setup was met by 3.6 ps at SS and hold by 9.7 ps at FF, on global-route parasitics. Detailed routing took 49 minutes and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9232.
   [INFO DRT-0199]   Number of violations = 1289.
   [INFO DRT-0199]   Number of violations = 847.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/bsc_top.toml --only placement,macros,grid,routing,antenna`` on this database passed placement, macros, routing and antenna (each failed only because its pending row was stale) and failed the grid:

.. code-block:: text

   fail pins: 146 supply pins are on no net of their kind (global_connect ties cells that were
        added late): htree_delay_7_110511/VDD, htree_delay_7_110511/VSS, ...

The 73 cells are the H-tree buffers and the spine's delay buffers, which the clock stage marks dont_touch so that repair leaves the tree alone, and global_connect passes over dont_touch cells (ODB-0383). The clock stage now runs global_connect before it marks them. Not run on this database: the timing, function, power, IR and deck checks, which wait for the top built on the routed slice's views.
