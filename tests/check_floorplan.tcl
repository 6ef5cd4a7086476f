set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "bsc_slice"}]
source flow/$block_name/setup.tcl
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$block_name"}]
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out/3_place.odb"}]
set start [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$out/2_floorplan.odb"}]

set target_utilization 53.0
set utilization_tolerance 1.5
set plain_channel_limit 12.0
set top_level 5

set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach file [list $start $placed] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# utilization at the start of placement
set block [open_block $start]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set cell_area 0.0
set kept {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getTransformedHalo]
    lappend kept [list \
      [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] \
      [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
      [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] \
      [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]]
  } else {
    set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
  }
}
set xs [lsort -integer -unique [concat {*}[lmap box $kept { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -integer -unique [concat {*}[lmap box $kept { list [lindex $box 1] [lindex $box 3] }]]]
set kept_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $kept {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set kept_area [expr {$kept_area + ([lindex $xs $i+1] - $x) * double([lindex $ys $j+1] - $y)}]
        break
      }
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / ($core_area - $kept_area)}]
puts [format "cell area %.1f um2, core %.1f um2, macros with keep-outs %.1f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$kept_area / $dbu / $dbu}]]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization at the start of placement %.2f%% (target %.1f +- %.1f)" $utilization $target_utilization $utilization_tolerance]

# macros in the placed slice
set block [open_block $placed]

# utilization of the placed slice with and without its spare groups, over
# the same area as at the start
set placed_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY])}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set free_area [expr {$core_area - $kept_area}]
puts [format "placed: utilization %.2f%% with spares, %.2f%% without (%d spare cells, %.1f um2)" \
  [expr {100.0 * $placed_area / $free_area}] [expr {100.0 * ($placed_area - $spare_area) / $free_area}] \
  $spare_count [expr {$spare_area / $dbu / $dbu}]]
judge [expr {$spare_count > 0}] "spare cells placed: $spare_count"
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
puts [format "outline %.3f x %.3f um" $width $height]
judge [expr {abs($width / 0.432 - round($width / 0.432)) < 1e-6 && abs($height / 2.16 - round($height / 2.16)) < 1e-6}] \
  "outline on the 0.432 by 2.16 um grid"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $inst]
  }
}
set history [lsearch -all -inline -index 1 $macros fakeram_256x128]
set banks [lsearch -all -inline -index 1 $macros fakeram_256x64]
judge [expr {[llength $history] == 2 && [llength $banks] == 6}] \
  "macros: [llength $history] fakeram_256x128 and [llength $banks] fakeram_256x64"

set m4_grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]
foreach macro $macros {
  lassign $macro name master x0 y0 x1 y1 inst
  set orient [$inst getOrient]
  set expected [expr {$y0 > $height / 2 ? "MX" : "R0"}]
  judge [expr {$orient eq $expected}] [format "%s %s at (%.3f, %.3f) orientation %s (expected %s)" $master $name $x0 $y0 $orient $expected]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $m4_offset) % $m4_pitch != 0} {
      incr off_track
    }
  }
  judge [expr {$off_track == 0}] [format "%s signal pins off the M4 tracks: %d" $name $off_track]
  set halo [$inst getTransformedHalo]
  set west [expr {[$halo xMin] / $dbu}]
  judge [expr {$west >= $channel_width}] [format "%s keep-out west %.2f um" $name $west]
  if {$master eq "fakeram_256x64"} {
    set band [expr {($y1 > $height / 2 ? [$halo yMin] : [$halo yMax]) / $dbu}]
    judge [expr {$band >= $macro_halo}] [format "%s keep-out toward the middle band %.2f um" $name $band]
  }
}

# history column east, bank 0 north, bank 1 south, west of the column
set history_x [tcl::mathfunc::min {*}[lmap macro $history { lindex $macro 2 }]]
foreach macro $history {
  lassign $macro name master x0 y0 x1 y1
  judge [expr {$width - $x1 <= $plain_channel_limit && $x0 == $history_x}] \
    [format "%s in the east column, %.3f um from the east edge" $name [expr {$width - $x1}]]
}
set north 0
set south 0
foreach macro $banks {
  lassign $macro name master x0 y0 x1 y1
  if {$height - $y1 <= $plain_channel_limit} {
    incr north
  } elseif {$y0 <= $plain_channel_limit} {
    incr south
  }
  judge [expr {$x1 + $channel_width <= $history_x}] [format "%s west of the history channel" $name]
}
judge [expr {$north == 3 && $south == 3}] "banks: $north macros on the north edge, $south on the south edge"

