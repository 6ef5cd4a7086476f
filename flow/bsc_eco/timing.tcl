source flow/platform.tcl
source flow/bsc_top/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corner $::env(CORNER)
set spef $::env(TIMING_SPEF)
set prefix $::env(TIMING_PREFIX)

# one corner a session, with the slice's own view, as sign-off times it
read_db $::env(TIMING_DB)
define_corners $corner
foreach file [concat [cell_libraries $corner $flavours] [macro_libraries] [list $slice_dir/bsc_slice_$corner.lib]] {
  read_liberty -corner $corner $file
}

# sign-off's extraction: the kit's rules, and the via resistances that the
# tech LEF lacks. Extraction drops the router's patches, so this session
# never writes the database.
if {[info exists ::env(TIMING_EXTRACT)]} {
  set via_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef
# the SDC propagates the clock once the tree is built
set ::clock_tree_built 1

# the patch's nets
set nets {}
set handle [open $::env(TIMING_NETS)]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend nets [lindex [split $line \t] 0]
  }
}
close $handle

set scene [sta::find_scene $corner]
set failures {}
set through [get_pins _22571_/Y]
set summary [open $prefix.txt w]
set electrical [open ${prefix}_nets.txt w]
foreach mode {func shift} {
  read_sdc constraints/bsc_top_$mode.sdc
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set path_setup [get_property $through slack_max]
  set path_hold [get_property $through slack_min]
  puts $summary [format "%s %s setup %.1f tns %.1f hold %.1f patch_setup %.1f patch_hold %.1f slew_pins %d cap_pins %d" \
    $corner $mode $setup $total $hold $path_setup $path_hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  if {$setup < 0 || $hold < 0 || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend failures "$corner $mode: setup $setup, hold $hold, slew or capacitance over the limit"
  }
  # the patched path keeps 30 ps of setup in hand for the final extraction
  if {$path_setup < 30} {
    lappend failures "$corner $mode: setup through [get_full_name $through] is $path_setup ps"
  }

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_${mode}_hold.rpt
  report_checks -through $through -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > ${prefix}_${mode}_patch.rpt
  report_checks -through $through -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 >> ${prefix}_${mode}_patch.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_${mode}_electrical.rpt

  # slew at every pin and load on every driver of those nets, against the
  # Liberty limits (no SDC sets one)
  foreach name $nets {
    set net [get_nets $name]
    if {$net eq ""} {
      continue
    }
    set worst_slew 0.0
    set limit_slew -
    set limit_cap -
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
      if {[get_property $pin direction] eq "output"} {
        set driver [get_full_name $pin]
      }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -verbose -digits 1
    set checks [sta::redirect_string_end]
    set capacitance [expr {[$net capacitance $scene max] * 1e15}]
    regexp -line {^max slew\s+([0-9.]+)} $checks -> limit_slew
    regexp -line {^max capacitance\s+([0-9.]+)} $checks -> limit_cap
    if {$worst_slew > $limit_slew || ($limit_cap ne "-" && $capacitance > $limit_cap)} {
      lappend failures "$corner $mode: $name at slew $worst_slew ps, $capacitance fF"
    }
    puts $electrical [format "%s %-5s %-24s %-26s slew %6.1f limit %s cap %5.1f limit %s" $corner $mode $name $driver $worst_slew $limit_slew $capacitance $limit_cap]
  }
}
close $electrical

foreach failure $failures {
  puts $summary "FAIL  $failure"
}
close $summary
puts [exec cat $prefix.txt]
if {[llength $failures] > 0} {
  error "timing: [llength $failures] checks failed"
}
