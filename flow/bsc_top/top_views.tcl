source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set views_dir $build_dir
if {[info exists ::env(VIEWS_OUT)] && $::env(VIEWS_OUT) ne ""} {
  set views_dir $::env(VIEWS_OUT)
}
file mkdir $views_dir

read_db $build_dir/6_final.odb

# a session writes either one corner's timing model or one mode's constraints
if {[info exists ::env(MODE)]} {
  set slice_lib $slice_dir/${slice_master}_SS.lib
  read_corners $flavours
} else {
  set corner $::env(CORNER)
  foreach file [concat [cell_libraries $corner $flavours] [macro_libraries]] {
    read_liberty $file
  }
  read_liberty $slice_dir/${slice_master}_$corner.lib
}

# the final stage's extraction; the kit has one set of rules for every corner
read_spef $build_dir/6_final.spef

# a spare gate's output pin is on no net and has nothing to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> listed]} {
    set section full
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
    if {[[get_pins $pin] net] ne "NULL"} {
      lappend unannotated $pin
    } else {
      incr open_outputs
    }
  }
}
if {![info exists listed] || ![info exists partial] || $listed != [llength $unannotated] + $open_outputs
    || [llength $unannotated] || $partial} {
  error "$build_dir/6_final.spef leaves drivers unannotated:\n$annotation"
}

# mode constraints with the port budgets' reference register written out.
# the slow and the fast corner are loaded together, so that the register
# is the one nearest the mean clock arrival at both.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set clock_tree_built 1
  read_sdc constraints/bsc_top_$mode.sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  exit
}

# one corner a session, or every model gets the slow corner's
# clock-to-output. the clock alone: a driving cell on clk would be counted
# into every arc of the model.
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
