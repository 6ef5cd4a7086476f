source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
package require json::write
json::write indented 0

read_db $build_dir/3_place.odb
read_corners $flavours
read_sdc $sdc_flow
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the trunk and branches run on M7 and the ends on M6, which have about a
# quarter of the resistance that the platform assumes for clock wires.
set_wire_rc -clock -layers {M6 M7}

# shortest and longest clock path inside the slice, from its timing view
proc view_clock_tree {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib_file does not count time in ps"
  }
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
      error "$lib_file has no ${side}_clock_tree_path on its clock pin"
    }
    lappend times $value
  }
  return $times
}

# the spine is balanced to the slice's own tree, so a view written before
# the slice had its tree (a clock pin of about 1 pF and no shortest clock
# path) would give the top a tree for a load that the slice does not have.
set slice_tree [view_clock_tree $slice_lib]
if {[lindex $slice_tree 0] == 0} {
  error "$slice_lib has no clock tree inside the slice: write the slice views from a database with its tree"
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc centre {box} {
  return [json::write array [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# generator inputs: cells, spacing and the positions found in the database
set trunk_cell BUFx16f_ASAP7_75t_SL
set leaf_cell BUFx12f_ASAP7_75t_SL
set tree_segment 120
set tap_inset 2.0
set trunk_offset 2.7

set clock_port [get_name [get_ports clk]]
set clock_pin [[[$block findBTerm $clock_port] getBPins] getBBox]
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm clk] getBBox]
  lappend slices [json::write object \
    name [json::write string [$inst getName]] \
    pin [json::write array [microns [$pin xCenter]] [microns [$pin yCenter]]] \
    box [json::write array {*}[box_microns [$inst getBBox]]]]
}
set cells {}
foreach {role name} [list trunk $trunk_cell leaf $leaf_cell] {
  set master [[ord::get_db] findMaster $name]
  lappend cells $role [json::write object name [json::write string $name] \
    width [microns [$master getWidth]] height [microns [$master getHeight]]]
}
set facts [json::write object \
  die [json::write array {*}[box_microns [$block getDieArea]]] \
  core [json::write array {*}[box_microns [$block getCoreArea]]] \
  clock_port [json::write string $clock_port] \
  clock_pin [json::write array [microns [$clock_pin xCenter]] [microns [$clock_pin yCenter]]] \
  tap_inset $tap_inset \
  trunk_offset $trunk_offset \
  cells [json::write object {*}$cells] \
  slices [json::write array {*}$slices]]
set handle [open $build_dir/htree_facts.json w]
puts $handle $facts
close $handle

exec $python flow/htree.py write $build_dir/htree_facts.json $build_dir/htree.tcl \
  --segment $tree_segment

# every sink leaves the port's net, then the tree is built and placed
set clock_net [[$block findBTerm $clock_port] getNet]
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers $iterm
  }
  $iterm disconnect
}
source $build_dir/htree.tcl
detailed_placement
foreach name $htree_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# spine registers go to the spine leaf of the nearest tap. Spare flops stay
# off the tree builder's sinks: those at the ends of the bands widened the
# south band's tree to the die's corners and made its registers 50 ps later
# (run spares-1). They hang on the nearest leaf once the tree is built.
set partitions {}
set spare_clocks {}
foreach iterm $registers {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_clocks $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  dict for {slice leaf} $htree_spine_leaves {
    lassign [[$block findInst $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $slice
      set best $distance
    }
  }
  $iterm connect [$block findNet [dict get $htree_spine_nets $nearest]]
  dict lappend partitions $nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
dict for {slice pins} $partitions {
  utl::report "[dict get $htree_spine_nets $slice]: [llength $pins] registers"
}

# leaves kept within 30 um: a leaf of the egress band had reached a register
# 77 um away, with 97 ps of clock slew at TT (run top-signoff-1)
clock_tree_synthesis -clk_nets [dict values $htree_spine_nets] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -dont_use_dummy_load
detailed_placement

# spare flops on the nearest leaf
foreach iterm $spare_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  $iterm connect [[$nearest findITerm Y] getNet]
}
utl::report "spare flops hung on the nearest leaf: [llength $spare_clocks]"

# the builder still hangs the south band on leaves of the row 3 trees: one
# BUFx8 drove 14 registers over 128 um, with 99 ps of clock slew at TT against
# 60 (run top-exp-1). registers farther than leaf_reach from their leaf get a
# copy of that leaf beside them, on the same input net, in groups of at most
# leaf_group within leaf_reach of their centre.
set leaf_reach 30.0
set leaf_group 15
set leaf_copies 0
set leaves_removed 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set output [[$leaf findITerm Y] getNet]
  set input [[$leaf findITerm A] getNet]
  set box [$leaf getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] > $leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  set far [lsort -integer -index 2 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {[llength $group] < $leaf_group && \
          [ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $leaf_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set name [$leaf getName]_copy_$leaf_copies
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block clknet_copy_$leaf_copies]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr leaf_copies
    set far $rest
  }

  # a leaf whose registers all went to copies would drive a bare net
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
    incr leaves_removed
  }
}
global_connect
detailed_placement
utl::report "leaf copies for registers beyond $leaf_reach um: $leaf_copies, leaves left without registers and removed: $leaves_removed"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin in ps, early (min) or late (max), at one corner
proc clock_arrival {pin corner side} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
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
    error "no clock arrival at $pin in corner $corner"
  }
  return $found
}

