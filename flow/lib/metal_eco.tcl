# A change on the metal layers of a routed database: pins move from net to
# net as a table gives, spare cells take the new function, only the nets
# whose pins changed are routed again, and the result is written only if
# every cell is still the one it was, of the same master and in the same
# place.

proc metal_eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# a net's wire as its decoder reads it
proc metal_eco_net_wire {net} {
  set decoder [odb::dbWireDecoder]
  set path {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      lappend path $op [[$decoder getLayer] getName]
    } else {
      lappend path $op
    }
  }
  return $path
}

proc metal_eco_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [metal_eco_net_wire $net]
    }
  }
  return $wires
}

# a wire's shapes as routing layer and box, a via on both its layers
proc metal_eco_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      set layers [list [[$shape cget -layer] getName]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      foreach layer $layers {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# whether any box of one list comes within 'margin' of a box of the other
# on the same layer
proc metal_eco_near {boxes others margin} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer ox0 oy0 ox1 oy1
      if {$layer eq $other_layer && $x0 - $margin < $ox1 && $ox0 < $x1 + $margin &&
          $y0 - $margin < $oy1 && $oy0 < $y1 + $margin} {
        return 1
      }
    }
  }
  return 0
}

# rows of instance, pin, net before, net after; '-' is no net
proc metal_eco_table {path} {
  set rows {}
  set handle [open $path]
  set header 1
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      utl::error FLW 950 "$path: not four fields: $line"
    }
    if {$header} {
      if {$fields ne {instance pin from to}} {
        utl::error FLW 951 "$path: the first row is not the header 'instance pin from to'"
      }
      set header 0
      continue
    }
    lappend rows $fields
  }
  close $handle
  if {[llength $rows] == 0} {
    utl::error FLW 952 "$path holds no connection"
  }
  return $rows
}

# Every pin must be on the net that the table says it is on now, so that
# a table written for one database is never applied to another. Returns
# the names of the nets that lose or gain a pin.
proc metal_eco_connect {rows} {
  set block [ord::get_db_block]
  set touched [dict create]
  set created 0
  foreach row $rows {
    lassign $row instance pin from to
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      utl::error FLW 953 "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 954 "$instance has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $from} {
      utl::error FLW 955 "$instance/$pin is on $now, not on $from as the table says"
    }
    if {$to eq "-"} {
      utl::error FLW 956 "$instance/$pin: a pin is moved to a net, never left open"
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      if {[$block findInst $to] ne "NULL"} {
        utl::error FLW 957 "new net $to has the name of a cell"
      }
      set target [odb::dbNet_create $block $to]
      incr created
    }
    $inst setDoNotTouch 0
    foreach held [list $net $target] {
      if {$held ne "NULL"} {
        $held setDoNotTouch 0
        dict set touched [$held getName] 1
      }
    }
    $iterm disconnect
    $iterm connect $target
  }
  puts "metal_eco: [llength $rows] pins moved, $created nets created, [dict size $touched] nets touched"
  return [dict keys $touched]
}

# the cells that differ from 'before': added, removed, of another master,
# moved or turned
proc metal_eco_differences {before} {
  set after [metal_eco_cells]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      lappend moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list added $added removed $removed resized $resized moved $moved]
}

# the nets whose wires differ from 'wires', the start's
proc metal_eco_rerouted {wires} {
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set now [expr {[$net getWire] eq "NULL" ? "" : [metal_eco_net_wire $net]}]
    set old [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
    if {$now ne $old} {
      lappend rerouted $name
    }
  }
  return $rerouted
}

# The router also reroutes nets that the change leaves alone: nets on
# which it reads the clock tree's non-default spacing as broken in the
# start's wiring, whatever changed, and neighbours that it moves aside.
# Each gets its start wire back unless that wire comes within 'margin' um
# of a wire that is routed anew, of the change's nets or of a net already
# kept.
proc metal_eco_restore {start_block names touched margin} {
  set block [ord::get_db_block]
  set margin [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set routed {}
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      lappend routed {*}[metal_eco_boxes $wire]
    }
  }
  set kept {}
  set pending $names
  while {1} {
    set next {}
    foreach name $pending {
      set old [[$start_block findNet $name] getWire]
      if {$old ne "NULL" && [metal_eco_near [metal_eco_boxes $old] $routed $margin]} {
        lappend kept $name
        lappend routed {*}[metal_eco_boxes [[$block findNet $name] getWire]]
      } else {
        lappend next $name
      }
    }
    if {[llength $next] == [llength $pending]} {
      break
    }
    set pending $next
  }
  foreach name $pending {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set old [[$start_block findNet $name] getWire]
    if {$old ne "NULL"} {
      [odb::dbWire_create $net] append $old
    }
  }
  puts "metal_eco: [llength $pending] nets beyond the table's given their start wires back, [llength $kept] kept as routed"
}

proc metal_eco {start table output {edits ""}} {
  read_db $start
  set block [ord::get_db_block]
  set cells [metal_eco_cells]
  set wires [metal_eco_wires]

  # the nets whose pins move lose their wires and are routed again
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set touched [metal_eco_connect [metal_eco_table $table]]
  if {$edits ne ""} {
    puts "metal_eco: edits from $edits"
    source $edits
  }
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1 {*}$::env(NLM_ECO_ROUTE_ARGS)

  set beyond {}
  foreach name [metal_eco_rerouted $wires] {
    if {$name ni $touched} {
      lappend beyond $name
    }
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  metal_eco_restore [[$start_db getChip] getBlock] $beyond $touched $::env(NLM_ECO_RESTORE_MARGIN)

  # the spare cells and their ties stay out of later repairs
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antenna.rpt]
  if {$antennas > 0} {
    utl::error FLW 958 "$antennas nets break the antenna rule after the change; see $::env(REPORTS_DIR)/metal_eco_antenna.rpt"
  }

  set rerouted [metal_eco_rerouted $wires]
  set moved {}
  foreach name $rerouted {
    if {$name ni $touched} {
      lappend moved $name
    }
  }
  puts "metal_eco: [llength $rerouted] nets with changed wires, [llength $moved] of them beyond the table's nets"
  foreach name [lsort $rerouted] {
    puts "metal_eco: rerouted [expr {$name in $moved ? "by the router" : "by the change"}] $name"
  }

  set differences [metal_eco_differences $cells]
  set count 0
  dict for {kind names} $differences {
    puts "metal_eco: [llength $names] cells $kind[expr {[llength $names] ? ": [lrange $names 0 9]" : ""}]"
    incr count [llength $names]
  }
  if {$count > 0} {
    utl::error FLW 959 "the change added, removed, resized or moved $count cells; $output is not written"
  }
  write_db $output
  puts "metal_eco: $output written"
}
