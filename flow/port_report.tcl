source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "5_3_eco"}]
set database [expr {[info exists ::env(PORT_DB)] ? $::env(PORT_DB) : "$results_dir/$stage.odb"}]
set parasitics [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "$results_dir/${stage}_slow.spef"}]
set out_dir $::env(PORT_DIR)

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
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# cell classes and combinational arcs, from the Liberty
proc cell_info {cell} {
  if {[info exists ::cell_infos($cell)]} {
    return $::cell_infos($cell)
  }
  set outputs 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] in {output bidirect}} {
      incr outputs
    }
  }
  set forward [dict create]
  set backward [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] ni {combinational "tristate enable" "tristate disable"}} {
      continue
    }
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    if {$to ni [expr {[dict exists $forward $from] ? [dict get $forward $from] : {}}]} {
      dict lappend forward $from $to
      dict lappend backward $to $from
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    set kind register
  } elseif {$outputs == 0} {
    set kind physical
  } elseif {[dict size $forward] == 0} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  set ::cell_infos($cell) [list $kind $forward $backward]
  return $::cell_infos($cell)
}

proc liberty_of {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$::walk_port: [get_full_name $inst] ([get_name [$inst cell]]) has no Liberty cell, so its arcs are unknown"
  }
  return $cell
}

proc weight {kind} {
  return [dict get {logic {1 0 0} inverter {0 1 0} buffer {0 0 1}} $kind]
}

# An arc that a case constant blocks is left out of a functional cone: either a side input holds the cell's
# output constant, or the select of a mux points away from the arc's input.
proc arc_blocked {from to} {
  if {!$::apply_constants} {
    return 0
  }
  if {[sta::pin_sim_logic_value $to] in {0 1}} {
    return 1
  }
  set found 0
  foreach vertex [$from vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] eq $to} {
        set found 1
        if {[$edge is_disabled_constant]} {
          $edges finish
          return 1
        }
      }
    }
    $edges finish
  }
  if {!$found} {
    error "$::walk_port: the timing graph has no arc from [get_full_name $from] to [get_full_name $to]"
  }
  return 0
}

# what one step of the walk meets: combinational output pins to walk on, or pins where the cone ends
proc fan_out {net} {
  set steps {}
  set ends {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {![$load is_load]} {
      continue
    }
    set inst [$load instance]
    set cell [liberty_of $inst]
    lassign [cell_info $cell] kind forward
    switch $kind {
      macro - register {
        lappend ends $load
      }
      physical {
        # antenna diodes
      }
      default {
        set pin_name [$load port_name]
        if {![dict exists $forward $pin_name]} {
          error "$::walk_port: [get_full_name $load] ([get_name $cell]) has no arc to an output"
        }
        foreach output [dict get $forward $pin_name] {
          set to [$inst find_pin $output]
          if {[arc_blocked $load $to]} {
            lappend ::blocked "[get_full_name $load] -> $output ([get_name $cell])"
            continue
          }
          lappend steps $to [weight $kind]
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend ends [sta::get_port_pin $port]
    }
  }
  return [list $steps $ends]
}

proc fan_in {driver} {
  set steps {}
  set ends {}
  set inst [$driver instance]
  set cell [liberty_of $inst]
  lassign [cell_info $cell] kind forward backward
  set pin_name [$driver port_name]
  if {![dict exists $backward $pin_name]} {
    error "$::walk_port: [get_full_name $driver] ([get_name $cell]) has no arc from an input"
  }
  foreach input [dict get $backward $pin_name] {
    set from [$inst find_pin $input]
    if {[arc_blocked $from $driver]} {
      lappend ::blocked "[get_full_name $from] -> [$driver port_name] ([get_name $cell])"
      continue
    }
    lassign [source_of [$from net] [get_full_name $from]] source source_kind
    if {$source_kind in {logic inverter buffer}} {
      lappend steps $source [weight $source_kind]
    } else {
      lappend ends $source
    }
  }
  return [list $steps $ends]
}

# the pin that drives a net, and its class
proc source_of {net what} {
  if {$net eq "NULL" || $net eq ""} {
    error "$::walk_port: $what is not connected"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [list [sta::get_port_pin $port] port]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_driver]} {
      return [list $pin [lindex [cell_info [liberty_of [$pin instance]]] 0]]
    }
  }
  error "$::walk_port: nothing drives $what"
}

