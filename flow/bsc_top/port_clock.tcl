source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $build_dir/5_3_eco.odb
read_corners $flavours
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# placement estimates stand for the nets that change, the extraction of the
# repaired database for every other net
estimate_parasitics -placement
read_spef -corner slow $build_dir/5_4_port_clock_before.spef
read_spef -corner fast $build_dir/5_4_port_clock_before.spef
read_sdc constraints/bsc_top_func.sdc

# clock arrival at a pin in ps, early (min) or late (max), at one corner
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at [get_full_name $pin] in corner $corner"
  }
  return $found
}

# registers on port paths
set inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}
set port_registers {}
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    dict set port_registers [$inst getName] 1
  }
}
utl::report "port clock: [dict size $port_registers] port registers"

# nominal arrival of every register, midway between early and late, and the
# leaves of the port registers, at one corner
proc register_arrivals {corner} {
  global port_registers
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set time [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2.0}]
    set sum [expr {$sum + $time}]
    incr count
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      dict lappend leaves [[[$iterm getNet] getFirstOutput] getInst] $time
    }
  }
  return [list [expr {$sum / $count}] $leaves]
}

proc port_spread {label} {
  set result {}
  foreach corner {slow fast} {
    lassign [register_arrivals $corner] mean leaves
    set times [concat {*}[dict values $leaves]]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    utl::report [format "port clock, %s: %s, mean of the registers %.1f ps, port registers %.1f to %.1f ps, %.1f after and %.1f before the mean" \
      $label $corner $mean $earliest $latest [expr {$latest - $mean}] [expr {$mean - $earliest}]]
    lappend result $mean $leaves
  }
  return $result
}

# late port leaves
# the lane registers of lanes 4 to 7 hang on leaves at the end of a branch
# that runs about 100 um from its buffer into the north band, and came
# 50.4 ps after the mean of the registers at FF against 50 (run
# release-1.3-5). A branch with more than one leaf whose port registers come
# port_reach after that mean gets a repeater at the centre of those leaves,
# which then drive no long wire.
set port_reach 30.0
lassign [port_spread before] slow_mean slow_leaves fast_mean fast_leaves
set branches [dict create]
dict for {leaf times} $fast_leaves {
  if {[tcl::mathfunc::max {*}$times] - $fast_mean < $port_reach} continue
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend branches [[$iterm getNet] getName] $iterm
    }
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set repeaters 0
set changed_nets {}
dict for {net iterms} $branches {
  if {[llength $iterms] < 2} continue
  set xs {}
  set ys {}
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($units)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($units)}]
  incr repeaters
  insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name port_clock_$repeaters -net_name port_clock_net_$repeaters
  lappend changed_nets $net port_clock_net_$repeaters
  utl::report [format "port clock: repeater on %s for %d leaves at (%.1f, %.1f)" $net [llength $pins] $x $y]
}
if {$repeaters == 0} {
  error "port clock: no branch with late port leaves"
}

# the extraction still holds each branch's whole wire, so the branches and
# the repeaters' nets take placement estimates and the rest the extraction
set ids {}
set source [open $build_dir/5_4_port_clock_before.spef]
set target [open $build_dir/5_4_port_clock_kept.spef w]
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && $name in $changed_nets} {
    lappend ids $id
  } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
    set skip [expr {$id in $ids}]
  }
  if {!$skip} {
    puts $target $line
  } elseif {$line eq "*END"} {
    set skip 0
  }
}
close $source
close $target
estimate_parasitics -placement
read_spef -corner slow $build_dir/5_4_port_clock_kept.spef
read_spef -corner fast $build_dir/5_4_port_clock_kept.spef
lassign [port_spread after] slow_after slow_leaves fast_after fast_leaves

# the paths that the earlier leaves move, under the sign-off constraints.
# setup keeps 20 ps in hand: the reroute below took 13.1 ps from lane 6's
# row register into the symbol table, which had 10.4 ps before (run
# release-1.3-5).
repair_timing -setup -setup_margin 20
foreach mode {func shift} {
  read_sdc constraints/bsc_top_$mode.sdc
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
}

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
utl::report "port clock: $changed cells added, resized or moved, [dict size $before] removed"
global_route -end_incremental -congestion_report_file $build_dir/5_4_port_clock_congestion.rpt

# every signal wire is routed again on its guides, as in the repair rounds
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "port clock: $rerouted nets routed again"

detailed_route -output_drc $build_dir/5_4_port_clock_drc.rpt -output_maze $build_dir/5_4_port_clock_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
write_db $build_dir/5_4_port_clock.odb
