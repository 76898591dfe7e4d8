source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "5_3_eco"}]
set out_file $::env(GATE_TABLE)

# the slow corner alone, with its extracted wires
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $results_dir/$stage.odb
read_spef $results_dir/${stage}_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# registers and tree buffers below a gate, down to the next gate
proc below {net} {
  set registers {}
  set buffers 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"} {
        lappend registers $inst
      } elseif {[$master findMTerm X] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        incr buffers
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $registers $buffers]
}

set table [open $out_file w]
puts $table "gate\tregisters\tbuffers\tgate_x\tgate_y\tspan_um\tdistance_um\tgate_clock_ns\tregister_clock_ns\tenable_slack_ns"
set worst {}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] findMTerm GATE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  lassign [below [[$inst findITerm GCLK] getNet]] registers buffers
  if {[llength $registers] == 0} {
    error "gate $name drives no register"
  }
  lassign [$inst getLocation] gate_x gate_y
  set xs [lmap register $registers {lindex [$register getLocation] 0}]
  set ys [lmap register $registers {lindex [$register getLocation] 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set distance [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($dbu)}]
  set arrivals [lmap register $registers {clock_arrival "[$register getName]/CLK"}]
  set register_clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gate_clock [clock_arrival "$name/CLK"]

  # setup of the gate's latch, against the gate's own clock arrival
  set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max]
  if {[llength $paths] == 0} {
    error "the enable of $name is not timed"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
  incr count
  puts $table [join [list $name [llength $registers] $buffers [format %.1f [expr {$gate_x / double($dbu)}]] \
    [format %.1f [expr {$gate_y / double($dbu)}]] [format %.1f $span] [format %.1f $distance] \
    [format %.3f $gate_clock] [format %.3f $register_clock] [format %.3f $slack]] "\t"]
}
close $table
puts [format "gates: %d, worst enable slack %.3f ns at %s (slow corner)" $count [lindex $worst 1] [lindex $worst 0]]
