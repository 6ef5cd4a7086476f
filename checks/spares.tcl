set failed 0
proc judge {ok text} {
  global failed
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    set failed 1
  }
}

set level $::env(SPARES_LEVEL)
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL  $::env(SPARES_DB) holds [$block getName], not $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix spare_
set target 20.0

# roles of a group and the cells that may fill them
set roles {
  tie {TIELO* TIEHI*}
  nand2 NAND2*
  nor2 NOR2*
  inv0 INV*
  inv1 INV*
  buf BUF*
  ao22 {AO22* AOI22*}
  xor2 {XOR2* MUX2*}
  flop SDFH*
}

# a bad input for the check's own test: SPARES_BREAK=drop removes group 0,
# untie opens one gate input, supply opens one supply pin, load gives one
# spare output a functional load
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}(\[0-9\]+)_(\[a-z0-9\]+)\$" [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
if {[info exists ::env(SPARES_BREAK)]} {
  set victim [lindex [lsort -integer [dict keys $groups]] 0]
  dict for {role inst} [dict get $groups $victim] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  switch $::env(SPARES_BREAK) {
    drop {
      dict for {role inst} [dict get $groups $victim] {
        odb::dbInst_destroy $inst
      }
      dict unset groups $victim
    }
    untie {
      [[dict get $groups $victim nand2] findITerm A] disconnect
    }
    supply {
      [[dict get $groups $victim xor2] findITerm VDD] disconnect
    }
    load {
      set net [[[dict get $groups $victim nand2] findITerm Y] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_break_net]
        [[dict get $groups $victim nand2] findITerm Y] connect $net
      }
      foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]] || ([string match SDFH* [[$inst getMaster] getName]]
            && ![string match ${prefix}* [$inst getName]])} {
          [$inst findITerm D] disconnect
          [$inst findITerm D] connect $net
          break
        }
      }
    }
    default {
      error "unknown SPARES_BREAK $::env(SPARES_BREAK)"
    }
  }
}
judge [expr {[dict size $groups] > 0}] "$level: [dict size $groups] spare groups"

# spares that a metal change has put to use, by instance (first column of
# its connection table); they may drive logic and read functional nets
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  foreach line [split [read $handle] \n] {
    set name [lindex [split [string trim $line] \t] 0]
    if {$name eq "" || [string match #* $name] || $name eq "instance"} continue
    if {[string match ${prefix}* $name] && $name ni $used} {
      lappend used $name
    }
  }
  close $handle
  set missing {}
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set drives 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {!$drives} {
      lappend missing "[$inst getName] drives nothing"
    }
  }
  judge [expr {[llength $used] > 0 && [llength $missing] == 0}] \
    "[llength $used] spares listed as used, each driving logic with every input connected: [lrange $missing 0 4]"
}

# groups, their cells and centres
set spare_area 0.0
set spare_cells 0
set centres {}
set complete 1
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  set names {}
  foreach {role patterns} $roles {
    if {![dict exists $members $role]} {
      judge 0 "group $group has no $role"
      set complete 0
      continue
    }
    set master [[dict get $members $role] getMaster]
    set fits 0
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set fits 1
      }
    }
    if {!$fits} {
      judge 0 "group $group: $role is [$master getName]"
      set complete 0
    }
  }
  foreach role [dict keys $roles] {
    if {![dict exists $members $role]} continue
    set inst [dict get $members $role]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr spare_cells
    lappend names [regsub {_ASAP7_75t_} [$master getName] _]
  }
  set x [expr {$sum_x / [dict size $members]}]
  set y [expr {$sum_y / [dict size $members]}]
  lappend centres [list $x $y]
  puts [format "group %3d  %7.2f %7.2f  %s" $group $x $y [join $names " "]]
}
judge $complete "every group holds its full mix"

