# Scan enable tree. Repair would buffer scan_en as a chain that taps its
# loads all along, up to 8 ns deep at the slow corner, and with its loads
# reached from 0.35 ns on. The tree splits at its root into a branch for each
# clock, so that the clk branch can be held back by delay cells. The tester
# changes scan_en at each clock's mean register arrival, and the ring_clk
# registers see their edge well before the clk registers see theirs.

# clock of a load pin's instance: its own clock pin traced back through the
# clock gates, or for a scan output gate the clock of its chain
proc scan_enable_clock {inst chain_clocks} {
  set name [$inst getName]
  if {[regexp {^scan_out_gate_(\d+)$} $name -> chain]} {
    return [dict get $chain_clocks $chain]
  }
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set iterm [[$driver getInst] findITerm CLK]
      }
    }
  }
  error "scan enable: no clock found for $name"
}

# centre of a pin's instance
proc scan_enable_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts the pins into groups of at most fanout, across the longer side of
# their box each time, so that every group but one is full.
proc scan_enable_groups {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set cut [expr {$fanout * (($groups + 1) / 2)}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [scan_enable_groups [lrange $sorted $cut end] $fanout]]
}

# One level of buffers: each group of loads moves to a new net, driven by a
# buffer at the group's centre. Returns the buffers' inputs as new loads.
proc scan_enable_level {pins master prefix fanout} {
  global scan_enable_count
  set block [ord::get_db_block]
  set loads {}
  foreach group [scan_enable_groups $pins $fanout] {
    set name ${prefix}_$scan_enable_count
    incr scan_enable_count
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master $name]
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend loads [list [$buffer findITerm A] $x $y]
  }
  return $loads
}

proc build_scan_enable_tree {} {
  global results_dir scan_enable_fanout scan_enable_leaf_fanout scan_enable_buffers scan_enable_delay scan_enable_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable_count 0

  # the port buffer's net and its loads
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || [llength [$port_net getITerms]] != 1} {
    error "scan enable: scan_en must drive its port buffer alone"
  }
  set root_net [[$port_buffer findITerm X] getNet]

  set chain_clocks [dict create]
  set chain_file [open $results_dir/scan_chains.tsv]
  gets $chain_file
  while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position clock
    dict set chain_clocks $chain $clock
  }
  close $chain_file

  set loads [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [scan_enable_clock [$iterm getInst] $chain_clocks] [list $iterm {*}[scan_enable_point $iterm]]
    }
  }

  # each clock's branch, level by level up to the few buffers at its top
  dict for {clock pins} $loads {
    set count [llength $pins]
    set level 0
    while {[llength $pins] > 1 || $level == 0} {
      set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
      set fanout [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_fanout}]
      set pins [scan_enable_level $pins $master scan_enable_${clock}_$level $fanout]
      incr level
    }

    # delay cells between the root and the branch
    if {[dict exists $scan_enable_delay $clock]} {
      foreach cell [dict get $scan_enable_delay $clock] {
        set pins [scan_enable_level $pins [$db findMaster $cell] scan_enable_${clock}_delay 1]
      }
    }
    lassign [lindex $pins 0] iterm
    $iterm disconnect
    $iterm connect $root_net
    puts "scan enable: $clock branch, $count loads under $level levels and [expr {[dict exists $scan_enable_delay $clock] ? [llength [dict get $scan_enable_delay $clock]] : 0}] delay cells"
  }

  # Repair in the func mode, where scan_en is constant, would take the tree
  # apart again, so its cells keep their place in it. Its nets stay open to
  # repair.
  set cells [get_cells scan_enable_*]
  set_dont_touch $cells
  puts "scan enable: [llength $cells] cells"
}
