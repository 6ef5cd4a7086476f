source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# one corner a session, or every view gets the slow corner's clock-to-output
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# the slice with its clock tree, routed or not
set source_db $slice_dir/4_cts.odb
if {[info exists ::env(SLICE_DB)]} {
  set source_db $::env(SLICE_DB)
}
read_db $source_db

# a view from a database without the tree gives clk the whole clock net as
# its load and no shortest clock path, which the top's tree cannot use.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_loads > 16} {
  error "$source_db has no clock tree: clk drives $clock_loads pins"
}

foreach file [concat [cell_libraries $corner $flavours] [macro_libraries]] {
  read_liberty $file
}

# the clock alone: a driving cell on clk would be counted into every arc of the model
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# the routed slice's extraction, or else the placement estimate with the
# tree on M5
set spef [file rootname $source_db].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $slice_lef
}

# mean clock arrival at the registers, macros aside, which the slice's port
# budgets count from. The model keeps only the shortest and longest clock
# path, and the longest let the top's repair leave a lane input 3.4 ps past
# its budget in flat timing (run lane-ready-1).
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set handle [open $slice_dir/${slice_master}_$corner.clock w]
puts $handle [format "%.3f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
close $handle
write_timing_model -library_name ${slice_master}_$corner -cell_name $slice_master $slice_dir/${slice_master}_$corner.lib
