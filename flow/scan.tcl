# every DFFHQN becomes its SDFH twin, with SE on scan_en and SI left open
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master_name -> size flavour]} {
      continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  if {$count == 0} {
    error "no flops to swap"
  }
  utl::report "swapped $count flops to scan flops"
}

# chains run from scan_in[i] to scan_out[i], one band of flops by height
# each. Inside a band the flops of one clock net follow each other, since a
# shift between branches of the tree needs hold buffers, and each clock net
# is a snake by location.
proc stitch_scan_chains {chains longest {first 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
    }
  }
  set total [llength $flops]
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $longest} {
    error "$total flops need chains of $length, over $longest"
  }
  set column [$block micronsToDbu 5.0]

  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set groups [dict create]
    foreach flop $band {
      dict lappend groups [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {clock members} $groups {
      set sum 0
      foreach flop $members {
        incr sum [lindex $flop 1]
      }
      lappend ranked [list $clock [expr {$sum / [llength $members]}]]
    }
    set order {}
    set clock_nets [lmap item [lsort -integer -index 1 $ranked] { lindex $item 0 }]
    if {"clk" in $clock_nets} {
      set clock_nets [concat clk [lsearch -all -inline -not -exact $clock_nets clk]]
    }
    foreach clock $clock_nets {
      set keyed {}
      foreach flop [dict get $groups $clock] {
        lassign $flop inst x y
        set bucket [expr {$x / $column}]
        lappend keyed [list $inst $bucket [expr {$bucket % 2 ? -$y : $y}]]
      }
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -integer -index 1 $keyed]
      lappend order {*}[lmap item $keyed { lindex $item 0 }]
    }

    set port [expr {$first + $chain}]
    set source [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$port\]"]
    set net [$output getNet]
    $output disconnect
    $output connect $source

    # the constant that synthesis tied the port to, often through a buffer,
    # is left with no load; its driver keeps the port's name and would read
    # as a second driver of the port, so the cells are removed back to the tie
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set iterm [lindex [$net getITerms] 0]
      if {![$iterm isOutputSignal]} break
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
    utl::report "chain $port: [llength $order] flops on [dict size $groups] clock nets"
  }
}

# scan_en reaches every scan flop, so it gets a balanced tree by recursive
# bisection of its loads; repair_design alone strings the buffers in a chain
proc buffer_scan_enable {fanout cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set root [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set groups [list $loads]
    set axis 1
    while {[llength [lindex $groups end]] > $fanout} {
      set split {}
      foreach group $groups {
        set group [lsort -integer -index $axis $group]
        set half [expr {[llength $group] / 2}]
        lappend split [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
      }
      set groups $split
      set axis [expr {3 - $axis}]
    }
    set buffers {}
    set index 0
    foreach group $groups {
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lassign [$buffer getLocation] x y
      lappend buffers [list [$buffer findITerm A] $x $y]
      incr index
    }
    utl::report "scan_en level $level: [llength $buffers] buffers"
    set loads $buffers
    incr level
  }
}
