source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set label $::env(ECO_LABEL)

read_db $database
set slice_budget_lib $slice_lib
set slice_lib $slice_dir/${slice_master}_SS.lib
read_corners $flavours
set ::clock_tree_built 1

# the tech lef has no via resistance, so extraction takes the platform's
# figures (setRC.tcl, kilohm there). extraction drops the router's patches,
# so this session never writes the database.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set report {}
set met [file rootname $spef].met
file delete $met
set misses 0
foreach mode {func shift} {
  read_sdc constraints/bsc_top_$mode.sdc
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  if {$setup < 0 || $hold < 0 || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    incr misses
  }
  lappend report [format "%s: %-5s setup at SS %7.1f ps (tns %8.1f), hold at FF %6.1f ps, slew over limit %d pins, cap %d pins" \
    $label $mode $setup $total $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set prefix [file rootname $spef]_$mode
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow \
    -fields {fanout cap slew} > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}
# spine side of the slice inputs against the budget that flat timing holds
# them to, which the real view does not see
read_sdc constraints/bsc_top_func.sdc
source [file rootname $::slice_budget_lib].tcl
set worst_input ""
foreach slice [get_cells -filter "ref_name == $slice_master" u_slice_*] {
  set clock [get_property [get_pins [get_full_name $slice]/clk] arrival_max_rise]
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![string match in_* $port] && ![string match cfg_* $port] && $port ni {section_ready rst_n}} {
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        continue
      }
      set outside [expr {$arrival - $clock - $slice_input_reference}]
      if {$worst_input eq "" || $outside > [lindex $worst_input 0]} {
        set worst_input [list $outside [get_full_name $pin]]
      }
    }
  }
}
if {$worst_input eq ""} {
  error "no timed slice input"
}
lassign $worst_input outside pin
if {$outside > $slice_input_budget} {
  incr misses
}
lappend report [format "%s: slice inputs at SS %6.1f ps outside at %s, budget %.1f ps" $label $outside $pin $slice_input_budget]

set handle [open $build_dir/5_3_eco.rpt a]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

# the make target stops its rounds at a database that meets every check here
if {$misses == 0} {
  close [open $met w]
}
