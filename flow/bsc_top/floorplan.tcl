source flow/platform.tcl
source [expr {[info exists ::env(TOP_SETUP)] ? $::env(TOP_SETUP) : "flow/bsc_top/setup.tcl"}]
source flow/scan.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_views SS $flavours
read_lef $slice_lef
read_liberty $slice_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_flow

# die from the slice outline
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [expr {4 * $slice_height + 2 * $band_height}]
set die_middle [expr {$die_width / 2.0}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

# the core stops short of the north and south edges so that no strap meets a pin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 $slice_master instances, found [llength $slices]"
}

# the registers that launch the slices' functional inputs take the SLVT scan
# flop. a slice input's budget counts from the slice's own registers, and the
# LVT flop's QN took 82 ps at SS of the 132 ps into section_ready, which
# missed by 1.8 ps (run closure-8). the SLVT flop was 19 ps faster there.
set fast_launch 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [regexp {^(clk|scan_|test_mode)} $pin]} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set flop [$driver getInst]
    if {![regexp {^(SDFHx[0-9])_ASAP7_75t_[LR]$} [[$flop getMaster] getName] -> kind]} continue
    $flop swapMaster [[ord::get_db] findMaster ${kind}_ASAP7_75t_SL]
    incr fast_launch
  }
}
if {$fast_launch == 0} {
  error "no register found on the slices' inputs"
}
utl::report "registers on slice inputs moved to SLVT: $fast_launch"

foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice_([0-7])$} $name -> index]} {
    error "slice instance $name has no index"
  }
  set row [expr {$index / 2}]
  set y [expr {$band_height + (3 - $row) * $slice_height}]
  if {$index % 2 == 0} {
    set x 0
    set orientation MY
  } else {
    set x [expr {$slice_width + $spine_width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  set placed_x [ord::dbu_to_microns [$box xMin]]
  set placed_y [ord::dbu_to_microns [$box yMin]]
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005} {
    error "$name placed at $placed_x $placed_y, not $x $y"
  }
  $inst setPlacementStatus FIRM
}

# standard-cell rows only in the spine column and the bands
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# pins
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_offset 0.012
set track_pitch [ord::dbu_to_microns [$layer getPitch]]

proc snap_to_track {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_pin_row {ports x edge} {
  global pin_layer pin_pitch pin_length die_height
  if {$edge eq "north"} {
    set y [expr {$die_height - $pin_length / 2.0}]
  } else {
    set y [expr {$pin_length / 2.0}]
  }
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list [snap_to_track $x] $y] \
      -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# north: one group a lane, lane 0 westmost, clock and test controls in the middle
set lane_groups {}
for {set lane 0} {$lane < 8} {incr lane} {
  set group [bus_bits lane_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  foreach port {lane_valid lane_ready lane_last lane_control lane_symbol_start} {
    lappend group "$port\[$lane\]"
  }
  lappend group {*}[bus_bits scan_in [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend lane_groups $group
}
set west_controls [list rst_n test_mode scan_en]
set east_controls [bus_bits scan_in 32 35]

set group_width [expr {[llength [lindex $lane_groups 0]] * $pin_pitch + $lane_gap}]
set x [expr {$die_middle - 4 * $group_width - ([llength $west_controls] + 1) * $pin_pitch}]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {[place_pin_row [lindex $lane_groups $lane] $x north] + $lane_gap}]
}
place_pin_row $west_controls [expr {$die_middle - [llength $west_controls] * $pin_pitch}] north
place_pin_row clk $die_middle north
set x [place_pin_row $east_controls [expr {$die_middle + $pin_pitch}] north]
set x [expr {$x + $lane_gap}]
for {set lane 4} {$lane < 8} {incr lane} {
  set x [expr {[place_pin_row [lindex $lane_groups $lane] $x north] + $lane_gap}]
}

# south: egress in the middle, slice scan outputs beside it
set egress [concat [bus_bits egress_data 0 127] \
  egress_valid egress_ready [bus_bits egress_slice 0 2] egress_first egress_last \
  [bus_bits egress_keep 0 1]]
set egress_width [expr {[llength $egress] * $pin_pitch}]
set scan_outputs [bus_bits scan_out 0 35]
set x [expr {$die_middle - $egress_width / 2.0}]
set x [place_pin_row $egress $x south]
place_pin_row $scan_outputs [expr {$x + $lane_gap}] south

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# edge regions: the registers behind the north and south ports keep to the band
# beside their pins, since the port budgets leave them about half a cycle.
# a region keeps every other cell out during global placement, so it is only
# as wide as the pins.
proc edge_registers {inputs outputs} {
  set registers {}
  set cells [concat \
    [get_fanout -flat -from $inputs -endpoints_only -only_cells] \
    [get_fanin -flat -to $outputs -startpoints_only -only_cells]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

# the gates that feed only those registers (their input multiplexers and the
# enable logic) join them: left outside, the placer put one lane's 67-bit enable
# halfway to the slice row that drives its ready, 270 um from its loads (run top-exp-1)
proc band_logic {registers ports} {
  set members {}
  foreach inst $registers {
    dict set members [$inst getName] 1
  }
  foreach port $ports {
    dict set members [get_name $port] 1
  }
  set frontier $registers
  set added {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set candidate [$driver getInst]
          set master [$candidate getMaster]
          if {[dict exists $members [$candidate getName]] || [$master isSequential] || [$master isBlock]} continue
          set exclusive 1
          foreach output [$candidate getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set exclusive 0
              }
            }
            foreach term [[$output getNet] getBTerms] {
              if {![dict exists $members [$term getName]]} {
                set exclusive 0
              }
            }
          }
          if {$exclusive} {
            dict set members [$candidate getName] 1
            lappend next $candidate
            lappend added $candidate
          }
        }
      }
    }
    set frontier $next
  }
  return $added
}

