source [file join [file dirname [info script]] settings.tcl]
set_thread_count $num_cores

set lvs_stage   [expr {[info exists ::env(LVS_STAGE)] ? $::env(LVS_STAGE) : "5_3_eco"}]
set lvs_netlist [expr {[info exists ::env(LVS_NETLIST)] ? $::env(LVS_NETLIST) : "$results_dir/$design_name.cdl"}]
read_db $results_dir/$lvs_stage.odb
set block [ord::get_db_block]

# cell subcircuits of the kit, for the pin order
set cell_cdl [list ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach master $sram_masters {
  lappend cell_cdl ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$master.cdl
}
set masters_cdl {}
foreach path $cell_cdl {
  lappend masters_cdl $::env(PDK_ROOT)/$path
}

# Fill cells hold no devices and are dropped from this copy of the database. The decap cells stay: the LEF
# classes them as spacers with the fill, so the writer needs -include_fillers to keep them.
set fill_pattern sg13g2_fill_*
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}

# SPICE names: escape backslashes go, and $ becomes _
proc spice_name {name} {
  return [string map {\\ {} $ _} $name]
}
set renamed 0
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    set name [$object getName]
    set legal [spice_name $name]
    if {$legal eq $name} {
      continue
    }
    # the lookup reads escapes, so it finds the object itself under its legal name
    set other [$block find$kind $legal]
    if {$other ne "NULL" && [$other getId] != [$object getId]} {
      error "lvs netlist: $name and $legal would share one name"
    }
    if {![$object rename $legal]} {
      error "lvs netlist: $name not renamed to $legal"
    }
    incr renamed
  }
}

file mkdir [file dirname $lvs_netlist]
write_cdl -include_fillers -masters $masters_cdl $lvs_netlist.partial

# own header in place of the writer's comments
set source [open $lvs_netlist.partial]
set body [read $source]
close $source
set start [string first ".SUBCKT $design_name " $body]
if {$start < 0} {
  error "lvs netlist: no subcircuit $design_name in $lvs_netlist.partial"
}
set header [list "* $design_name LVS netlist of $lvs_stage.odb" \
  "* The cell and SRAM subcircuits are not included. The LVS deck reads them from these files under PDK_ROOT," \
  "* keeping one copy of each subcircuit, because every SRAM file repeats the same helper subcircuits:"]
foreach path $cell_cdl {
  lappend header "*   $path"
}
lappend header \
  "* Ports: the signal ports in byte order of their names, then VDD and VSS." \
  "* Names: the backslashes of escaped names are dropped and every \$ is written as _." \
  "* Open pins: each is on a net of its own, named _unconnected_N." \
  "* Left out: $fill_count fill cells ($fill_pattern), which hold no devices." \
  "*.BUSDELIMITER \[" ""
set target [open $lvs_netlist.new w]
puts -nonewline $target [join $header \n]
puts -nonewline $target [string range $body $start end]
close $target
file delete $lvs_netlist.partial
file rename -force $lvs_netlist.new $lvs_netlist

puts "lvs netlist: $lvs_netlist, [llength [$block getInsts]] instances, $fill_count fill cells left out,\
  $renamed names made legal"