# midway between early and late, as the port budgets count it
proc nominal_arrival {pin corner} {
  return [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2.0}]
}

# mean of the nominal arrivals and the latest late arrival of a set of pins
# with estimate set, on a new estimate of every net
proc arrival_summary {pins corner {estimate 0}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set sum 0.0
  set latest 0.0
  foreach pin $pins {
    set late [clock_arrival $pin $corner max]
    set sum [expr {$sum + ([clock_arrival $pin $corner min] + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
  }
  return [list [expr {$sum / [llength $pins]}] $latest]
}

# the spine registers beside each slice are clocked midway between the
# shortest and longest clock path of the slice's view, so that a boundary
# path has only the two local trees uncommon. Delay buffers go between the
# spine leaf and its local tree until the partition's mean arrival is there,
# or until one more would take its latest register into the last 20 ps below
# the insertion limit, which legalization and routing still take.
set slice_middle [expr {([lindex $slice_tree 0] + [lindex $slice_tree 1]) / 2.0}]
set insertion_limit 595
set insertion_margin 20
set delay_cell BUFx2_ASAP7_75t_R
set delay_limit 16
# whole stages while a whole stage is still short of the target, then
# stages of a faster cell, which stop within half their own step of it. One
# step of about 25 ps had left slice 3's partition 10.7 ps late (run
# release-1.3-3).
set fine_delay_cell BUFx2_ASAP7_75t_SL
set balance {}
dict for {slice pins} $partitions {
  set index [lindex [split $slice _] end]
  set leaf [$block findInst [dict get $htree_spine_leaves $slice]]
  set net [dict get $htree_spine_nets $slice]
  lassign [$leaf getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  sta::worst_slack_cmd max
  set target [expr {[nominal_arrival $slice/clk slow] + $slice_middle}]
  lassign [arrival_summary $pins slow 1] mean latest
  set before $mean
  set stages 0
  foreach {cell step fill} [list $delay_cell 25.0 1.0 $fine_delay_cell 12.0 0.5] {
    while {$target - $mean > $step * $fill && $latest + $step <= $insertion_limit - $insertion_margin} {
      if {$stages == $delay_limit} {
        error "$net: $stages delay buffers leave the spine [format %.1f [expr {$target - $mean}]] ps early"
      }
      insert_buffer -net $net -buffer_cell $cell -location $location \
        -buffer_name htree_delay_${index}_$stages -net_name clock_delay_${index}_$stages
      incr stages
      set previous $mean
      lassign [arrival_summary $pins slow 1] mean latest
      set step [expr {max($mean - $previous, 5.0)}]
    }
  }
  lappend balance [list $slice $target $before $mean $latest $stages]
}
detailed_placement
estimate_parasitics -placement
# lane port registers
# in_ready reaches the 67 load enables of the lane's port register through
# about 130 ps of gates, and the slice's budget counts from its registers'
# late arrival, which the partition's middle target leaves 50 to 70 ps after
# these registers (run top-budget-1). The registers that drive the slice's
# lane inputs therefore get leaves of their own, delayed to that arrival plus
# port_margin. A later clock gives in_ready more time and the lane inputs
# less. At 15 ps past that arrival the lane inputs missed by 3.4 ps in flat
# timing while in_ready kept 17.0 ps, and these registers set the latest
# insertion and a skew of 97.3 ps (run lane-ready-1), so they aim at 10 ps.
# the scan flops have QN only, so a register reaches its slice pin through
# an inverter and perhaps buffers.
set port_margin 10
set port_leaf BUFx8_ASAP7_75t_SL
set port_root BUFx12_ASAP7_75t_SL
set port_roots {}
foreach vt {SL L R} {
  foreach size {12 10 8 6f 4f 3 2} {
    lappend port_roots BUFx${size}_ASAP7_75t_$vt
  }
}
set port_balance {}
proc port_registers {slice} {
  set block [ord::get_db_block]
  set found {}
  foreach pin {in_data in_valid in_last in_short in_symbol_start} {
    foreach iterm [[$block findInst $slice] getITerms] {
      if {![string match "$pin*" [[$iterm getMTerm] getName]]} continue
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver eq "NULL"} continue
      set clock [[$driver getInst] findITerm CLK]
      if {$clock ne "NULL" && [lsearch -exact $found $clock] < 0} {
        lappend found $clock
      }
    }
  }
  return $found
}
dict for {slice net} $htree_spine_nets {
  set index [lindex [split $slice _] end]
  set sinks [port_registers $slice]
  if {[llength $sinks] == 0} {
    error "$slice: no register found on its lane inputs"
  }
  set pins {}
  foreach iterm $sinks {
    lappend pins [[$iterm getInst] getName]/CLK
  }
  sta::worst_slack_cmd max
  set target [expr {[nominal_arrival $slice/clk slow] + [lindex $slice_tree 1] + $port_margin}]
  lassign [arrival_summary $pins slow] before
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $port_root] clkbuf_port_${index}]
  set root_net [odb::dbNet_create $block clock_port_${index}]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$block findNet $net]
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $root setPlacementStatus PLACED

  # leaves of at most leaf_group registers, in order along the strip
  set ordered {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ordered [list $iterm $x $y]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set count [expr {([llength $ordered] + $leaf_group - 1) / $leaf_group}]
  set size [expr {([llength $ordered] + $count - 1) / $count}]
  for {set leaf_index 0} {$leaf_index < $count} {incr leaf_index} {
    set group [lrange $ordered [expr {$leaf_index * $size}] [expr {($leaf_index + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $port_leaf] clkbuf_port_${index}_$leaf_index]
    set leaf_net [odb::dbNet_create $block clock_port_${index}_$leaf_index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [arrival_summary $pins slow] mean latest
  lassign [$root getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # a stage is added only while the registers are more than half a stage
  # early, since a whole stage overshot slice 4's target by 20.8 ps (run
  # top-budget-2)
  set step 25.0
  set stages 0
  while {$target - $mean > $step / 2.0 && $latest + $step <= $insertion_limit - $insertion_margin} {
    if {$stages == $delay_limit} {
      error "clkbuf_port_$index: $stages delay buffers leave its registers [format %.1f [expr {$target - $mean}]] ps early"
    }
    insert_buffer -load_pins [get_pins clkbuf_port_${index}/A] -buffer_cell $delay_cell -location $location \
      -buffer_name htree_delay_port_${index}_$stages -net_name clock_delay_port_${index}_$stages
    incr stages
    set previous $mean
    lassign [arrival_summary $pins slow] mean latest
    set step [expr {max($mean - $previous, 5.0)}]
  }

  # a stage still leaves the registers up to 12 ps off their target, while
  # the lane inputs and in_ready had only 16 to 42 ps between their two
  # budgets (run top-budget-2). the root's size and threshold voltage then
  # take out most of that.
  set best ""
  foreach name $port_roots {
    $root swapMaster [[ord::get_db] findMaster $name]
    lassign [arrival_summary $pins slow] trial_mean trial_latest
    set error [expr {abs($target - $trial_mean)}]
    if {$trial_latest <= $insertion_limit - $insertion_margin && ($best eq "" || $error < [lindex $best 1])} {
      set best [list $name $error]
    }
  }
  if {$best eq ""} {
    set best [list $port_root 0]
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lassign [arrival_summary $pins slow] mean latest
  lappend port_balance [list $slice [llength $pins] $count $target $before $mean $latest $stages [lindex $best 0]]
}

# tree buffers that the port leaves left without loads
set port_emptied 0
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr port_emptied
      set emptied 1
    }
  }
}
utl::report "tree buffers left without registers by the port leaves and removed: $port_emptied"
detailed_placement
estimate_parasitics -placement

# leaf trim
# the leaves of a partition differ by branch wire and load. In run
# release-1.3-3 the leaf at the end of a 150 um branch in slice 3's partition
# came 30 ps after the others and set a skew of 108.5 ps over both levels.
# Every leaf of the spine and port trees therefore takes the buffer that
# brings the mean arrival of its registers nearest its target. A swap drops
# the estimate of the nets on the cell, so each candidate is timed on all
# leaves at once after a new estimate. A larger leaf loads its branch, so the
# choice is made three times.
set trim_cells {
  BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set trim_slew 50.0
set spine_targets {}
foreach item $balance {
  dict set spine_targets [lindex $item 0] [lindex $item 1]
}
set port_targets {}
foreach item $port_balance {
  dict set port_targets [lindex $item 0] [lindex $item 3]
}
set trim_leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_leaf_\d+_clock_spine_(\d+)(_copy_\d+)?$} $name -> index]} {
    set target [dict get $spine_targets u_slice_$index]
  } elseif {[regexp {^clkbuf_port_(\d+)_\d+$} $name -> index]} {
    set target [dict get $port_targets u_slice_$index]
  } else {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] > 0} {
    lappend trim_leaves [list $inst $target $pins [[$inst getMaster] getName]]
  }
}

# per leaf: input arrival, delay to the mean of its registers, latest
# register after the input, output slew
proc leaf_timing {leaves} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach leaf $leaves {
    lassign $leaf inst target pins
    set input [nominal_arrival [$inst getName]/A slow]
    lassign [arrival_summary $pins slow] mean latest
    set slew [expr {[get_property [get_pins [$inst getName]/Y] slew_max] + 0.0}]
    lappend found [list $input [expr {$mean - $input}] [expr {$latest - $input}] $slew]
  }
  return $found
}

proc trim_errors {leaves timing} {
  set errors {}
  foreach leaf $leaves times $timing {
    lassign $times input delay
    lappend errors [expr {abs($input + $delay - [lindex $leaf 1])}]
  }
  return [lsort -real $errors]
}

set trim_start [leaf_timing $trim_leaves]
set trim_table {}
foreach cell $trim_cells {
  set master [[ord::get_db] findMaster $cell]
  foreach leaf $trim_leaves {
    [lindex $leaf 0] swapMaster $master
  }
  dict set trim_table $cell [leaf_timing $trim_leaves]
}
set trim_timing $trim_start
set trim_changed 0
foreach pass {1 2 3} {
  set trim_changed 0
  set index 0
  foreach leaf $trim_leaves times $trim_timing start $trim_start {
    lassign $leaf inst target pins original
    set input [lindex $times 0]
    set slew_cap [expr {max($trim_slew, [lindex $start 3])}]
    set best ""
    foreach cell $trim_cells {
      lassign [lindex [dict get $trim_table $cell] $index] trial_input delay late slew
      if {$slew > $slew_cap || $input + $late > $insertion_limit - $insertion_margin} continue
      set error [expr {abs($input + $delay - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $cell $error]
      }
    }
    if {$best eq ""} {
      set best [list $original 0]
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $original} {
      incr trim_changed
    }
    incr index
  }
  set trim_timing [leaf_timing $trim_leaves]
}
detailed_placement
set trim_timing [leaf_timing $trim_leaves]
set before [trim_errors $trim_leaves $trim_start]
set after [trim_errors $trim_leaves $trim_timing]
set trim_report [format "leaf trim: %d leaves, %d on another buffer; distance of the mean from the target, median and largest: %.1f and %.1f ps before, %.1f and %.1f ps after" \
  [llength $trim_leaves] $trim_changed [lindex $before [expr {[llength $before] / 2}]] [lindex $before end] \
  [lindex $after [expr {[llength $after] / 2}]] [lindex $after end]]
utl::report $trim_report

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match htree_delay_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}

# supplies first: global_connect passes over dont_touch cells
global_connect

# repair leaves the tree as built
foreach name [concat $htree_buffers $delay_buffers] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_flow
estimate_parasitics -placement

proc slack_ps {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc register_latencies {corner} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend times [clock_arrival [$inst getName]/CLK $corner max]
    }
  }
  return [lsort -real $times]
}

set report {}
foreach corner {slow fast} side {max min} {
  lappend report [format "before repair, %s %s slack: %.1f ps" $corner $side [slack_ps $corner $side]]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

sta::worst_slack_cmd max
lappend report "clock arrival at the slice clock pins, SS, late, placement parasitics (ps)"
set taps {}
dict for {slice net} $htree_slice_nets {
  set time [clock_arrival $slice/clk slow max]
  lappend taps $time
  lappend report [format "  %-10s %7.1f" $slice $time]
}
set taps [lsort -real $taps]
lappend report [format "  spread     %7.1f" [expr {[lindex $taps end] - [lindex $taps 0]}]]
lappend report [format "slice view %s: clock tree path %.1f to %.1f ps, middle %.1f" \
  [file tail $slice_lib] {*}$slice_tree $slice_middle]
lappend report $trim_report
lappend report "spine partitions, SS (ps): target mean, mean before and after the delay buffers, latest after"
foreach item $balance {
  lassign $item slice target before after latest stages
  lappend report [format "  %-10s %7.1f %7.1f %7.1f %7.1f  %d buffers" $slice $target $before $after $latest $stages]
}
lappend report "lane port registers, SS (ps): registers, leaves, target mean, mean before and after their leaves, latest after"
foreach item $port_balance {
  lassign $item slice registers leaves target before after latest stages root
  lappend report [format "  %-10s %4d %2d %7.1f %7.1f %7.1f %7.1f  %d buffers, root %s" $slice $registers $leaves $target $before $after $latest $stages $root]
}

set latencies [register_latencies slow]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
lappend report [format "spine registers, SS, late: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
set slice_first [expr {[lindex $taps 0] + [lindex $slice_tree 0]}]
set slice_last [expr {[lindex $taps end] + [lindex $slice_tree 1]}]
set first [expr {min($slice_first, [lindex $latencies 0])}]
set last [expr {max($slice_last, [lindex $latencies end])}]
lappend report [format "both levels, SS, slice registers from the view: %.1f to %.1f ps, skew %.1f ps" \
  $first $last [expr {$last - $first}]]

foreach corner {slow fast} {
  foreach side {max min} {
    lappend report [format "after repair, %s %s slack: %.1f ps, tns %.1f ps" $corner $side [slack_ps $corner $side] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]]
  }
}
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
lappend report [format "hold buffers: %d, %.1f um2, %.1f%% of spine cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
set handle [open $build_dir/4_cts.rpt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

# picture of the die, the slices, the tree and the registers it clocks
set wires {}
set points {}
foreach name $htree_buffers {
  set inst [$block findInst $name]
  lappend points [centre [$inst getBBox]]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [centre [$iterm getBBox]]
    } else {
      lappend loads [centre [[$iterm getInst] getBBox]]
    }
  }
  if {[string match htree_spine_* $name]} {
    set layer local
  } elseif {[regexp {^htree_(row|tap|slice)_} $name]} {
    set layer M6
  } else {
    set layer M7
  }
  lappend wires [json::write object from [centre [$inst getBBox]] \
    to [json::write array {*}$loads] layer [json::write string $layer]]
}
set registers {}
set local_buffers {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend slices [json::write object box [json::write array {*}[box_microns [$inst getBBox]]]]
  } elseif {[$master isSequential]} {
    lappend registers [centre [$inst getBBox]]
  } elseif {[string match clkbuf_* [$inst getName]] || [string match htree_delay_* [$inst getName]]} {
    lappend local_buffers [centre [$inst getBBox]]
  }
}
set handle [open $build_dir/cts_tree.json w]
puts $handle [json::write object \
  die [json::write array {*}[box_microns [$block getDieArea]]] \
  slices [json::write array {*}$slices] \
  registers [json::write array {*}$registers] \
  local_buffers [json::write array {*}$local_buffers] \
  buffers [json::write array {*}$points] \
  wires [json::write array {*}$wires]]
close $handle
exec $python flow/htree.py draw $build_dir/cts_tree.json $build_dir/cts.png

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $build_dir/4_cts_hold.rpt
write_db $build_dir/4_cts.odb
