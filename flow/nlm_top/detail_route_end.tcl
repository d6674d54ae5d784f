# the nets that the router's antenna repair was free to change are held again
foreach name $::held_nets {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
puts "detail route: [llength $::held_nets] nets held again"
