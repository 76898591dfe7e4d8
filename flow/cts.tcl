set load_stage 3_3_detailed
set load_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The regions have placed the units. Tree buffers and repair cells belong to
# no group, and the legalizer would push every one out of the regions, far
# from its loads, so the regions end here. Their boxes are kept for reports.
set region_file [open $results_dir/regions.tsv w]
puts $region_file "region\tx1\ty1\tx2\ty2"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $region_file [join [list [$region getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]] "\t"]
  }
}
close $region_file
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The placer barely weighs a gated clock net, so each clock gate goes to the
# centre of its registers before the tree is built below it.
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement

# The macros stay off the tree and join it afterwards, ahead of their registers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -buf_list $cts_buffers -root_buf $cts_root_buffer

# A clock gate is too weak for the wire to the root of its own tree, so that
# root buffer moves next to the gate.
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] findMTerm A] ne "NULL"} {
    [lindex $loads 0] setLocation {*}[$inst getLocation]
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro gets a clock buffer in front of its pin edge, fed from an
# ungated net of the tree that drives further tree buffers. The nets near the
# pin whose arrival, with the wire to the buffer, comes closest to the lead
# are tried in turn, and the one that gives the lead best is kept.
set candidates {}
foreach tap [tree_taps] {
  lassign $tap net driver
  set points [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
  lappend candidates [list $net [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $points]
}

proc macro_lead {macro clocks} {
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  foreach wrapper [macro_wrappers $prefix] {
    lassign $wrapper other other_clocks mean
    if {$other eq $macro} {
      return [expr {$mean - [clock_arrival "[$macro getName]/[[[lindex $clocks 0] getMTerm] getName]"]}]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
set buffers {}
foreach wrapper [macro_wrappers] {
  lassign $wrapper macro clocks mean
  lassign [lrange [[lindex $clocks 0] getAvgXY] 1 2] pin_x pin_y
  set box [$macro getBBox]
  set away [expr {round(($halo_pin_edge + 2.0) * $dbu)}]
  set buffer_y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $away : [$box yMax] + $away}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $clocks {
    $iterm connect $net
  }
  set target [expr {$mean - $macro_clock_lead - $macro_clock_buffer_delay}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $buffer_y)}
    }]]
    if {$distance <= $macro_clock_reach * $dbu} {
      lappend ranked [list [expr {abs($arrival + $macro_clock_wire_delay * $distance / $dbu - $target)}] $net]
    }
  }
  if {[llength $ranked] == 0} {
    error "no clock net within reach of [$macro getName]"
  }
  lappend buffers [list $macro $clocks $buffer [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_trials - 1}]]]
  incr index
}
detailed_placement

foreach item $buffers {
  lassign $item macro clocks buffer ranked
  set best NULL
  foreach pick $ranked {
    set net [lindex $pick 1]
    # a tree net that already drives its most loads takes no macro buffer
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {$loads >= $max_fanout} {
      continue
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [macro_lead $macro $clocks]
    if {$best eq "NULL" || abs($lead - $macro_clock_lead) < abs($best_lead - $macro_clock_lead)} {
      set best $net
      set best_lead $lead
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq "NULL"} {
    error "every clock net tried for [$macro getName] already drives $max_fanout loads"
  }
  [$buffer findITerm A] connect $best
  puts [format "macro clock %s on %s, lead %.3f ns" [$macro getName] [$best getName] $best_lead]
}
estimate_parasitics -placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def

estimate_parasitics -placement
report_stage 4_cts
