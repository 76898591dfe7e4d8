source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "5_3_eco"}]
set fault $::env(PORT_FAULT)
set out_file $::env(PORT_FAULT_DB)
read_db $results_dir/$stage.odb
set block [ord::get_db_block]

# the register's loads taken over by the net at its data input
proc bypass {name} {
  set register [$::block findInst $name]
  if {$register eq "NULL"} {
    error "no instance $name"
  }
  set data [[$register findITerm D] getNet]
  set output [[$register findITerm Q] getNet]
  set moved 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $register} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $data
      incr moved
    }
  }
  puts "fault: $name bypassed, $moved loads of [$output getName] moved to [$data getName]"
}

switch $fault {
  bypass {
    bypass {u_loader.input_store$_DFF_PP0_}
  }
  loop {
    bypass {u_loader.frame_ready$_DFF_PP0_}
  }
  open {
    set net [[$block findBTerm frame_last] getNet]
    foreach iterm [$net getITerms] {
      puts "fault: [[$iterm getInst] getName] [[$iterm getMTerm] getName] taken off frame_last"
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
  }
  default {
    error "fault $fault is none of bypass, loop, open"
  }
}
write_db $out_file
