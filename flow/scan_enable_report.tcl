source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(SCAN_ENABLE_STAGE)] ? $::env(SCAN_ENABLE_STAGE) : "5_3_eco"}]
set corner $::env(SCAN_ENABLE_CORNER)
set table_file $::env(SCAN_ENABLE_TABLE)

# one corner in each session, with the stage's parasitics of that corner
set report_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $report_corners $corner] cell_suffix sram_suffix
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $results_dir/$stage.odb
read_spef $results_dir/${stage}_$corner.spef
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

# worst slack from each clock's budget to each clock's loads, for each edge
set scan_enable [get_ports scan_en]
set table [open $table_file w]
puts $table "corner\tcheck\tlaunch\tcapture\tedge\tslack_ns\tendpoint"
set timed 0
foreach check {setup hold} delay {max min} {
  foreach launch {clk ring_clk} {
    foreach capture {clk ring_clk} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_clocks $launch] -${edge}_through $scan_enable -to [get_clocks $capture] \
          -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $corner $check $launch $capture $edge $slack $endpoint]
        puts [format "scan enable: %s %s from %s to %s, %s: %.3f ns at %s" $corner $check $launch $capture $edge $slack $endpoint]
        incr timed
      }
    }
  }
}
close $table
if {$timed == 0} {
  error "scan enable: no timed path from scan_en at the $corner corner"
}

# the buffer tree from the pin to the scan selects and test enables, with
# each load counted under the branch that its path leaves the root on
set block [ord::get_db_block]
set port_arrival [list [get_property $scan_enable arrival_min_rise] [get_property $scan_enable arrival_max_rise]]
set nets [list [list [[$block findBTerm scan_en] getNet] root]]
set cells 0
set fanout 0
set slew {0 none}
set insertion [dict create]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net branch
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > [lindex $slew 0]} {
      set slew [list $pin_slew [get_full_name $pin]]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      incr cells
      set next $branch
      regexp {^scan_enable_(clk|ring_clk)_} [$inst getName] -> next
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] $next]
        }
      }
      continue
    }
    # insertion of the rising edge, early and late
    set early [expr {[get_property $pin arrival_min_rise] - [lindex $port_arrival 0]}]
    set late [expr {[get_property $pin arrival_max_rise] - [lindex $port_arrival 1]}]
    if {[dict exists $insertion $branch]} {
      lassign [dict get $insertion $branch] count low high
      dict set insertion $branch [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set insertion $branch [list 1 $early $late]
    }
  }
  set fanout [expr {max($fanout, $loads)}]
}
puts [format "scan enable: %s tree of %d nets and %d buffers, inverters and delay cells, fanout at most %d, slew at most %.3f ns at %s" \
  $corner [llength $nets] $cells $fanout {*}$slew]
dict for {branch figures} $insertion {
  lassign $figures count low high
  puts [format "scan enable: %s insertion at the %d loads of the %s branch from %.3f to %.3f ns" $corner $count $branch $low $high]
}
