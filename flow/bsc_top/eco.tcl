source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# a round reads the routed database or the last round's, and the extraction
# of that database from a session of its own
set round $::env(ECO_ROUND)
set source_db [expr {$round == 1 ? "$build_dir/5_2_route.odb" : "$build_dir/5_3_eco_[expr {$round - 1}].odb"}]
read_db $source_db
read_corners $flavours
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# placement estimates first, so that nets the repair adds or changes get a
# wire model, while the extraction below stands for every other net. without
# them repair judged its own buffers with no wire at all (EST-0027, run top-eco-7).
estimate_parasitics -placement
read_spef -corner slow $build_dir/5_3_eco_${round}_before.spef
read_spef -corner fast $build_dir/5_3_eco_${round}_before.spef

# cells as they stand, to count what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair on the extracted parasitics with the sign-off constraints of func,
# then hold in both modes, since func repair can shorten shift paths too. the
# full reroute below moves slack by a few ps, so setup keeps 10 ps in hand.
# setup is repaired against the slice's budget view, which the routed spine
# side of a port can still miss while the real view passes it.
global_route -start_incremental
# slew and capacitance under the flow SDC, since repair passes over nets that
# case analysis holds constant, such as the scan enable tree, which sign-off
# still judges. the reroute moved slews by up to 10% (run top-eco-6).
read_sdc $sdc_flow
repair_design -slew_margin 10
read_sdc constraints/bsc_top_func.sdc

# wide fanout on a late net
# repair leaves one BUFx10 driving the 114 enables of the egress register,
# with 96 ps of wire and 295 ps of slew at its farthest load, and gives
# egress_ready no more than a second buffer on that net (run release-1.3-2).
# the loads of a late net with more than fanout_limit of them are split by
# position into groups of at most fanout_group, each behind a buffer of its own.
set fanout_limit 64
set fanout_group 24
set fanout_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  if {![string is double -strict $slack] || $slack > 10} continue
  set loads [lsort -integer -index 1 $loads]
  set count [expr {([llength $loads] + $fanout_group - 1) / $fanout_group}]
  set size [expr {([llength $loads] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr fanout_splits
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pins] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [expr {$sum_x / [llength $group] / $units}] [expr {$sum_y / [llength $group] / $units}]] \
      -buffer_name eco${round}_fanout_$fanout_splits -net_name eco${round}_fanout_net_$fanout_splits
  }
  utl::report "eco: [$net getName] at [format %.1f $slack] ps split into $count groups of its [llength $loads] loads"
}

repair_timing -setup -setup_margin 10
foreach mode {func shift} {
  read_sdc constraints/bsc_top_$mode.sdc
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
}

# far loads of a long wire
# repair_design sizes the driver of a net whose slew comes from the wire's own
# resistance, which leaves the far load over the limit (place10472/A after
# every round, run top-eco-7). a buffer halfway to those loads splits the
# wire. nets whose late loads lie apart, such as test_mode to the slices, are
# left to the repair above.
read_sdc $sdc_flow
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set far {}
foreach line [split $violators \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
}
set split 0
dict for {name loads} $far {
  set net [$block findNet $name]
  lassign [[$net getFirstOutput] getAvgXY] ok x0 y0
  set xs {}
  set ys {}
  set pins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $x0) / 2.0}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $y0) / 2.0}]
  set length [expr {(abs($x - $x0) + abs($y - $y0)) * 2.0 / $units}]
  if {$spread > 20 || $length < 40} {
    utl::report "eco: $name left to repair, [llength $pins] late loads over $spread um, $length um from the driver"
    continue
  }
  incr split
  set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets $name]] : {}}]
  insert_buffer {*}$net_option -load_pins [get_pins $pins] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name eco${round}_wire_$split -net_name eco${round}_wire_net_$split
  utl::report "eco: $name split halfway to $pins, $length um from the driver"
}

# a cell resized in place grows over its neighbour (five overlaps after two
# rounds, run closure-2), so resized cells are free to move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the cells that the repair added, resized, moved or removed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      incr changed
    }
    dict unset before $name
  } else {
    incr changed
  }
}
utl::report "eco: $changed cells added, resized or moved, [dict size $before] removed"
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_${round}_congestion.rpt

# every signal wire is routed again on its guides. The router's pin access
# stops a reroute of the touched nets alone on a net nobody touched (DRT-1231
# on a scan input beside a new hold buffer, run top-eco-1).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "eco: $rerouted nets routed again"

detailed_route -output_drc $build_dir/5_3_eco_${round}_drc.rpt -output_maze $build_dir/5_3_eco_${round}_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
write_db $build_dir/5_3_eco_$round.odb
