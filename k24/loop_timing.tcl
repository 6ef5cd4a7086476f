source flow/platform.tcl
source flow/bsc_slice_k24/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set database $::env(LOOP_DB)

read_db $database
foreach file [concat [cell_libraries SS $flavours] [macro_libraries]] {
  read_liberty $file
}
read_sdc constraints/bsc_slice_func.sdc
source $platform_dir/setRC.tcl
# no parasitics at the floorplan, the placement estimate, or the routed extraction
if {[info exists ::env(LOOP_SPEF)]} {
  read_spef $::env(LOOP_SPEF)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(LOOP_ESTIMATE)] && $::env(LOOP_ESTIMATE)} {
  estimate_parasitics -placement
}

# the list's registers, and the candidates' key registers in the history unit
set entries [get_cells {u_topk.entry_key* u_topk.entry_beam*}]
set keys [get_cells {u_history.even_key* u_history.odd_key* u_history.key_index*}]
if {[llength $entries] == 0 || [llength $keys] == 0} {
  error "no list or key registers found: [llength $entries] and [llength $keys]"
}
puts "list registers [llength $entries], key registers [llength $keys]"

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "$label: no path"
  }
  set path [lindex $paths 0]
  puts [format "%-10s slack %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $path
}

worst loop -from $entries -to $entries
worst keys -from $keys -to $entries
worst list -to $entries
worst slice
report_checks -path_delay max -from $entries -to $entries -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -from $keys -to $entries -format full_clock_expanded -fields {fanout cap slew}