# gaps to the nearest facing macro or edge, each side
proc facing {macros macro side} {
  global width height
  lassign $macro name master x0 y0 x1 y1
  set gap [dict get [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]] $side]
  set what edge
  foreach other $macros {
    lassign $other other_name - a0 b0 a1 b1
    if {$other_name eq $name} continue
    set across_x [expr {min($x1, $a1) - max($x0, $a0) > 0}]
    set across_y [expr {min($y1, $b1) - max($y0, $b0) > 0}]
    switch $side {
      west { set distance [expr {$across_y && $a1 <= $x0 ? $x0 - $a1 : -1}] }
      east { set distance [expr {$across_y && $a0 >= $x1 ? $a0 - $x1 : -1}] }
      south { set distance [expr {$across_x && $b1 <= $y0 ? $y0 - $b1 : -1}] }
      north { set distance [expr {$across_x && $b0 >= $y1 ? $b0 - $y1 : -1}] }
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set what $other_name
    }
  }
  return [list $gap $what]
}
foreach macro $macros {
  lassign $macro name master x0 y0 x1 y1
  foreach side {west east south north} {
    lassign [facing $macros $macro $side] gap what
    set length [expr {$side in {west east} ? $y1 - $y0 : $x1 - $x0}]
    if {$side eq "west"} {
      set ok [expr {$gap >= $channel_width && ($what eq "edge" || $gap <= $plain_channel_limit)}]
      set kind "pin channel"
    } elseif {$gap >= $length} {
      set ok 1
      set kind "open core"
    } else {
      set ok [expr {$gap <= $plain_channel_limit}]
      set kind channel
    }
    judge $ok [format "%s %s: %s of %.3f um to %s" $name $side $kind $gap $what]
  }
}

# no cell inside a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_inst [lindex $macro 6]
    set area [$macro_inst getBBox]
    set halo [$macro_inst getTransformedHalo]
    if {[$box xMax] > [$area xMin] - [$halo xMin] && [$box xMin] < [$area xMax] + [$halo xMax] &&
        [$box yMax] > [$area yMin] - [$halo yMin] && [$box yMin] < [$area yMax] + [$halo yMax]} {
      incr intruders
      break
    }
  }
}
judge [expr {$intruders == 0}] "cells inside macro keep-outs: $intruders"

# pins: signals on the west edge, clk at mid-height, supplies on M5 and below
set tech [[$block getDataBase] getTech]
set top_routing [$tech findRoutingLayer $top_level]
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
      if {[$bterm getSigType] ni {POWER GROUND} && [$box xMin] != [$die xMin]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $misplaced] == 0}] "signal pins off the west edge: [llength $misplaced] [lrange $misplaced 0 4]"
judge [expr {[llength $high] == 0}] "pins above [$top_routing getName]: [llength $high]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
judge [expr {abs($clock_y - $height / 2) <= 0.5}] [format "clk at y %.3f, mid-height %.3f" $clock_y [expr {$height / 2}]]

# routing layers: the flow's setting and the supply grid
judge [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}] "flow routes up to $max_layer"
set grid_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr grid_high
      }
    }
  }
}
judge [expr {$grid_high == 0}] "supply shapes above [$top_routing getName]: $grid_high"

# scan chains, through buffers, from scan_in[i] to scan_out[i]
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUFx* $master] || [string match HB*x* $master]} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set plain [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]]
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
judge [expr {$plain == 0}] "flops without scan: $plain"
set chained 0
set chained_spares 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    judge 0 "chain $chain has no ports"
    continue
  }
  set length 0
  set next [lsearch -all -inline -index 0 [chain_next [$input getNet]] flop]
  set end ""
  while {[llength $next] == 1} {
    incr length
    set flop [lindex $next 0 1]
    if {[string match spare_* [$flop getName]]} {
      incr chained_spares
    }
    set found [chain_next [[$flop findITerm QN] getNet]]
    set next [lsearch -all -inline -index 0 $found flop]
    set end ""
    foreach item [lsearch -all -inline -index 0 $found port] {
      if {[[lindex $item 1] getName] eq [$output getName]} {
        set end [$output getName]
      }
    }
    if {$length > 100000} break
  }
  incr chained $length
  judge [expr {$end eq [$output getName] && [llength $next] == 0 && $length <= $scan_chain_limit}] \
    "chain $chain: $length flops from scan_in\[$chain\] to $end (limit $scan_chain_limit)"
}
set spare_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : ""} }] spare_*]]
judge [expr {$chained == $scan_flops && $scan_flops > 0}] "scan flops on chains: $chained of $scan_flops"
judge [expr {$chained_spares == $spare_flops && $spare_flops > 0}] \
  "spare flops on chains: $chained_spares of $spare_flops; design flops on chains: [expr {$chained - $chained_spares}] of [expr {$scan_flops - $spare_flops}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