# Longest path in cells from the port to every pin where its cone ends, counted apart for logic cells, inverters
# and buffers. The cone is walked depth first, and a pin met again while its own walk is open is a loop.
proc walk {port direction} {
  set ::walk_port [get_full_name $port]
  array unset ::state
  array unset ::steps
  set ::order {}
  set start [sta::get_port_pin $port]
  if {$direction eq "input"} {
    set ::steps($start) [fan_out [get_nets -of_objects $port]]
  } else {
    lassign [source_of [get_nets -of_objects $port] [get_full_name $port]] source source_kind
    if {$source_kind in {logic inverter buffer}} {
      set ::steps($start) [list [list $source [weight $source_kind]] {}]
    } else {
      set ::steps($start) [list {} [list $source]]
    }
  }
  visit $start $direction

  set depth($start) {0 0 0}
  set reached [dict create]
  foreach node [lreverse $::order] {
    lassign $::steps($node) steps ends
    foreach end $ends {
      if {![dict exists $reached $end]} {
        dict set reached $end $depth($node)
      } else {
        dict set reached $end [lmap a [dict get $reached $end] b $depth($node) {expr {max($a, $b)}}]
      }
    }
    foreach {next cost} $steps {
      set total [lmap a $depth($node) b $cost {expr {$a + $b}}]
      if {![info exists depth($next)]} {
        set depth($next) $total
      } else {
        set depth($next) [lmap a $depth($next) b $total {expr {max($a, $b)}}]
      }
    }
  }

  # logic cells on the way to registers, and on the way to other ports only
  set cells [dict create register {} port {}]
  foreach node $::order {
    lassign $::steps($node) steps ends
    set leads($node) {}
    foreach end $ends {
      lappend leads($node) [expr {[$end is_top_level_port] ? "port" : "register"}]
    }
    foreach {next cost} $steps {
      lappend leads($node) {*}$leads($next)
    }
    set leads($node) [lsort -unique $leads($node)]
    if {$node eq $start || [lindex [cell_info [[$node instance] liberty_cell]] 0] ne "logic"} {
      continue
    }
    set kind [expr {"register" in $leads($node) ? "register" : "port"}]
    dict set cells $kind [$node instance] [get_name [[$node instance] liberty_cell]]
  }
  return [list $reached $cells]
}

proc visit {node direction} {
  set ::state($node) open
  if {![info exists ::steps($node)]} {
    set ::steps($node) [expr {$direction eq "input" ? [fan_out [$node net]] : [fan_in $node]}]
  }
  foreach {next cost} [lindex $::steps($node) 0] {
    if {![info exists ::state($next)]} {
      visit $next $direction
    } elseif {$::state($next) eq "open"} {
      error "$::walk_port: loop through [get_full_name $next] ([get_name [[$next instance] liberty_cell]])"
    }
  }
  set ::state($node) done
  lappend ::order $node
}

# register names without bit, scan or mapping suffixes, for the group table
proc register_name {pin} {
  set name [get_full_name [$pin instance]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\.u_cell$} $name {} name
  return $name
}

# worst setup path of the port, and what of it lies inside the block
proc port_timing {port direction} {
  set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay max -group_path_count 1] \
    : [find_timing_paths -to $port -path_delay max -group_path_count 1]}]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0]
  set points [get_property $worst points]
  set arrival [get_property $worst arrival]
  set endpoint [get_property $worst endpoint]
  if {$direction eq "output"} {
    set start [lindex $points 0]
    set register [[get_property $start pin] instance]
    set clock_pin ""
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      error "the worst path to [get_full_name $port] starts at [get_full_name $register], which has no clock pin"
    }
    set inside [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    set budget [sta::time_sta_ui [$worst margin]]
    set check "output delay"
    set far [get_property $start pin]
  } else {
    set inside [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    set far $endpoint
    if {[$worst is_path_delay]} {
      set budget [expr {[get_property $worst required] + [sta::time_sta_ui [$worst margin]]}]
      set check "max delay, [$worst check_role]"
    } else {
      with_output_to_variable text {report_checks -from $port -to $endpoint -path_delay max -format full -digits 6}
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay} $text -> budget]} {
        error "no input delay on the worst path from [get_full_name $port]"
      }
      set check "input delay, [$worst check_role]"
    }
  }
  set cells [lmap point $points {
    set pin [get_property $point pin]
    expr {[$pin is_top_level_port] || [$pin is_load] ? [continue] : [$pin instance]}
  }]
  return [list [get_property $worst slack] $inside $budget $check $far $cells]
}

