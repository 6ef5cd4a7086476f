source flow/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/4_cts.odb
read_corners $flavours
set ::clock_tree_built 1
read_sdc $sdc_flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# repair on routed parasitics, then reroute what moved
estimate_parasitics -global_routing
global_route -start_incremental
# extraction reads slews a few percent above the global-route estimate
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $out/5_1_grt.odb