# share of the level's own standard-cell area, taps, fill and decap aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spares %s: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $level [dict size $groups] $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {[llength $used] > 0} {
  puts "spares $level in use: [llength $used] cells, [llength [lsort -unique [lmap name $used { lindex [split $name _] 1 }]]] groups, [lsort -dictionary $used]"
}

# cell area: the rows less macros with their halos and placement blockages,
# sampled every micron, each sample within the target of a group centre
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  lassign [list 0 0 0 0] left bottom right top
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  lappend obstacles [list [ord::dbu_to_microns [expr {[$box xMin] - $left}]] [ord::dbu_to_microns [expr {[$box yMin] - $bottom}]] \
    [ord::dbu_to_microns [expr {[$box xMax] + $right}]] [ord::dbu_to_microns [expr {[$box yMax] + $top}]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  for {set y [expr {ceil($low) + 0.0}]} {$y < $high} {set y [expr {$y + 1.0}]} {
    dict lappend spans $y [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set samples 0
set missed 0
set worst 0.0
set worst_at ""
dict for {y row_spans} $spans {
  foreach span $row_spans {
    lassign $span low high
    for {set x [expr {ceil($low) + 0.0}]} {$x < $high} {set x [expr {$x + 1.0}]} {
      set free 1
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {!$free} continue
      incr samples
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        if {abs($cx - $x) > $nearest || abs($cy - $y) > $nearest} continue
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "(%.0f, %.0f)" $x $y]
      }
      if {$nearest > $target} {
        incr missed
      }
    }
  }
}
judge [expr {$samples > 0 && $missed == 0}] [format \
  "%d of %d points of cell area beyond %.0f um of a group; farthest %.1f um at %s" \
  $missed $samples $target $worst $worst_at]

# inputs tied, supplies connected
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set untied {}
set open_supply {}
dict for {group members} $groups {
  dict for {role inst} $members {
    set in_use [expr {[$inst getName] in $used}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          lappend open_supply [$inst getName]/$pin
        }
      } elseif {$in_use} {
        continue
      } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
        if {![tie_driven $iterm]} {
          lappend untied [$inst getName]/$pin
        }
      } elseif {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend untied [$inst getName]/$pin
      }
    }
  }
}
judge [expr {[llength $untied] == 0}] "spare inputs not tied or open: [llength $untied] [lrange $untied 0 4]"
judge [expr {[llength $open_supply] == 0}] "open supply pins of spare and tie cells: [llength $open_supply] [lrange $open_supply 0 4]"

# loads of spare outputs: a flop's QN reaches only scan inputs and scan
# outputs, through buffers and inverters; a gate drives nothing; a tie cell
# drives only its own group
proc reached_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reached_loads [$out getNet]]
        }
      }
    } else {
      lappend found [list pin [$inst getName]/[[$iterm getMTerm] getName] $master]
    }
  }
  return $found
}
set wrong {}
dict for {group members} $groups {
  dict for {role inst} $members {
    if {[$inst getName] in $used} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {$role eq "flop"} {
        foreach load [reached_loads $net] {
          lassign $load kind name master
          if {!($kind eq "port" && [string match scan_out* $name]) && !($kind eq "pin" && [string match */SI $name])} {
            lappend wrong "[$inst getName] -> $name"
          }
        }
      } elseif {$role eq "tie"} {
        foreach other [$net getITerms] {
          if {$other ne $iterm && ![string match ${prefix}${group}_* [[$other getInst] getName]]} {
            lappend wrong "[$inst getName] -> [[$other getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend wrong "[$inst getName] -> port"
        }
      } else {
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend wrong "[$inst getName] -> [[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend wrong "[$inst getName] -> port"
        }
      }
    }
  }
}
judge [expr {[llength $wrong] == 0}] "spare outputs with a load other than a scan input: [llength $wrong] [lrange $wrong 0 4]"

if {$failed} {
  puts "spares $level: FAIL"
  exit 1
}
puts "spares $level: pass"
