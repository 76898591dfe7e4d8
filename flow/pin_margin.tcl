# the widest spacing that a routing layer's rules ask for, in database units
proc widest_spacing {layer} {
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing 1000000 1000000])}]
  }
  return $spacing
}

# A pin is cut out of the blockage on its own layer with this margin around it: one
# track pitch, or the widest spacing where that is larger.
proc pin_margin {layer} {
  return [expr {max([$layer getPitch], [widest_spacing $layer])}]
}
