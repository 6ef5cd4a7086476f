set block [ord::get_db_block]
set db [ord::get_db]
source flow/$design/spares.tcl

# one group: gates for a small fix of logic, the same scan flop as the
# design's own, and the tie cell that holds every input low
set spare_prefix spare_
set spare_mix {
  nand2 NAND2x1
  nor2 NOR2x1
  inv0 INVx1
  inv1 INVx1
  buf BUFx2
  ao22 AO22x1
  xor2 XOR2x1
  flop SDFHx1
}

# most used threshold flavour of the level's cells
set flavour_counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict incr flavour_counts $tag
  }
}
set spare_flavour ""
dict for {tag count} $flavour_counts {
  if {$spare_flavour eq "" || $count > [dict get $flavour_counts $spare_flavour]} {
    set spare_flavour $tag
  }
}

# cell area on a 1 um grid: the rows, less macros with their halos and
# placement blockages
set step [$block micronsToDbu 1.0]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set y [expr {([$box yMin] + $step - 1) / $step * $step}]} {$y < [$box yMax]} {incr y $step} {
    dict lappend row_spans $y [list [$box xMin] [$box xMax]]
  }
}
set samples {}
dict for {y spans} $row_spans {
  foreach span $spans {
    lassign $span low high
    for {set x [expr {($low + $step - 1) / $step * $step}]} {$x < $high} {incr x $step} {
      set free 1
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend samples [list $x $y]
      }
    }
  }
}
if {[llength $samples] == 0} {
  error "no standard-cell area found"
}
utl::report "spare stage: [llength $samples] um2 of cell area sampled, flavour $spare_flavour"

# group points on a regular pattern centred on the die. A point that lies
# in or beside the cell area takes the nearest sample within a quarter of
# the pitch; the others fall on macros and are dropped.
set die [$block getDieArea]
set pitch_x [$block micronsToDbu $spare_pitch_x]
set pitch_y [$block micronsToDbu $spare_pitch_y]
set snap [expr {min($pitch_x, $pitch_y) / 4.0}]
set reach [$block micronsToDbu $spare_reach]
set nearest [dict create]
foreach sample $samples {
  lassign $sample x y
  set column [expr {round(double($x - [$die xCenter]) / $pitch_x)}]
  set line [expr {round(double($y - [$die yCenter]) / $pitch_y)}]
  set distance [expr {hypot($x - [$die xCenter] - $column * $pitch_x, $y - [$die yCenter] - $line * $pitch_y)}]
  if {$distance > $snap} continue
  set key "$column $line"
  if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
    dict set nearest $key [list $distance $sample]
  }
}
set points {}
foreach key [lsort -dictionary [dict keys $nearest]] {
  lappend points [lindex [dict get $nearest $key] 1]
}
set pattern_count [llength $points]

# pockets beyond reach of the pattern, such as channel ends between macros:
# from the first uncovered sample, a group goes to the sample within reach
# of it that covers most of what is still uncovered
proc within {point samples reach} {
  lassign $point px py
  set found {}
  foreach sample $samples {
    lassign $sample x y
    if {abs($px - $x) <= $reach && abs($py - $y) <= $reach && hypot($px - $x, $py - $y) <= $reach} {
      lappend found $sample
    }
  }
  return $found
}
proc uncovered {samples points reach} {
  set left {}
  foreach sample $samples {
    if {[llength [within $sample $points $reach]] == 0} {
      lappend left $sample
    }
  }
  return $left
}
set left [uncovered $samples $points $reach]
while {[llength $left] > 0} {
  set best ""
  foreach candidate [within [lindex $left 0] $samples $reach] {
    set count [llength [within $candidate $left $reach]]
    if {$best eq "" || $count > $best} {
      set best $count
      set choice $candidate
    }
  }
  lappend points $choice
  set left [uncovered $left [list $choice] $reach]
}
utl::report "spare stage: $pattern_count groups on the pattern, [expr {[llength $points] - $pattern_count}] added in pockets"

# each group in one row from its point: the tie cell first, then the
# logic and the flop
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set row_height [[$db findMaster TIELOx1_ASAP7_75t_$spare_flavour] getHeight]
set group 0
set spare_logic {}
set spare_nets {}
foreach point $points {
  lassign $point x y
  set prefix ${spare_prefix}${group}_
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
  set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
  set low [odb::dbNet_create $block ${prefix}low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {role cell} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "no cell ${cell}_ASAP7_75t_$spare_flavour"
    }
    set inst [odb::dbInst_create $block $master $prefix$role]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $enable_net }
        SI { }
        default { $iterm connect $low }
      }
    }
    lappend cells $inst
  }
  lappend spare_nets $low

  # the flop's output gets a net of its own for the chain to continue on
  set output [odb::dbNet_create $block ${prefix}flop_qn]
  [[lindex $cells end] findITerm QN] connect $output
  set cursor [expr {$x - 2 * $step}]
  set y [expr {$y / $row_height * $row_height}]
  foreach inst $cells {
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend spare_logic $inst
    }
  }
  incr group
}

# supplies before dont_touch, since global_connect passes over dont_touch
# cells. The flops stay free, because the tree builder stops on a dont_touch
# flop and each must hang on its nearest leaf.
global_connect
foreach inst $spare_logic {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
utl::report [format "spare stage: %d groups of %d cells, %.1f um2" $group [expr {[llength $spare_mix] / 2 + 1}] $spare_area]
