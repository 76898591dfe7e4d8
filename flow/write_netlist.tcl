source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set netlist_stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "3_3_detailed"}]
set netlist_file  [expr {[info exists ::env(NETLIST_FILE)] ? $::env(NETLIST_FILE) : "$results_dir/$netlist_stage.v"}]
read_db $results_dir/$netlist_stage.odb

# masters with power pins only: fill, decap and the like
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical_only [$master getName]] >= 0} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only [$master getName]
  }
}

file mkdir [file dirname $netlist_file]
if {[llength $physical_only] > 0} {
  puts "netlist: left out [join $physical_only {, }]"
  write_verilog -remove_cells $physical_only $netlist_file
} else {
  write_verilog $netlist_file
}
