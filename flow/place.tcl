source flow/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/scan.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/2_floorplan.odb
foreach file [concat [cell_libraries SS $flavours] [macro_libraries]] {
  read_liberty $file
}
read_sdc $sdc_flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# the repair inside timing-driven placement would string scan_en into a chain
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

write_db $out/3_global.odb
source flow/spares.tcl

stitch_scan_chains $scan_chains $scan_chain_limit
buffer_scan_enable $scan_enable_fanout $scan_enable_buffer

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_wns
report_tns
report_design_area
report_cell_usage

# threshold flavours, SLVT at most a quarter of the cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict incr counts $tag
  }
}
set total [llength [[ord::get_db_block] getInsts]]
utl::report [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
write_db $out/3_place.odb
