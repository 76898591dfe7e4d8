set load_stage 3_2_stitched
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] join_regions.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# port buffers
# Every port that switches gets one buffer at its pin. buffer_ports passes
# over the ports under case analysis (test_mode and scan_en, which switch in
# shift) and the scan outputs gated by scan_en, so those get theirs from
# insert_buffer. The buffers are dont_touch, so that no repair takes them out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  if {[llength $cells] == 1 && ![dict exists $before [lindex $cells 0]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]

# The dac pins end on the notch edges, short of the combiner regions, and a
# buffer outside every region would be legalized far from its pin. A buffer
# within reach of a region therefore moves into it.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach name $port_buffers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set best {}
  foreach box $region_boxes {
    lassign $box x1 y1 x2 y2
    set inside_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
    set inside_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$distance > 0 && $distance <= $port_region_reach * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $inside_x $inside_y]
    }
  }
  if {$best ne ""} {
    $inst setLocation {*}[lrange $best 1 2]
    incr moved
  }
}
puts "ports: [llength $port_buffers] buffers, $index of them beside ports that buffer_ports left out, $moved moved into a region"

source [file join [file dirname [info script]] scan_enable_tree.tcl]
build_scan_enable_tree

# Repair buffers the high-fanout nets before legalizing.
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
join_regions
detailed_placement

# The legalizer can push a spare group away from its point where the rows
# are full, so a register that it left out of reach gets a group of its own.
source [file join [file dirname [info script]] spare_group.tcl]
for {set round 0} {$round < 4} {incr round} {
  lassign [spare_misses $spare_plan_reach] groups misses
  if {[llength $misses] == 0} {
    break
  }
  lassign [lindex $misses 0] name region x y
  puts [format "spares: %d registers beyond %.0f um, such as %s, a group added there" [llength $misses] $spare_plan_reach $name]
  set index $groups
  while {[llength $misses] > 0} {
    lassign [lindex $misses 0] name region x y
    create_spare_group $index $region [list $x $y]
    incr index
    set remaining {}
    foreach miss $misses {
      if {hypot([lindex $miss 2] - $x, [lindex $miss 3] - $y) > $spare_plan_reach} {
        lappend remaining $miss
      }
    }
    set misses $remaining
  }
  join_regions
  detailed_placement
}
check_placement
write_db $results_dir/3_3_detailed.odb
write_def $results_dir/3_3_detailed.def

source [file join [file dirname [info script]] report_place.tcl]