# bits in order of their index
proc bit_order {a b} {
  set a_base [regsub {\[[0-9]+\]$} $a {}]
  set b_base [regsub {\[[0-9]+\]$} $b {}]
  if {$a_base ne $b_base} {
    return [string compare $a_base $b_base]
  }
  regexp {\[([0-9]+)\]$} $a -> a_bit
  regexp {\[([0-9]+)\]$} $b -> b_bit
  return [expr {$a_bit - $b_bit}]
}

# ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set case_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend case_ports [get_full_name $port]
  }
}
puts "ports: clocks [join $clock_ports { }] are not walked"
puts "ports: held by case analysis [join $case_ports { }]"

file mkdir $out_dir
set port_table [open $out_dir/ports.tsv.partial w]
set reached_table [open $out_dir/reached.tsv.partial w]
puts $port_table [join {port dir case registers pins logic inverters buffers logic_cells other_ports blocked_arcs \
  slack_ns delay_ns budget_ns check worst_register} "\t"]
puts $reached_table [join {port register_pin cell logic inverters buffers} "\t"]
set groups [dict create]
foreach direction {input output} {
  set names [lmap port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {get_full_name $port}]
  foreach name [lsort -command bit_order $names] {
    if {$name in $clock_ports} {
      continue
    }
    set port [get_ports $name]

    # A port that case analysis holds is walked through every arc, since each of them carries its constant.
    set held [expr {$name in $case_ports}]
    set ::apply_constants [expr {!$held}]
    set ::blocked {}
    lassign [walk $port $direction] reached cells
    if {[dict size $reached] == 0 && [llength $::blocked] == 0} {
      error "$name reaches no register, macro or port"
    }
    foreach arc $::blocked {
      puts "ports: $name blocked by case analysis at $arc"
    }

    set register_ends [dict filter $reached script {pin depth} {expr {![$pin is_top_level_port]}}]
    set port_ends [dict filter $reached script {pin depth} {$pin is_top_level_port}]
    foreach field {logic inverters buffers} index {0 1 2} {
      set $field [tcl::mathfunc::max 0 {*}[lmap depth [dict values $register_ends] {lindex $depth $index}]]
    }
    set kinds [dict create]
    foreach cell [dict values [dict get $cells register]] {
      dict incr kinds [regsub {^sg13g2_} $cell {}]
    }
    set kind_text [join [lmap {cell count} [lsort -stride 2 $kinds] {expr {"$cell x$count"}}] " "]
    set registers [lsort -unique [lmap pin [dict keys $register_ends] {get_full_name [$pin instance]}]]
    set pins [lsort -unique [lmap pin [dict keys $register_ends] {$pin port_name}]]
    set port_logic [tcl::mathfunc::max 0 {*}[lmap depth [dict values $port_ends] {lindex $depth 0}]]
    set port_text [join [lsort -dictionary [lmap {pin depth} $port_ends {
      format "%s (%d logic)" [get_full_name $pin] [lindex $depth 0]
    }]] " "]
    foreach {pin depth} $reached {
      set cell [expr {[$pin is_top_level_port] ? "port" : [get_name [[$pin instance] liberty_cell]]}]
      puts $reached_table [join [concat [list $name [get_full_name $pin] $cell] $depth] "\t"]
    }

    # timing, and the walk checked against the worst path
    set case_value [expr {$held ? [sta::pin_sim_logic_value [sta::get_port_pin $port]] : "-"}]
    set timing [port_timing $port $direction]
    if {$held} {
      if {[llength $timing] > 0} {
        error "$name is held by case analysis but has a timed path"
      }
      lassign {- - - - -} slack inside budget check far
    } else {
      if {[llength $timing] == 0} {
        error "$name is not timed"
      }
      lassign $timing slack inside budget check far path_cells
      if {![dict exists $reached $far]} {
        error "the worst path of $name meets [get_full_name $far], which the walk did not reach"
      }
      set path_logic 0
      foreach inst $path_cells {
        if {[lindex [cell_info [liberty_of $inst]] 0] eq "logic"} {
          incr path_logic
        }
      }
      if {$path_logic > [lindex [dict get $reached $far] 0]} {
        error "the worst path of $name passes $path_logic logic cells, more than the walk's\
          [lindex [dict get $reached $far] 0] to [get_full_name $far]"
      }
      set slack [format %.3f $slack]
      set inside [format %.3f $inside]
      set budget [format %.3f $budget]
      set far [get_full_name [expr {[$far is_top_level_port] ? $far : [$far instance]}]]
    }
    puts $port_table [join [list $name $direction $case_value [llength $registers] [join $pins " "] $logic \
      $inverters $buffers $kind_text $port_text [llength $::blocked] $slack $inside $budget $check $far] "\t"]

    # one row a group of bits
    set group [regsub {\[[0-9]+\]$} $name {}]
    set row [expr {[dict exists $groups $group] ? [dict get $groups $group] : [dict create direction $direction \
      case $case_value bits 0 registers {} names {} pins {} logic 0 inverters 0 buffers 0 kinds {} ports {} \
      port_logic 0 blocked 0 slack - inside - budget - check -]}]
    dict incr row bits
    dict set row registers [lsort -unique [concat [dict get $row registers] $registers]]
    set register_names [lmap pin [dict keys $register_ends] {register_name $pin}]
    dict set row names [lsort -unique [concat [dict get $row names] $register_names]]
    dict set row ports [lsort -unique [concat [dict get $row ports] [lmap pin [dict keys $port_ends] {
      regsub {\[[0-9]+\]$} [get_full_name $pin] {}
    }]]]
    dict set row port_logic [expr {max([dict get $row port_logic], $port_logic)}]
    dict set row pins [lsort -unique [concat [dict get $row pins] $pins]]
    foreach field {logic inverters buffers} value [list $logic $inverters $buffers] {
      dict set row $field [expr {max([dict get $row $field], $value)}]
    }
    set all_kinds [dict get $row kinds]
    foreach {cell count} $kinds {
      dict incr all_kinds $cell $count
    }
    dict set row kinds $all_kinds
    dict incr row blocked [llength $::blocked]
    if {$slack ne "-" && ([dict get $row slack] eq "-" || $slack < [dict get $row slack])} {
      foreach field {slack inside budget check} value [list $slack $inside $budget $check] {
        dict set row $field $value
      }
    }
    dict set groups $group $row
  }
}
close $port_table
close $reached_table

