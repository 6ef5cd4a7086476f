source flow/platform.tcl
source flow/bsc_top/setup.tcl
set out $::env(ECO_OUT)
set_thread_count $::env(THREADS)

# a scratch session read from the patched DEF, since the router crashes in
# one read from the final database
read_lef $tech_lef
foreach file [concat [cell_lefs $flavours] [macro_lefs]] {
  read_lef $file
}
read_lef $slice_lef
read_def $out/1_patch.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set touched {}
set handle [open $out/1_patch_nets.tsv]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend touched [lindex [split $line \t] 0]
  }
}
close $handle

# every other net is held: its wire becomes special wiring of the same
# shapes, so the router keeps off it and leaves it alone. Segments and vias
# come from the path iterator, which skips the router's patches; those are
# read from the wire's codes (a rectangle around the last point, on the
# path's layer).
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
proc hold_as_special {net} {
  global paths path step tech
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  set length [$wire length]
  set layer NULL
  set x 0
  set y 0
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 31}]
    set data [$wire getData $index]
    switch $code {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
      }
      1 - 2 - 7 - 13 {
        error "[$net getName]: wire code $code is not read here"
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      8 {
        set via [odb::dbTechVia_getTechVia $tech $data]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      14 {
        set x1 [expr {$x + $data}]
        set y1 [expr {$y + [$wire getData [incr index]]}]
        set x2 [expr {$x + [$wire getData [incr index]]}]
        set y2 [expr {$y + [$wire getData [incr index]]}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $touched} {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName]: touched net still has its wire"
    }
    continue
  }
  if {[$net isSpecial]} continue
  incr shapes [hold_as_special $net]
  incr held
}
utl::report "route: $held nets held as special wiring, $shapes shapes; [llength $touched] nets to route"

# the touched nets alone, on M2 to M5 in both routers; pins on M1 are
# reached by V1
set_routing_layers -signal M2-M5

# global routing sees M2 and M3 empty, and the detailed router then wove
# the long nets through the held wires at the decode's inverter column. M2
# and M3 are derated by 0.9 over the patch, so that long runs go up to M4
# and M5: 1,062 vias against 1,388, and 20 ps more setup through the patch.
set xs {}
set ys {}
foreach name $touched {
  set box [[$block findNet $name] getTermBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [$block micronsToDbu 2.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
utl::report "route: M2 and M3 derated over $area"
foreach layer {M2 M3} {
  set_global_routing_region_adjustment $area -layer $layer -adjustment 0.9
}

# The router keeps no corner spacing to special wiring, only to regular
# wires and obstructions, and left ten M3 line ends under 20 nm corner to
# corner from held ones. Every special shape on M1 to M5 around the patch,
# held nets and supplies alike, is therefore drawn once more as an
# obstruction of its layer, in this session only.
set near [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $margin}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 2 * $margin}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $margin}]]
set copied_layers [lmap name {M1 M2 M3 M4 M5} {$tech findLayer $name}]
proc overlaps_near {x1 y1 x2 y2} {
  lassign $::near left bottom right top
  expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}
}
set copies 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      set parts {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          lappend parts [list [$part getTechLayer] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
            [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
        }
      } else {
        lappend parts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach part $parts {
        if {[lindex $part 0] in $copied_layers && [overlaps_near {*}[lrange $part 1 end]]} {
          odb::dbObstruction_create $block {*}$part
          incr copies
        }
      }
    }
  }
}
utl::report "route: $copies special shapes on M1 to M5 copied as obstructions over [lmap value $near {ord::dbu_to_microns $value}]"

global_route -congestion_report_file $out/2_route_congestion.rpt -verbose
detailed_route -output_drc $out/2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1

# the report lists each violation left after the last iteration
set handle [open $out/2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set unrouted {}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
utl::report "route: $violations violations, [expr {[llength $touched] - [llength $unrouted]}] of [llength $touched] nets routed"
if {$violations != 0 || [llength $unrouted] > 0} {
  error "route: $violations violations, unrouted: $unrouted"
}
write_db $out/2_route.odb
