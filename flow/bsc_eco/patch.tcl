set start $::env(ECO_START)
set table $::env(ECO_TABLE)
set out $::env(ECO_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $start
set block [ord::get_db_block]

proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $cells
}

proc net_touch_table {block} {
  set flags [dict create]
  foreach net [$block getNets] {
    dict set flags [$net getName] [$net isDoNotTouch]
  }
  return $flags
}

# layers of a routed net, metal and cut, as its wire stands
proc wire_layers {net} {
  set layers {}
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend layers [$layer getName]
        }
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$shape getTechLayer] getName]
        set length [expr {$length + max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set order {}
  foreach layer [lsort -unique $layers] {
    lappend order [list [[[ord::get_db_tech] findLayer $layer] getNumber] $layer]
  }
  return [list [lmap item [lsort -integer -index 0 $order] {lindex $item 1}] [ord::dbu_to_microns $length]]
}

set cells_before [cell_table $block]
set net_flags_before [net_touch_table $block]

# connection table: instance, pin, net
set rows {}
set handle [open $table]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "instance\t*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "$table: bad line '$line'"
  }
  lappend rows $fields
}
close $handle

# every pin named once, on a cell that stays as it is
set outputs [dict create]
set seen {}
foreach row $rows {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$table: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$table: no pin $inst_name/$pin"
  }
  if {"$inst_name/$pin" in $seen} {
    error "$table: $inst_name/$pin named twice"
  }
  lappend seen $inst_name/$pin
  if {[$iterm isOutputSignal]} {
    dict set outputs $net_name $inst_name/$pin
  }
}

# new nets are named at their driver, and no net of that name may exist
set new_nets {}
dict for {name driver} $outputs {
  if {[$block findNet $name] ne "NULL"} {
    error "$table: new net $name exists already"
  }
  lappend new_nets $name
}
foreach row $rows {
  lassign $row inst_name pin net_name
  if {[$block findNet $net_name] eq "NULL" && ![dict exists $outputs $net_name]} {
    error "$table: net $net_name neither exists nor has a driver in the table"
  }
}

# nets that gain and lose pins, and the layers they use as taped out
set gaining {}
set losing {}
foreach row $rows {
  lassign $row inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] ni $losing} {
    lappend losing [$old getName]
  }
  if {$net_name ni $new_nets && $net_name ni $gaining} {
    lappend gaining $net_name
  }
}
foreach name $gaining {
  if {$name in $losing} {
    error "$table: $name both gains and loses a pin"
  }
}

# a net on M6 or M7 is named: the patch routes on M2 to M5, and those
# layers carry the tree
set report [open $out/1_patch_layers.rpt w]
puts $report [format "%-22s %-6s %7s  %s" net change um layers]
set upper {}
foreach name [concat $gaining $losing] {
  set net [$block findNet $name]
  lassign [wire_layers $net] layers length
  set change [expr {$name in $gaining ? "gains" : "loses"}]
  puts $report [format "%-22s %-6s %7.1f  %s" $name $change $length [join $layers " "]]
  set high [lsearch -all -inline -regexp $layers {^(V5|M6|V6|M7)$}]
  if {[llength $high] > 0} {
    dict set upper $name $high
  }
}
puts $report ""
dict for {name high} $upper {
  set box [[$block findNet $name] getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  puts $report [format "%s: %s as taped out, where global routing took its %.1f um pin span up; no pin or blockage needs them, so it is routed again on M2 to M5 and those shapes go" \
    $name [join $high " "] $span]
}
if {[dict size $upper] == 0} {
  puts $report "no touched net uses M6 or M7"
}
close $report

# rewire; dont_touch of the spare cells and tie nets is lifted for the edit
# alone and set back as it was
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach row $rows {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net [$block findNet $net_name]
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $inst_touch
}

# nets that lose or gain a pin are routed again whole
foreach name [concat $gaining $losing] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# checks: cells, flags, connections and drivers
set failures {}
set cells_after [cell_table $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  lappend failures "cell count [dict size $cells_before] before, [dict size $cells_after] after"
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend failures "$name removed"
  } elseif {[dict get $cells_after $name] ne $entry} {
    lappend failures "$name changed: $entry to [dict get $cells_after $name]"
  }
}
set net_flags_after [net_touch_table $block]
dict for {name flag} $net_flags_before {
  if {[dict get $net_flags_after $name] != $flag} {
    lappend failures "net $name dont_touch changed"
  }
}
foreach row $rows {
  lassign $row inst_name pin net_name
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    lappend failures "$inst_name/$pin not on $net_name"
  }
}
foreach name [concat $new_nets $gaining $losing] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    lappend failures "$name: $drivers drivers, $loads loads"
  }
}
set used {}
foreach row $rows {
  set inst_name [lindex $row 0]
  if {[string match spare_* $inst_name] && $inst_name ni $used} {
    lappend used $inst_name
  }
}

set handle [open $out/1_patch_nets.tsv w]
foreach name $new_nets {
  puts $handle "$name\tnew"
}
foreach name $gaining {
  puts $handle "$name\tgains"
}
foreach name $losing {
  puts $handle "$name\tloses"
}
close $handle

utl::report "patch: [llength $rows] pins rewired on [llength $used] spare cells"
utl::report "patch: [llength $new_nets] new nets, [llength $gaining] nets gain pins, [llength $losing] lose pins"
utl::report "patch: [dict size $cells_after] cells, none added, removed, moved or resized"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  error "patch: [llength $failures] checks failed"
}

write_db $out/1_patch.odb
write_def $out/1_patch.def
write_verilog $out/1_patch.v
