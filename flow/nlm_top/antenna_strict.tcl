# check_antennas counts only the routed wire of a net, not the metal that a
# pin brings with it: the Metal1 of a standard cell's pin, or the wiring
# inside an SRAM up to its gate (ANTENNAMAXAREACAR in the SRAM's LEF). The
# kit's antenna deck without its diode credit counts both, so a gate whose
# net still floats on a layer can pass check_antennas just under the limit
# and fail that deck. The pin's own share is therefore added on each such
# layer, and a gate pin within the margin of the limit gets a diode.

# macro -> pin -> ANTENNAGATEAREA and ANTENNAMAXAREACAR, the largest of each
# over its layers
proc antenna_strict_lef_models {files} {
  set models [dict create]
  foreach file $files {
    if {![file readable $file]} {
      utl::error FLW 951 "antenna_strict: cannot read the LEF $file"
    }
    set handle [open $file]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          set pin ""
        }
        PIN {
          set pin [lindex $words 1]
        }
        END {
          if {[lindex $words 1] eq $pin} {
            set pin ""
          } elseif {[lindex $words 1] eq $macro} {
            set macro ""
          }
        }
        ANTENNAGATEAREA - ANTENNAMAXAREACAR {
          if {$macro eq "" || $pin eq ""} {
            continue
          }
          set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "car"}]
          set value [lindex $words 1]
          if {[dict exists $models $macro $pin $key]} {
            set value [expr {max($value, [dict get $models $macro $pin $key])}]
          }
          dict set models $macro $pin $key $value
        }
      }
    }
    close $handle
  }
  return $models
}

# area in um2 covered by a few boxes, overlaps counted once
proc antenna_strict_union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# The pin's own ratio that check_antennas leaves out: ANTENNAMAXAREACAR for a
# macro pin that gives one, else the Metal1 of the pin over its gate area.
# Empty where the LEFs give the pin no gate area.
proc antenna_strict_own_ratio {models master mterm} {
  set macro [$master getName]
  set pin [$mterm getName]
  if {![dict exists $models $macro $pin gate]} {
    return ""
  }
  if {[dict exists $models $macro $pin car]} {
    return [dict get $models $macro $pin car]
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [expr {[antenna_strict_union_area $boxes] / [dict get $models $macro $pin gate]}]
}

# Gate pins, other than those in 'known', whose cumulative ratio on a layer
# where their net still floats comes within 'margin' of the layer's limit
# once the pin's own share is added. Returns pin -> net, as the ECO's own
# antenna round keeps them, and writes one line per pin to 'listing'.
proc antenna_strict_pins {report listing {known {}} {margin 0.05}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set models [antenna_strict_lef_models [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]

  check_antennas -verbose -report_file $report
  set worst [dict create]
  set nets 0
  set handle [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
      incr nets
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
      if {$pin eq "" || $layer eq "" || $ratio eq ""} {
        utl::error FLW 952 "antenna_strict: unexpected line in $report: $line"
      }
      set rule [[$tech findLayer $layer] getDefaultAntennaRule]
      set limit [$rule getCAR]
      # a required ratio above the plain limit means diffusion has joined
      if {$limit > 0 && $required <= $limit + 0.005} {
        if {![dict exists $worst $pin] || $ratio > [lindex [dict get $worst $pin] 1]} {
          dict set worst $pin [list $net $ratio $layer $limit]
        }
      }
      set ratio ""
    } elseif {![string match "*ratio:*" $line] && [string trim $line] ne ""} {
      utl::error FLW 953 "antenna_strict: unexpected line in $report: $line"
    }
  }
  close $handle
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$nets < $routed} {
    utl::error FLW 956 "antenna_strict: $report covers $nets nets of the $routed routed signal nets"
  }

  set pins [dict create]
  set out [open $listing w]
  dict for {pin entry} $worst {
    lassign $entry name ratio layer limit
    set at [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 954 "antenna_strict: the report names $pin, which the database does not hold"
    }
    set master [$inst getMaster]
    set mterm [$master findMTerm [string range $pin [expr {$at + 1}] end]]
    set own [antenna_strict_own_ratio $models $master $mterm]
    if {$own eq ""} {
      utl::error FLW 957 "antenna_strict: no LEF read gives a gate area for $pin ([$master getName])"
    }
    set total [expr {$ratio + $own}]
    if {$total < $limit * (1.0 - $margin) || [dict exists $known $pin]} {
      continue
    }
    dict set pins $pin $name
    puts $out [format "%-70s %-12s %-32s %-9s %7.2f + %6.2f = %7.2f" $pin $name [$master getName] $layer $ratio $own $total]
  }
  close $out
  puts "antenna strict: [dict size $pins] gate pins within [expr {round($margin * 100)}]% of the limit with their own metal"
  return $pins
}

# A diode may go on a net held for the repairs, such as a channel net, so
# the hold is lifted for the connection only.
proc antenna_connect_diode {cell net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
}

# A diode goes beside each pin. A macro's pin lies on its edge, so the diode
# starts just outside that edge: the instance's origin, which the ECO's own
# round uses, is a corner of the macro and can be 200 um from the pin.
# Placement and routing are the caller's.
proc antenna_strict_diodes {pins round} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDefUnits]
  set count 0
  dict for {pin name} $pins {
    set at [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
    set net [$block findNet $name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 955 "antenna_strict: $pin on $name is not in the database"
    }
    set box [[$inst findITerm [string range $pin [expr {$at + 1}] end]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set outline [$inst getBBox]
      set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      set side [lsearch -exact $gaps [lindex [lsort -real $gaps] 0]]
      switch $side {
        0 {set x [expr {[$outline xMin] - 2 * $dbu}]}
        1 {set x [expr {[$outline xMax] + $dbu}]}
        2 {set y [expr {[$outline yMin] - 4 * $dbu}]}
        3 {set y [expr {[$outline yMax] + $dbu}]}
      }
    }
    while {[$block findInst eco_strict_diode_${round}_[incr count]] ne "NULL"} {}
    set cell [odb::dbInst_create $block $diode eco_strict_diode_${round}_$count]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    antenna_connect_diode $cell $net
    puts "antenna strict: [$cell getName] beside $pin on $name"
  }
}

# The slices' abstract has no antenna values, so the deck's check of a slice
# input's gate rests on the diode that the global-route stage puts beside
# each slice pin (and beside each gate that a slice drives). Later repairs
# move those diodes off their pins: the global-route stage's repair_design
# split the pixel and ring resets, and the ECO gave scan_en a line of its own,
# which left seven slice pins of the first top of this flow without a diode.
# The deck without diode credit then found u_slice2/rst_pix_n at 305.5.
# Every such pin with no diode on its own net within 20 um gets one.
proc antenna_slice_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pins [dict create]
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
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
            lappend protected $load
          }
        }
      }
      foreach pin $protected {
        set box [$pin getBBox]
        set near 0
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lassign [[$load getInst] getLocation] x y
            if {abs($x - [$box xMin]) <= 20 * $dbu && abs($y - [$box yMin]) <= 20 * $dbu} {
              set near 1
            }
          }
        }
        if {!$near} {
          dict set pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$net getName]
        }
      }
    }
  }
  puts "antenna slices: [dict size $pins] pins at the slices without a diode beside them"
  return $pins
}
