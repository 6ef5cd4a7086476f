proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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

proc finish {} {
  global failures
  if {$failures} {
    puts "[file rootname [file tail [info script]]]: $failures failed"
    exit 1
  }
  puts "[file rootname [file tail [info script]]]: passed"
  exit 0
}

set corner [setting FLAT_CORNER SS]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/bsc_top/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/bsc_slice/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/bsc_top/parasitics/$corner.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/signoff/bsc_slice/parasitics/$corner.spef]
set slices [setting FLAT_SLICES {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}]
set top_name [setting FLAT_TOP bsc_top]
set slice_name [setting FLAT_SLICE bsc_slice]
set estimated [setting FLAT_ESTIMATED 0]

# both levels' netlists linked at the top, the slices as hierarchy, and each
# level's parasitics, the slice's once for every copy
proc read_flat_design {} {
  global corner top_netlist slice_netlist top_spef slice_spef slices estimated top_name slice_name
  foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
    if {![file exists $file]} {
      puts "FAIL  missing $file"
      exit 1
    }
  }
  if {$estimated} {
    puts "note  parasitics estimated from placement, so these are no sign-off figures"
  }
  foreach file [concat [cell_libraries $corner {LVT RVT SLVT}] [macro_libraries]] {
    read_liberty $file
  }
  read_verilog $top_netlist
  read_verilog $slice_netlist
  if {[catch {link_design $top_name} error]} {
    puts "FAIL  cannot link $top_name from $top_netlist: $error"
    exit 1
  }
  if {[llength [get_cells -quiet $slices]] != [llength $slices]} {
    puts "FAIL  slice instances [join $slices] not all found"
    exit 1
  }

  # a copy of another slice, or one that the slice netlist leaves a black
  # box, would be timed without its own cells
  foreach inst $slices {
    set master [get_property [get_cells $inst] ref_name]
    if {$master ne $slice_name || [llength [get_cells -quiet $inst/*]] == 0} {
      puts "FAIL  $inst is $master with [llength [get_cells -quiet $inst/*]] cells, not $slice_name from $slice_netlist"
      exit 1
    }
  }
  read_spef $top_spef
  foreach inst $slices {
    read_spef -path $inst $slice_spef
  }
  # an output pin on no net, such as a spare gate's, has nothing to annotate
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set unannotated 0
  set open_outputs 0
  foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set section full
      set listed_full $count
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "full" && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
      if {[[get_pins $pin] net] eq "NULL"} {
        incr open_outputs
      } else {
        incr unannotated
      }
    }
  }
  set read_all [expr {[info exists listed_full] && [info exists partial] && $listed_full == $unannotated + $open_outputs}]
  judge [expr {$read_all && $unannotated == 0 && $partial == 0}] \
    [format "parasitics: %s unannotated and %s partially unannotated drivers, %d outputs on no net left out" \
      [expr {$read_all ? $unannotated : "?"}] [expr {[info exists partial] ? $partial : "?"}] $open_outputs]
  set ::clock_tree_built 1
}
