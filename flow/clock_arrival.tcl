# late clock arrival at a pin of the design, in ns
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# macro, its clock pins, and the mean clock arrival of its wrapper's registers
proc macro_wrappers {{only ""}} {
  set block [ord::get_db_block]
  set wrappers {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ($only ne "" && [string first $only [$macro getName]] != 0)} {
      continue
    }
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    set clocks {}
    foreach pin {A_CLK B_CLK} {
      if {[$macro findITerm $pin] ne "NULL"} {
        lappend clocks [$macro findITerm $pin]
      }
    }
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend arrivals [clock_arrival "[$inst getName]/CLK"]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend wrappers [list $macro $clocks $mean]
  }
  return $wrappers
}

# clock arrival of each macro against its registers, one line a macro
proc report_macro_clocks {file} {
  set out [open $file w]
  set leads {}
  foreach wrapper [macro_wrappers] {
    lassign $wrapper macro clocks mean
    foreach iterm $clocks {
      if {[$iterm getNet] eq "NULL"} {
        puts $out [format "%-55s %-5s unclocked" [$macro getName] [[$iterm getMTerm] getName]]
        continue
      }
      set arrival [clock_arrival "[$macro getName]/[[$iterm getMTerm] getName]"]
      lappend leads [expr {$mean - $arrival}]
      puts $out [format "%-55s %-5s %6.3f ns, registers %6.3f ns, lead %6.3f ns" \
        [$macro getName] [[$iterm getMTerm] getName] $arrival $mean [expr {$mean - $arrival}]]
    }
  }
  close $out
  if {[llength $leads] > 0} {
    return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  return {}
}

# earliest and latest late clock arrival over the registers of a clock, macros left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *u_macro/* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# whether a net of the clock tree lies behind a clock gate
proc gated {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[$driver findITerm GATE] ne "NULL"} {
          return 1
        }
        if {[$driver findITerm A] ne "NULL"} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return 1
}

# ungated nets of the tree that drive further tree buffers, each with its driver
proc tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet* [$net getName]] || [gated $net]} {
      continue
    }
    set driver NULL
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] findITerm X] ne "NULL"} {
        set inner 1
      }
    }
    if {$driver ne "NULL" && $inner} {
      lappend taps [list $net $driver]
    }
  }
  return $taps
}
