yosys -import
package require json

set block $::env(BLOCK)
set out $::env(OUT)
source flow/platform.tcl
source flow/$block/setup.tcl

# a block over the SLVT share maps without it, and repair adds it where paths fail
if {[info exists synth_flavours]} {
  set flavours $synth_flavours
}

proc yosys_lines {args} {
  split [string trim [tee -q -s result.string {*}$args]] "\n"
}

# libraries at the slow corner, unzipped for abc
file mkdir $out/lib
set libraries {}
foreach file [concat [cell_libraries SS $flavours] [macro_libraries]] {
  set copy $out/lib/[file rootname [file tail $file]].lib
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $copy
  } else {
    file copy -force $file $copy
  }
  lappend libraries $copy
}
foreach file $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

set description [json::json2dict [exec cat $design_json]]
set sources [dict get $description files]
if {[info exists ::env(SYNTH_FILES)] && $::env(SYNTH_FILES) ne ""} {
  set sources $::env(SYNTH_FILES)
}
set parameter_args {}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach setting $::env(SYNTH_PARAMS) { lappend parameter_args -G $setting }
}
set blackbox_args {}
if {[info exists blackboxes]} {
  foreach module $blackboxes { lappend blackbox_args --blackboxed-module $module }
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
  {*}$parameter_args {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# black-box instances keep no parameters, which the netlist reader of OpenROAD rejects
if {[info exists blackboxes]} {
  foreach module $blackboxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
      setparam -unset $name t:$module
    }
  }
}

# units keep their own modules until mapping
foreach module [yosys_lines select -list-mod =*] {
  if {[lsearch -exact $keep_units [lindex [split $module \$] 0]] >= 0} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
# opt_mem drops a bit that every write of an array holds constant, and the
# registers mapped later then take their names from the narrowed array, one
# bit off (run closure-8's rtl check). mapping the arrays first keeps them.
if {$map_arrays_first} {
  yosys proc
  opt_clean
  memory_collect
  memory_map
  opt_clean
}
synth -top $design -run :fine -noabc -booth
flatten
synth -top $design -run fine: -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $out/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args [concat {*}[lmap file $libraries { list -liberty $file }]]
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# cell count by unit, then flat
tee -o $out/synth_units.txt stat {*}$liberty_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
set flops [llength [yosys_lines select -list $design/t:DFFHQN*]]
set cells [llength [yosys_lines select -list $design/t:*]]
set flavour_counts {}
foreach tag {L R SL} {
  lappend flavour_counts $tag [llength [yosys_lines select -list $design/t:*_ASAP7_75t_$tag]]
}
set summary [open $out/synth_counts.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
foreach {tag count} $flavour_counts { puts $summary "flavour_$tag $count" }
close $summary
puts "cells $cells, flops $flops, flavours $flavour_counts"

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
