set design bsc_slice
set design_json designs/bsc_slice.json

# synthesis
set clock_period 1000
set flavours {LVT RVT SLVT}
set keep_units {
  bsc_slice_ingress bsc_sample_store bsc_energy bsc_history
  bsc_topk bsc_readout bsc_bfp bsc_section_tx
}
set map_arrays_first 0

# floorplan
set sdc_flow constraints/bsc_slice_flow.sdc
set die_width 101.952
set die_height 170.64
set core_margin 0.27
set channel_width 7.0
set macro_halo 1.08
set grid_halo 0.27
set pin_layer M4
set pin_pitch 0.192
set tap_distance 25
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# placement
set place_density 0.62
set scan_chains 4
set scan_chain_limit 1600
set scan_enable_fanout 16
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set min_layer M2
set max_layer M5

# clock tree and repair
set min_clock_layer M4
set setup_margin 0
set hold_margin 10
set hold_buffer_limit 30

# routing
set routing_adjustment 0.25
set route_iterations 20
