# Global routing keeps capacity back for the detailed router's pin access and
# cell vias. Outside the core (the die margins beside the macros on the outer
# edges) there are no cells, so only the channel share is kept back there and
# the rest of each layer's share is taken over the core alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $channel_adjustment
  set_global_routing_region_adjustment $core_box -layer $layer -adjustment [expr {$adjustment - $channel_adjustment}]
}
