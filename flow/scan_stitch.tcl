# The flops of each clock are ordered along a serpentine of columns and cut
# into chains of equal length.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that a clock pin hangs from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A first synchronizer stage is known by its name, or by a D input that comes,
# through buffers and inverters, from a port, a constant or a register of
# another clock. It must not end a chain.
proc first_stage {flop domain} {
  global scan_masters first_stage_patterns
  foreach pattern $first_stage_patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] \
        && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[lsearch -exact $scan_masters $master] >= 0} {
    return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops_of_clock $clock $inst
}
foreach clock [dict keys $flops_of_clock] {
  if {![dict exists $scan_clocks $clock]} {
    error "flops on $clock have no scan chain"
  }
}

set named 0
dict for {clock flops} $flops_of_clock {
  foreach flop $flops {
    foreach pattern $first_stage_patterns {
      if {[string match $pattern [$flop getName]]} {
        incr named
        break
      }
    }
  }
}
if {$named == 0} {
  error "no flop matches the first stage patterns $first_stage_patterns"
}
puts "synchronizer first stages by name: $named"

set scan_enable_net [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_out_gate]
set die [$block getDieArea]
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"
set chain 0
dict for {clock chains} $scan_clocks {
  set flops [dict get $flops_of_clock $clock]
  set columns [expr {4 * $chains}]
  set column_width [expr {([$die xMax] - [$die xMin]) / $columns + 1}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {($x - [$die xMin]) / $column_width}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength $ordered]
  for {set part 0} {$part < $chains} {incr part; incr chain} {
    set members [lrange $ordered [expr {$part * $count / $chains}] [expr {($part + 1) * $count / $chains - 1}]]
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $members $index] $clock]} {incr index -1} {}
    if {$index != $last} {
      set moved [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $moved]
    }

    # scan input, then each flop's output into the next one's scan input
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set position 0
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
      puts $chain_file "$chain\t$position\t$clock\t[$flop getName]"
      incr position
    }

    # Scan outputs are held low outside shift, as the ports' definition asks.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $port connect $out_net
    }
    set old_driver [driver_of $out_net]
    if {$old_driver ne "NULL"} {
      set old_inst [$old_driver getInst]
      $old_driver disconnect
      set in_use 0
      foreach iterm [$old_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set in_use 1
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $old_inst
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm X] connect $out_net
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    puts "scan chain $chain on $clock: [llength $members] flops"
  }
}
close $chain_file

# tie cells left without a load by the old scan outputs
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect
