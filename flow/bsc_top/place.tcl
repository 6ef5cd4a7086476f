source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
source flow/scan.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach file [concat [cell_libraries SS $flavours] [macro_libraries]] {
  read_liberty $file
}
read_liberty $slice_lib
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
read_sdc $sdc_flow
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# slice arcs come from its timing model, so the placer sees the boundary paths;
# the repair inside timing-driven placement would string scan_en into a chain
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# the region only steers global placement, so that legalization can also
# place the buffers that the timing-driven passes added inside it
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# one tie cell beside each constant input: one cell had tied the lane number
# of several slices and had 640 ps of slew (run top-signoff-1)
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

# spares take their own tie cells, after the design's are repaired
source flow/spares.tcl

# spine scan chains, north to south: scan_in is on the north edge and scan_out on
# the south edge, so each chain takes one strip of the spine by x and runs down it
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set length [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
  error "[llength $flops] flops need chains of $length, over $scan_chain_limit"
}
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set strip [lsort -integer -decreasing -index 2 $strip]
  set port [expr {$first_scan_chain + $chain}]

  set source [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop $strip {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # the port is held low in func as the rtl holds the slices' ports: the
  # chain's end reaches it through an and with scan_en
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$port]
  lassign [[lindex $strip end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$port]
  [$gate findITerm Y] connect $gated

  # the rtl ties the port low until the chain is stitched, through a buffer
  # that keeps the port's name, so the cells are removed back to the tie
  set output [$block findBTerm "scan_out\[$port\]"]
  set net [$output getNet]
  $output disconnect
  $output connect $gated
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} break
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  utl::report "chain $port: [llength $strip] flops"
}
buffer_scan_enable $scan_enable_fanout $scan_enable_buffer


estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# report
set cell_count 0
set cell_area 0.0
set tap_count 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $tap_cell} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / $row_area}]

set report [open $build_dir/3_place.rpt w]
puts $report [format "spine cells          %d" $cell_count]
puts $report [format "spine cell area      %.1f um2" $cell_area]
puts $report [format "taps and end caps    %d, %.1f um2" $tap_count $tap_area]
puts $report [format "row area             %.1f um2" $row_area]
puts $report [format "utilization          %.1f %%" $utilization]
puts $report [format "setup wns at SS      %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "setup tns at SS      %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
puts [exec cat $build_dir/3_place.rpt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt
