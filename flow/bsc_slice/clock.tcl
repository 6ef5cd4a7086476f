# tree targets at SS, extracted, in ps: insertion from the slice clock pin to
# every flop and macro, and skew inside the slice
set clock_insertion_limit 240
set clock_skew_limit 50

# the tree is routed on M4 and M5, so it is estimated with M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# leaf drivers: each clock gate copy, leaf buffer and fakeram buffer drives
# one group of sinks, and the tree above them is built here rather than by
# the tree builder. The builder put its branch points into the bank rows and
# the legalizer then pulled them to the west strip, which left branches of
# different depth and up to 60 ps apart.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gate_group 12
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]
set leaf_group 15
set macro_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_master [$db findMaster BUFx12_ASAP7_75t_SL]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_depth 4
set macro_late 15

# recursive bisection by location into groups of at most limit loads, with
# each cut placed so that the groups come out the same size
proc split_loads {loads limit} {
  set count [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $loads] * double($first) / $count)}]
  set low [lrange $loads 0 [expr {$cut - 1}]]
  set high [lrange $loads $cut end]
  return [concat [split_loads $low [expr {($cut + $first - 1) / $first}]] \
    [split_loads $high [expr {([llength $high] + $count - $first - 1) / ($count - $first)}]]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc move_loads {group net} {
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a new driver of its own net for the given loads, fed on its pin A from
# input unless that is empty (a clock gate)
proc add_driver {master name net_name input loads x y} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $master $name]
  move_loads $loads $net
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  if {$input ne ""} {
    [$driver findITerm A] connect $input
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driver
}

# middle band between the bank rows
set middle [[$block getDieArea] yCenter]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_margin [$block micronsToDbu 1.5]

# fakeram buffers, at the band end of each pin channel and centred on a
# strap of the grid. Left at the row end beside the history column, such a
# buffer drew its current through 4 um of rail to the nearest via stack,
# and the static drop there was 0.69% against the slice's 0.5%.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
set row_end [$block micronsToDbu [expr {$channel_width + 0.6}]]

set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set strap [lindex $straps 0]
  foreach candidate $straps {
    if {$candidate <= [[$inst getBBox] xMin] - $row_end} {
      set strap $candidate
    }
  }
  set x [expr {$strap - [$macro_master getWidth] / 2}]
  set y [expr {max($band_bottom + $band_margin, min($band_top - $band_margin, [[$pin getBBox] yCenter]))}]
  add_driver $macro_master clock_macro_$index clock_macro_net_$index $clock_net [list [list $pin $x $y]] $x $y
  incr index
}

# clock gate copies, one for each group of a gate's registers
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set groups [split_loads [loads_of $gated] $gate_group]
  $gate setLocation {*}[centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [add_driver $gate_master "[$gate getName]_clone_$index" "[$gated getName]_clone_$index" \
      "" $group {*}[centre $group]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    incr clones
  }
}
utl::report "[llength $gates] clock gates, $clones copies, groups of at most $gate_group registers"

# leaf buffers for the registers on the free clock
set free {}
foreach load [loads_of $clock_net] {
  if {[string match SDFH* [[[[lindex $load 0] getInst] getMaster] getName]]} {
    lappend free $load
  }
}
set index 0
foreach group [split_loads $free $leaf_group] {
  add_driver $leaf_master clock_leaf_$index clock_leaf_net_$index $clock_net $group {*}[centre $group]
  incr index
}
utl::report "$index leaf buffers for [llength $free] registers"
detailed_placement

# tree above the leaf drivers: each level splits its group in four by
# location, so that every leaf driver sits below the same number of buffers
set node_count 0
proc build_node {loads depth} {
  global tree_master node_count
  if {$depth > 1 && [llength $loads] > 1} {
    set children {}
    foreach half [split_loads $loads [expr {([llength $loads] + 1) / 2}]] {
      foreach group [split_loads $half [expr {([llength $half] + 1) / 2}]] {
        lappend children [build_node $group [expr {$depth - 1}]]
      }
    }
    set loads $children
  }
  lassign [centre $loads] x y
  set node [add_driver $tree_master clock_tree_$node_count clock_tree_net_$node_count "" $loads $x $y]
  incr node_count
  return [list [$node findITerm A] $x $y]
}
set top [build_node [loads_of $clock_net] $tree_depth]

# root buffer at the clock pin, driving the trunk to the top node
set pin_box [[$block findBTerm clk] getBBox]
add_driver $root_master clock_root clock_trunk $clock_net [list $top] [$pin_box xMax] [$pin_box yMin]
utl::report "tree of $tree_depth levels, $node_count buffers and the root"
detailed_placement
set_propagated_clock [all_clocks]

# a fakeram still clocked late against the mean of the registers is fed one
# level higher. With the banks at R0 that is the north row, whose clock pins
# sit at the far end of a 43 um pin channel.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_arrivals {} {
  global block
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend arrivals [arrival [$inst getName]/CLK]
    }
  }
  return $arrivals
}

estimate_parasitics -placement
set registers [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set late [expr {[arrival [$inst getName]/clk] - $mean}]
  if {$late <= $macro_late} continue
  set input [[driver_of [[$inst findITerm clk] getNet]] findITerm A]
  set node [driver_of [$input getNet]]
  $input disconnect
  $input connect [[$node findITerm A] getNet]
  utl::report [format "%s clocked %.1f ps after the registers' mean, fed one level higher" [$inst getName] $late]
}

# tree figures at the slow corner, placement parasitics
estimate_parasitics -placement
set sinks [register_arrivals]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [arrival [$inst getName]/clk]
  }
}
set pin_arrival [arrival clock_root/A]
set sinks [lsort -real [lmap sink $sinks { expr {$sink - $pin_arrival} }]]
set insertion [lindex $sinks end]
set skew [expr {$insertion - [lindex $sinks 0]}]
utl::report [format "clock insertion from the pin %.1f to %.1f ps, skew %.1f ps, at SS with the late derate and placement parasitics" \
  [lindex $sinks 0] $insertion $skew]
if {$insertion > $clock_insertion_limit || $skew > $clock_skew_limit} {
  utl::warn FLW 1 "clock tree over its targets of $clock_insertion_limit ps insertion and $clock_skew_limit ps skew"
}
