source flow/bsc_slice/setup.tcl

set design bsc_slice_k24
set design_json designs/bsc_slice_k24.json

# floorplan
# release 1.1's height and arrangement, widened to 53% at the start of
# placement: 4,275.5 um2 of cells at 108.432 um gave 51.56% (run k24-place-1)
set die_width 107.136

# synthesis
# with SLVT, abc gave 27.7% of the cells in it (run k24-synth-1)
set synth_flavours {LVT RVT}
