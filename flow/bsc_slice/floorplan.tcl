set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros by master, in name order
set history {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend history [$inst getName] }
    fakeram_256x64 { lappend banks [$inst getName] }
  }
}
set history [lsort -dictionary $history]
set banks [lsort -dictionary $banks]
if {[llength $history] != 2 || [llength $banks] != 6} {
  error "expected 2 history and 6 sample macros, found [llength $history] and [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set history_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]

# macro corners snap inward to these steps, so that their M4 pins sit on tracks
set step_x 0.144
set step_y 0.048
set south_y [expr {ceil($core_margin / $step_y) * $step_y}]
set north_edge [expr {$die_height - $core_margin}]

# history column along the east edge. The fakeram clock pin is at the top
# of its west edge, so the north macros are mirrored (MX) to bring it next
# to the middle band; at R0 it sat at the far end of a 43 um pin channel,
# with about 80 ps of clock slew at TT. Mirrored, the pins land 0.024 um
# higher, so the north macros start one step lower to stay inside the core.
set history_x [expr {floor(($die_width - $macro_width) / $step_x) * $step_x}]
set history_y [list [expr {(floor(($north_edge - $history_height) / $step_y) - 1) * $step_y}] $south_y]
foreach name $history y $history_y orientation {MX R0} {
  place_macro -macro_name $name -location [list $history_x $y] -orientation $orientation
}

# bank 0 along the north edge and bank 1 along the south edge, west of the history column
set column_x {}
set x $history_x
for {set i 0} {$i < 3} {incr i} {
  set x [expr {floor(($x - $channel_width - $macro_width) / $step_x) * $step_x}]
  set column_x [linsert $column_x 0 $x]
}
set north_y [expr {(floor(($north_edge - $bank_height) / $step_y) - 1) * $step_y}]
foreach name [lrange $banks 0 2] x $column_x {
  place_macro -macro_name $name -location [list $x $north_y] -orientation MX
}
foreach name [lrange $banks 3 5] x $column_x {
  place_macro -macro_name $name -location [list $x $south_y] -orientation R0
}

# keep-outs: the pin channel at the west side and a halo toward the middle
# band. The halo box is normalized, so the channel width is kept on the east
# side too, where it falls on the next pin channel or off the die.
set channel [expr {round($channel_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $channel $halo $channel $halo
}
foreach name $history {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $channel 0 $channel 0
}

# the rows between the history macros carry the M2 rails that join the
# straps over the column to the grid, but cells there would sit behind the
# pin channel, so the gap is blocked.
set gap_bottom [expr {round([lindex $history_y 1] * $dbu) + [$history_master getHeight]}]
set gap_top [expr {round([lindex $history_y 0] * $dbu)}]
odb::dbBlockage_create $block [expr {round($history_x * $dbu) - $channel}] $gap_bottom \
  [$die xMax] $gap_top

# pins on the west edge, clk at mid-height, inputs above it and outputs below
set track_offset 0.012
set track_pitch 0.048
set middle [expr {$track_offset + round(($die_height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set pin_length 0.192
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$pin_length / 2}] $middle] \
  -pin_size [list $pin_length 0.024]
set y $middle
foreach name [lsort -dictionary $inputs] {
  set y [expr {$y + $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
}
set y $middle
foreach name [lsort -dictionary $outputs] {
  set y [expr {$y - $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
}
