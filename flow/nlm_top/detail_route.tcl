# The global router was given TopMetal1 with no capacity, so the detailed
# router gets the top's own signal layers back.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Antenna repair after routing may put a diode on any net, and fails on a
# dont_touch one, so the nets held for the repairs of global routing are
# released until the router is done.
set ::held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets [$net getName]
  }
}
puts "detail route: [llength $::held_nets] dont_touch nets released"
