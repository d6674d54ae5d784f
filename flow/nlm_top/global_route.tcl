# The global router counts the top routing layer as unusable over a macro
# that blocks the layer below it, which takes Metal5 away over the SRAMs.
# It therefore gets TopMetal1 as its top layer with no capacity, so that no
# net is routed there, and the detailed router keeps to Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Routing capacity kept free per layer. Metal2 is reserved most because the
# detailed router slows down most where it is crowded. The spine is the only
# horizontal path between the slices and the SRAMs, so Metal3 keeps more of
# its tracks than it would in an open block.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set block [ord::get_db_block]
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlm_slice"} continue
  set inst
}]]
set slice_bottom [[[lindex $slices 0] getBBox] yMin]

# North of the slices only the ring's pocket is routed. A net that climbs a
# channel and runs along the north edge to get round the spine would be
# repaired with buffers where none can be placed.
set die [$block getDieArea]
set slice_top [[[lindex $slices 0] getBBox] yMax]
set pocket_west [[[lindex $slices 1] getBBox] xMax]
set pocket_east [[[lindex $slices 2] getBBox] xMin]
set dbu [$block getDefUnits]
foreach {west east} [list [$die xMin] $pocket_west $pocket_east [$die xMax]] {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment [list [expr {double($west) / $dbu}] [expr {double($slice_top) / $dbu}] \
      [expr {double($east) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -layer $layer -adjustment 1.0
  }
}

# Nets between the ring's pocket at the north end of the channel between
# slices 1 and 2 and the logic south of the slices cross the channel, which
# holds no cells. Each gets a buffer at the channel's south end, and the
# wire through the channel is kept from repair, which would otherwise put
# its buffers where they cannot be placed.
set channel_x [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]
set repeater [[ord::get_db] findMaster sg13g2_buf_8]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set north {}
  set south {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lappend [expr {[lindex [[$iterm getInst] getLocation] 1] > $slice_bottom ? "north" : "south"}] $iterm
  }
  if {[llength $north] == 0 || [llength $south] == 0 || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  # The buffer and its net need names of their own, or the written netlist
  # declares one name as both a wire and a cell.
  set name "channel_[llength $crossing]"
  set cell [odb::dbInst_create $block $repeater ${name}_buffer]
  $cell setLocation $channel_x [expr {$slice_bottom - 8000}]
  $cell setPlacementStatus PLACED
  set far [odb::dbNet_create $block $name]
  set moved [expr {$driver in $north ? $south : $north}]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $far
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $far
  lappend crossing [expr {$driver in $north ? [$net getName] : $name}]
}
if {[llength $crossing] > 0} {
  set_dont_touch [get_nets $crossing]
}
puts "channel: [llength $crossing] nets cross the channel between slices 1 and 2"

# The slice's abstract has no antenna values, so a net that crosses its edge
# can break the antenna rule in the merged layout while check_antennas
# passes. Each net into a slice gets a diode beside the slice pin, and each
# gate that a slice drives gets one beside its input.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlm_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set protected {}
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend protected $load
        }
      }
    }
    foreach pin $protected {
      set box [$pin getBBox]
      set cell [odb::dbInst_create $block $diode "slice_diode_[incr count]"]
      $cell setLocation [$box xMin] [expr {[$box yMin] - 4000}]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "antenna: $count diodes at the slices' pins"
global_connect
detailed_placement
check_placement -verbose
