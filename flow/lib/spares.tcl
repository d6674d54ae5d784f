# The flow sources its hooks inside a proc, so the settings shared by the
# procs below are global.
set ::spare_prefix spare_
set ::spare_tie sg13g2_tielo
set ::spare_tie_fanout 8
set ::spare_row_width 40.0
set ::spare_halo 2.0

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc spare_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc spare_is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

proc spare_is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match ${::spare_prefix}* [$inst getName]]}
}

proc spare_center {box} {
  list [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2}] \
    [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2}]
}

# macros and hard blockages, each grown by the halo
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set keepouts {}
  foreach box $boxes {
    lappend keepouts [list [expr {[spare_um [$box xMin]] - $::spare_halo}] [expr {[spare_um [$box yMin]] - $::spare_halo}] \
      [expr {[spare_um [$box xMax]] + $::spare_halo}] [expr {[spare_um [$box yMax]] + $::spare_halo}]]
  }
  return $keepouts
}

proc spare_is_free {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Cluster sites: the centres of a regular grid over the core, and where a
# centre lies on a macro, the register of that grid cell nearest to it. Of
# these, the fewest that bring every register within reach are kept,
# chosen greedily.
proc spare_sites {pitch_x pitch_y reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [spare_um [$core xMin]]
  set core_y [spare_um [$core yMin]]
  set columns [expr {int(ceil(([spare_um [$core xMax]] - $core_x) / $pitch_x))}]
  set rows [expr {int(ceil(([spare_um [$core yMax]] - $core_y) / $pitch_y))}]
  set keepouts [spare_keepouts]

  set registers {}
  foreach inst [$block getInsts] {
    if {[spare_is_register $inst]} {
      lappend registers [spare_center [$inst getBBox]]
    }
  }

  # candidates
  set candidates {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
      if {[spare_is_free $x $y $keepouts]} {
        lappend candidates [list $x $y]
        continue
      }
      set best ""
      foreach register $registers {
        lassign $register rx ry
        if {int(floor(($rx - $core_x) / $pitch_x)) != $column || int(floor(($ry - $core_y) / $pitch_y)) != $row
            || ![spare_is_free $rx $ry $keepouts]} {
          continue
        }
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set site $register
        }
      }
      if {$best ne ""} {
        lappend candidates $site
      }
    }
  }

  # greedy cover
  set covers {}
  foreach candidate $candidates {
    lassign $candidate x y
    set covered {}
    set index 0
    foreach register $registers {
      lassign $register rx ry
      if {hypot($rx - $x, $ry - $y) <= $reach} {
        lappend covered $index
      }
      incr index
    }
    lappend covers $covered
  }
  set open [dict create]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    dict set open $index 1
  }
  set sites {}
  while {[dict size $open] > 0} {
    set best_count 0
    set best_index -1
    set index 0
    foreach covered $covers {
      set count 0
      foreach register $covered {
        incr count [dict exists $open $register]
      }
      if {$count > $best_count} {
        set best_count $count
        set best_index $index
      }
      incr index
    }
    if {$best_index < 0} {
      utl::warn FLW 920 "[dict size $open] registers have no cluster site within $reach um"
      break
    }
    lappend sites [lindex $candidates $best_index]
    foreach register [lindex $covers $best_index] {
      dict unset open $register
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $sites]]
}

# One cluster: its cells in rows from the given lower left, for the
# detailed placer to legalise, and its tie cells. The flops' clock pins
# join the clock's root net, so that the tree builder gives them a leaf.
proc spare_cluster {index x y mix clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "%sc%02d" $::spare_prefix $index]
  set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set cell_x $x
  set cell_y $y
  set inputs {}
  set cells {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 921 "spare master $master_name not found"
    }
    regsub {^sg13g2_} $master_name {} short
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${name}_${short}_$copy"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[spare_is_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # ties
  set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $::spare_tie] "${name}_tie_$tie"]
    # a net may not share its name with a cell in the netlist
    set net [odb::dbNet_create $block "${name}_low_$tie"]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $inst
  }

  # rows from the site
  set area 0.0
  foreach inst $cells {
    set width [spare_um [[$inst getMaster] getWidth]]
    if {$cell_x + $width > $x + $::spare_row_width} {
      set cell_x $x
      set cell_y [expr {$cell_y + $row_height}]
    }
    $inst setLocation [spare_dbu $cell_x] [spare_dbu $cell_y]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + $width}]
    set area [expr {$area + $width * [spare_um [[$inst getMaster] getHeight]]}]
  }
  return [list [llength $cells] $area]
}

proc spare_cells {} {
  set block [ord::get_db_block]
  set mix $::env(NLM_SPARE_MIX)
  lassign $::env(NLM_SPARE_PITCH) pitch_x pitch_y
  set reach $::env(NLM_SPARE_REACH)
  set clock_net [[$block findBTerm $::env(NLM_SPARE_CLOCK)] getNet]

  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set logic_area [expr {$logic_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
  }

  set sites [spare_sites $pitch_x $pitch_y $reach]
  set lower_left_x [expr {-$::spare_row_width / 2}]
  set count 0
  set area 0.0
  set index 0
  foreach site $sites {
    lassign $site x y
    lassign [spare_cluster $index [expr {$x + $lower_left_x}] $y $mix $clock_net] cells cluster_area
    incr count $cells
    set area [expr {$area + $cluster_area}]
    puts [format "spare_cells: %sc%02d at %.1f %.1f, %d cells, %.1f um2" $::spare_prefix $index $x $y $cells $cluster_area]
    incr index
  }

  # Supplies first: global_connect leaves dont_touch cells alone. A flop
  # under dont_touch stops the tree builder.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]] && ![spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match ${::spare_prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spare_cells: %d clusters, %d cells, %.0f um2, %.2f%% of the %.0f um2 of cells before them" \
    $index $count $area [expr {100.0 * $area / $logic_area}] $logic_area]
}
