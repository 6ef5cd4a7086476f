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
