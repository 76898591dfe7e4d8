# A netlist with one instance of a timing model, whose ports are the
# model's, read and linked as the design.
proc read_model_wrapper {model_file wrapper_file} {
  global design_name
  read_liberty $model_file
  set cell [sta::find_liberty_cell $design_name]
  if {$cell eq "NULL"} {
    error "$model_file holds no cell $design_name"
  }

  # the reader gives a bus as its bits, which are gathered again under the bus name
  set directions {}
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port bus_name]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [sta::liberty_port_direction $port]
  }
  $ports finish
  set names [dict keys $directions]
  set declarations [lmap name $names {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[lindex [dict get $bits $name] 0]:[lindex [dict get $bits $name] end]\] "
    }
    format "  %s %s%s;" [dict get $directions $name] $range $name
  }]
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${design_name}_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  $design_name model ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${design_name}_wrapper
}
