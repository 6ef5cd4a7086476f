proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting FIGURES_DB ""]
set expected_level [setting FIGURES_LEVEL ""]
set start_database [setting FIGURES_START_DB ""]
set slice_database [setting FIGURES_SLICE_DB ""]
set slice_copies [setting FIGURES_SLICE_COPIES 8]
set hold_pattern [setting FIGURES_HOLD_PATTERN "hold*"]
set utilization_target [setting FIGURES_UTILIZATION 53.0]
set utilization_tolerance [setting FIGURES_UTILIZATION_TOLERANCE 1.5]
set slvt_limit [setting FIGURES_SLVT_LIMIT 25.0]
set hold_limit [setting FIGURES_HOLD_LIMIT 8.0]
set flat_hold_limit [setting FIGURES_FLAT_HOLD_LIMIT 10.0]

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

proc open_block {file} {
  if {$file eq "" || ![file exists $file]} {
    puts "FAIL  missing database '$file'"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# taps, fill and decap carry no logic and are left out of the shares, which
# makes both shares larger
proc census {block} {
  global hold_pattern
  set result [dict create cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr result physical
      continue
    }
    dict incr result cells
    dict set result area [expr {[dict get $result area] + [area $inst]}]
    if {[string match *_SL $name]} {
      dict incr result slvt
    }
    if {[string match $hold_pattern [$inst getName]]} {
      dict incr result hold
      dict set result hold_area [expr {[dict get $result hold_area] + [area $inst]}]
    }
  }
  return $result
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

set block [open_block $database]
set level [$block getName]
puts "database $database ($level)"
if {$expected_level ne "" && $level ne $expected_level} {
  puts "FAIL  $database holds $level, not $expected_level"
  exit 1
}

# the flat figures count the slice database once for every copy, so the
# copies must be instances of its own block
if {$slice_database ne ""} {
  set slice_block [open_block $slice_database]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq [$slice_block getName]} {
      incr copies
    }
  }
  if {$copies != $slice_copies} {
    puts "FAIL  $level holds $copies instances of [$slice_block getName] from $slice_database, not $slice_copies"
    exit 1
  }
}

# utilization at the start of placement, taps and scan flops included, over
# the core less the macros and their keep-outs (pin channels and halos)
if {$start_database ne ""} {
  set start [open_block $start_database]
  if {[$start getName] ne $level} {
    puts "FAIL  $start_database holds [$start getName], not $level"
    exit 1
  }
  set dbu [expr {double([$start getDbUnitsPerMicron])}]
  set core [$start getCoreArea]
  set cell_area 0.0
  set kept {}
  foreach inst [$start getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getTransformedHalo]
      lappend kept [list \
        [expr {max([$box xMin] - [$halo xMin], [$core xMin])}] \
        [expr {max([$box yMin] - [$halo yMin], [$core yMin])}] \
        [expr {min([$box xMax] + [$halo xMax], [$core xMax])}] \
        [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]]
    } else {
      set cell_area [expr {$cell_area + [area $inst]}]
    }
  }

  # union of the keep-out boxes on the grid of their edges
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
          set kept_area [expr {$kept_area + ([lindex $xs $i+1] - $x) * double([lindex $ys $j+1] - $y) / $dbu / $dbu}]
          break
        }
      }
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set blocked 0.0
  foreach blockage [$start getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
  set utilization [percent $cell_area [expr {$core_area - $kept_area}]]
  puts [format "start of placement %s: cells %.1f um2, core %.1f um2, macros with keep-outs %.1f um2, placement blockages %.1f um2 (counted as free)" \
    $start_database $cell_area $core_area $kept_area $blocked]
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.2f%% (limit %.1f +- %.1f%%)" $utilization $utilization_target $utilization_tolerance]
}

set own [census $block]
puts [format "%s: %d cells, %.1f um2 (without %d tap, fill and decap cells)" \
  $level [dict get $own cells] [dict get $own area] [dict get $own physical]]
judge [expr {[percent [dict get $own slvt] [dict get $own cells]] <= $slvt_limit}] \
  [format "%s SLVT %d of %d cells, %.2f%% (limit %.1f%%)" $level [dict get $own slvt] [dict get $own cells] \
    [percent [dict get $own slvt] [dict get $own cells]] $slvt_limit]
set hold_share [percent [dict get $own hold_area] [dict get $own area]]
set hold_text [format "%s hold buffers (%s) %d, %.1f um2, %.2f%% of cell area" $level $hold_pattern \
  [dict get $own hold] [dict get $own hold_area] $hold_share]
if {$slice_database eq ""} {
  judge [expr {$hold_share <= $hold_limit}] "$hold_text (limit $hold_limit%)"
} else {
  puts "note  $hold_text, not a limit of its own"
}

# flat figures: the top and every copy of the slice
if {$slice_database ne ""} {
  set slice [census $slice_block]
  set total_cells [expr {[dict get $own cells] + $slice_copies * [dict get $slice cells]}]
  set total_slvt [expr {[dict get $own slvt] + $slice_copies * [dict get $slice slvt]}]
  set total_area [expr {[dict get $own area] + $slice_copies * [dict get $slice area]}]
  set total_hold [expr {[dict get $own hold_area] + $slice_copies * [dict get $slice hold_area]}]
  puts [format "flat, with %d slices from %s: %d cells, %.1f um2" $slice_copies $slice_database $total_cells $total_area]
  judge [expr {[percent $total_slvt $total_cells] <= $slvt_limit}] \
    [format "flat SLVT %d of %d cells, %.2f%% (limit %.1f%%)" $total_slvt $total_cells [percent $total_slvt $total_cells] $slvt_limit]
  judge [expr {[percent $total_hold $total_area] <= $flat_hold_limit}] \
    [format "flat hold buffers %.1f um2, %.2f%% of cell area (limit %.1f%%)" $total_hold [percent $total_hold $total_area] $flat_hold_limit]
}

if {$failures} {
  puts "figures: $failures failed"
  exit 1
}
puts "figures: passed"
