Run release-rebuild-1
=====================

Run release-rebuild-1 shows that release 1.1 and 1.2 build to the same results with the flow, checks and make files generalized for the derivative. It ran ``make top-gds THREADS=8 TOP_THREADS=8`` and then ``make eco-layout THREADS=8 TOP_THREADS=8`` on a clean clone of commit f3f9d62 with an empty build folder, and ``make same-build`` (checks/same_build.py) compared the result with the build of the counting run release-1.2, from commit 36a324a. Between the two commits the top's scripts and make file take the level names from variables (``TOP_SETUP``, ``top_name``, ``slice_name``), the checks take them from ``CHECK_SLICE_NAME`` and ``CHECK_TOP_NAME``, synthesis may map with fewer cell flavours than repair uses, and make signoff runs two lines. Release 1.1's and 1.2's make commands expand byte for byte as before.

.. code-block:: text

   pass  bsc_slice/1_synth.v: equal
   pass  bsc_slice/6_final.def: equal
   pass  bsc_slice/6_final.v: equal
   pass  bsc_slice/6_final.gds: no XOR difference
   pass  bsc_top/1_synth.v: equal
   pass  bsc_top/6_final.def: equal
   pass  bsc_top/6_final.v: equal
   pass  bsc_top/6_final.gds: no XOR difference
   pass  bsc_eco/1_patch.def: equal
   pass  bsc_eco/6_final.def: equal
   pass  bsc_eco/6_final.v: equal
   pass  bsc_eco/6_final.gds: no XOR difference
   builds equal

The synthesis netlists, the final DEFs and netlists of the slice, the frozen top and the patched top are equal byte for byte, and strmxor finds no difference between the GDS files. The top's ECO stage read the same figures in each round as in run release-1.2 (setup +23.4 ps and hold +9.3 ps after round 2). The layouts took 2 h 20 min at 8 threads while the derivative's top was laid out at 7 threads beside them. The sign-off runs and the project's checks were not run again, since their inputs are the same files.

The comparison was seen to fail on a reference whose slice DEF had one line changed and whose slice GDS was the derivative's:

.. code-block:: text

   FAIL  bsc_slice/6_final.def: differs
   FAIL  bsc_slice/6_final.gds: XOR differs (exit 1)

The floorplan's placement groups list their members in an order that follows the addresses of the database's objects, and it changes from run to run of the same script. The global placement and every later stage gave the same result here, as in the earlier counting runs.