proc add_edge_region {name ports y1 y2 registers} {
  set xs {}
  foreach port $ports {
    set box [[sta::sta_to_db_port $port] getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  set xs [lsort -integer $xs]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [lindex $xs 0] [ord::microns_to_dbu $y1] \
    [lindex $xs end] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  if {[llength $registers] == 0} {
    error "no registers behind the $name ports"
  }
  set gates [band_logic $registers $ports]
  foreach inst $gates {
    $group addInst $inst
  }
  utl::report "$name region: [llength $registers] registers, [llength $gates] gates"
}

set north_inputs [get_ports {lane_data* lane_valid* lane_last* lane_control* lane_symbol_start*}]
set north_outputs [get_ports lane_ready*]
add_edge_region north [concat $north_inputs $north_outputs] \
  [expr {$die_height - $band_height}] [expr {$die_height - $edge_margin}] \
  [edge_registers $north_inputs $north_outputs]

set south_inputs [get_ports egress_ready]
set south_outputs [get_ports {egress_data* egress_valid egress_slice* egress_first egress_last egress_keep*}]
add_edge_region south [concat $south_inputs $south_outputs] $edge_margin $band_height \
  [edge_registers $south_inputs $south_outputs]

# port regions: the spine registers on each slice's ports, and the gates that
# feed only them, keep to a strip of the spine beside the slice's pins, so
# that the slice's port budgets hold in every placement. Left free, a lane's
# settings register sat a row away from its slice and the spine side took up
# to 478 ps of the 150 ps that the budgets leave it (run flat-2).
set port_strip 12.0
set port_margin 8.0
set taken {}
foreach inst $slices {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getBTermCount] > 0} continue
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
    set box [$iterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  set registers {}
  foreach cell [concat [get_fanout -flat -from $outputs -endpoints_only -only_cells] \
      [get_fanin -flat -to $inputs -startpoints_only -only_cells]] {
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL"} continue
    set master [$register getMaster]
    if {![$master isSequential] || [$master isBlock] || [$register getGroup] ne "NULL" \
        || [dict exists $taken [$register getName]]} continue
    dict set taken [$register getName] 1
    lappend registers $register
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no spine registers on the ports of $name"
  }

  # registers whose every path ends at those registers join them, such as a
  # lane's port skid register. left free, lane 7's skid sat two rows north of
  # its slice, and the port register's select went up to it and back through
  # 300 ps of wire (run release-1.3-2).
  set members {}
  foreach register $registers {
    dict set members [$register getName] 1
  }
  set data_pins {}
  foreach register $registers {
    if {[$register findITerm D] ne "NULL"} {
      lappend data_pins [sta::find_pin [$register getName]/D]
    }
  }
  set behind {}
  foreach cell [get_fanin -flat -to $data_pins -startpoints_only -only_cells] {
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL"} continue
    set master [$register getMaster]
    set register_name [$register getName]
    if {![$master isSequential] || [$master isBlock] || [$register getGroup] ne "NULL" \
        || [dict exists $taken $register_name] || [dict exists $members $register_name]} continue
    set outputs {}
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [sta::find_pin $register_name/[[$iterm getMTerm] getName]]
      }
    }
    set exclusive 1
    foreach end [get_fanout -flat -from $outputs -endpoints_only -only_cells] {
      set end_inst [sta::sta_to_db_inst $end]
      if {$end_inst eq "NULL" || ([$end_inst getName] ne $register_name && ![dict exists $members [$end_inst getName]])} {
        set exclusive 0
        break
      }
    }
    if {$exclusive} {
      dict set taken $register_name 1
      lappend behind $register
    }
  }
  set registers [concat $registers $behind]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $slice_halo}]
    set x2 [expr {$x1 + $port_strip}]
  } else {
    set x2 [expr {[ord::dbu_to_microns [$box xMin]] - $slice_halo}]
    set x1 [expr {$x2 - $port_strip}]
  }
  set y1 [expr {[ord::dbu_to_microns $low] - $port_margin}]
  set y2 [expr {[ord::dbu_to_microns $high] + $port_margin}]
  set region [odb::dbRegion_create $block ports_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region ports_$name]
  foreach register $registers {
    $group addInst $register
  }
  set gates {}
  foreach gate [band_logic $registers {}] {
    if {[$gate getGroup] eq "NULL"} {
      $group addInst $gate
      lappend gates $gate
    }
  }
  utl::report [format "ports of %s: %d registers, %d of them behind the others, %d gates, x %.2f to %.2f, y %.2f to %.2f um" \
    $name [llength $registers] [llength $behind] [llength $gates] $x1 $x2 $y1 $y2]
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# a die wider than grid_middle's moves the upright straps with the spine, so
# that they keep their places about its centre line
set grid_shift 0.0
if {[info exists grid_middle]} {
  set grid_shift [expr {$die_middle - $grid_middle}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {fmod(1.5 + $grid_shift, $m5_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
  -offset [expr {fmod(2.7 + $grid_shift, $m7_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks land on the M3 and M4 tracks. The rails follow the 0.27 um
# rows and the M4 tracks a 0.048 um pitch, and seven landings in eight fell
# between two tracks, within 24 nm of a wire on either. The router once left
# a wire end 6 nm below one (run top-signoff-2).
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# M8 and M9 carry power only. Each rail's M9 straps lie 20 um apart, and the
# bumps of a rail stand on every other strap of it.
set bump_west 0.0
set bump_east $die_width
# a centred array takes as many columns as fit with half a pad to spare at
# each edge, and the M9 straps move by less than 5 um so that one lies under
# its west column
if {$bump_centred} {
  set column_count [expr {int(($die_width - $bump_pad - $m9_pitch / 2) / $bump_pitch) + 1}]
  set bump_west [expr {($die_width - ($column_count - 1) * $bump_pitch - $m9_pitch / 2) / 2}]
  set bump_east [expr {$die_width - $bump_west}]
  set strap_step [expr {$m9_pitch / 2}]
  set shift [expr {$bump_west - $m9_offset - round(($bump_west - $m9_offset) / $strap_step) * $strap_step}]
  set m9_offset [expr {$m9_offset + $shift}]
  utl::report [format "bump array centred: columns %.3f to %.3f um, M9 offset %.3f um" $bump_west $bump_east $m9_offset]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the slices' own M5 straps meet the M6 straps that cross them
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every M4 shape of the supply vias on an M4 track
set m4_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set shapes 0
set off_track {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        incr shapes
        set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -sorted -integer $m4_tracks $centre] < 0} {
          lappend off_track [format "%s %.3f %.3f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $centre]]
        }
      }
    }
  }
}
if {$shapes == 0 || [llength $off_track] > 0} {
  error "[llength $off_track] of $shapes M4 shapes of the supply vias lie off the M4 tracks,\
    first at [join [lrange [lsort -unique $off_track] 0 2] {, }] um"
}
utl::report "$shapes M4 shapes of the supply vias, all on M4 tracks"

# bumps: each rail on a 40 um grid, the two grids 10 um apart in x and 20 um
# in y. A pad of 16 um lands on the strap below its centre, which sign-off
# takes as three source points along the strap.
proc m9_straps {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

set bump_lines {}
foreach net {VDD VSS} first_row [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps [m9_straps $net]
  set columns {}
  set next [expr {max([lindex $straps 0], $bump_west)}]
  foreach x $straps {
    if {$x >= $next - 0.001 && $x <= $bump_east + 0.001} {
      lappend columns $x
      set next [expr {$x + $bump_pitch}]
    }
  }
  set points {}
  for {set y $first_row} {$y + $bump_pad / 2 < $die_height} {set y [expr {$y + $bump_pitch}]} {
    foreach x $columns {
      foreach dy [list [expr {-$bump_pad * 3 / 8}] 0 [expr {$bump_pad * 3 / 8}]] {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
    }
  }
  utl::report "$net: [llength $columns] bump columns, [expr {[llength $points] / 3}] bumps"
  lappend bump_lines "sources.$net = \[[join $points {, }]\]"
}
set handle [open $build_dir/bumps.toml w]
puts $handle [join $bump_lines \n]
close $handle

# sign-off takes its sources from the level's configuration, which must hold these
set handle [open $signoff_config]
set config [read $handle]
close $handle
foreach line $bump_lines {
  if {[string first $line $config] < 0} {
    error "$signoff_config does not hold the bumps of this grid: copy $build_dir/bumps.toml into its \[power\] table"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build_dir/2_floorplan.odb
