source flow/bsc_top/setup.tcl

set design bsc_top_k24
set design_json designs/bsc_top_k24.json
set slice_master bsc_slice_k24
set signoff_config signoff/bsc_top_k24.toml

# folders
set build_dir build/bsc_top_k24
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
}
set slice_dir build/bsc_slice_k24
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_dir $::env(SLICE_VIEWS)
}
set netlist $build_dir/1_synth.v
set slice_lef $slice_dir/$slice_master.lef
set slice_lib $slice_dir/${slice_master}_SS_budget.lib

# synthesis
set blackboxes [list $slice_master]

# bumps centred on the wider die
set bump_centred 1

# the H-tree's branches run on M7 along the spine's centre line. Counted from
# the wider die's west edge, an M7 strap of each rail lay within 0.8 um of it,
# and global routing took the tree's rule off nine of its nets (run
# k24-top-route-1). Release 1.1's die middle is where the straps count from.
set grid_middle 117.072
