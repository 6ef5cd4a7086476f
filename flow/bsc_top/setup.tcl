set design bsc_top
set design_json design.json
set slice_master bsc_slice
set signoff_config signoff/bsc_top.toml

# folders
set build_dir build/bsc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
}
set slice_dir build/bsc_slice
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_dir $::env(SLICE_VIEWS)
}
set netlist $build_dir/1_synth.v
set sdc_flow constraints/bsc_top_flow.sdc
if {[info exists ::env(TOP_SDC)]} {
  set sdc_flow $::env(TOP_SDC)
}
set slice_lef $slice_dir/$slice_master.lef
# every repair, the ECO's included, closes the spine side of the slice ports
# to the slice's budgets (flow/bsc_top/budget_view.py). The ECO's reports and
# the views take the slice's own timing, as sign-off does.
set slice_lib $slice_dir/${slice_master}_SS_budget.lib

# synthesis
set clock_period 1000
set flavours {LVT RVT SLVT}
set blackboxes [list $slice_master]
set keep_units {
  bsc_reset_pipe bsc_lane_pipe bsc_control_decode bsc_symbol_table bsc_egress_merge
}
set map_arrays_first 1

# floorplan
set spine_width 30.24
set band_height 15.12
set slice_halo 1.08
set edge_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer M5
set pin_pitch 0.192
set pin_length 0.288
set lane_gap 0.96

# power grid
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 20.0
set m9_width 2.0
set m9_pitch 20.0
set m9_offset 9.072
set bump_pitch 40.0
set bump_pad 16.0
set bump_centred 0

# placement
set place_density 0.55
set scan_chains 4
set scan_chain_limit 1600
set first_scan_chain 32
set scan_enable_fanout 16
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set signal_layers M2-M7
# the h-tree stays on m6 and m7. with m4 and m5 allowed, global routing moved
# the trunk down and the taps arrived 35 ps later, past the 320 ps budget.
set clock_layers M6-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# routing and repair, for the common stages
set dont_use $dont_use_cells
set min_layer M2
set max_layer M7
set min_clock_layer M6
# extraction read 11 ps worse than the global-route estimate (run top-signoff-1)
set setup_margin 20
set hold_margin 10
set hold_buffer_limit 30
set routing_adjustment 0.25
set route_iterations 20

# the slices' timing views join each corner
rename read_corners read_cell_corners
proc read_corners {flavours} {
  global slice_dir slice_lib slice_master
  read_cell_corners $flavours
  read_liberty -corner slow $slice_lib
  read_liberty -corner fast $slice_dir/${slice_master}_FF.lib
}