set group_table [open $out_dir/groups.tsv.partial w]
puts $group_table [join {group dir bits case registers first_registers pins logic inverters buffers logic_cells \
  other_ports blocked_arcs slack_ns delay_ns budget_ns check} "\t"]
dict for {group row} $groups {
  set names [dict get $row names]
  if {[llength $names] > 8} {
    set names [concat [lrange $names 0 7] "and [expr {[llength $names] - 8}] more"]
  }
  set kinds [join [lmap {cell count} [lsort -stride 2 [dict get $row kinds]] {expr {"$cell x$count"}}] " "]
  set ports ""
  if {[llength [dict get $row ports]] > 0} {
    set ports "[join [dict get $row ports] { }] ([dict get $row port_logic] logic)"
  }
  puts $group_table [join [list $group [dict get $row direction] [dict get $row bits] [dict get $row case] \
    [llength [dict get $row registers]] [join $names " "] [join [dict get $row pins] " "] [dict get $row logic] \
    [dict get $row inverters] [dict get $row buffers] $kinds $ports [dict get $row blocked] [dict get $row slack] \
    [dict get $row inside] [dict get $row budget] [dict get $row check]] "\t"]
  puts [format "ports: %-12s %-6s logic %d, inverters %d, buffers %d, %d registers, slack %s ns" $group \
    [dict get $row direction] [dict get $row logic] [dict get $row inverters] [dict get $row buffers] \
    [llength [dict get $row registers]] [dict get $row slack]]
}
close $group_table
foreach table {ports reached groups} {
  file rename -force $out_dir/$table.tsv.partial $out_dir/$table.tsv
}
puts "ports: [dict size $groups] groups from $database at the slow corner into $out_dir"
