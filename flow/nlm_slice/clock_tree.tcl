proc clock_is_gate {master} {
  expr {[$master findMTerm GCLK] ne "NULL"}
}

proc clock_is_sink {master} {
  expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm D] ne "NULL" || [clock_is_gate $master])}
}

# the clock port and the nearest clock gate above a clock pin, through
# buffers and inverters; a sink with no gate above it is on the free branch
proc clock_branch {iterm} {
  set gate free
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[clock_is_gate [$inst getMaster]]} {
      if {$gate eq "free"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list {} $gate]
}

# Clock arrival at every register and clock gate, by clock and by the gate
# that feeds it, in a session with one corner loaded: min is the early
# arrival, max the late one, both with the derates of the constraints.
proc report_clock_tree {corner file} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![clock_is_sink $master]} {
      continue
    }
    lassign [clock_branch [$inst findITerm CLK]] clock branch
    if {$clock eq ""} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set kind [expr {[clock_is_gate $master] ? "gates" : "registers"}]
    foreach key [list [list $clock all $kind] [list $clock $branch $kind]] {
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] count low high sum worst_slew
        dict set rows $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}] \
          [expr {$sum + $late}] [expr {max($worst_slew, $slew)}]]
      } else {
        dict set rows $key [list 1 $early $late $late $slew]
      }
    }
  }

  set out [open $file w]
  puts $out "corner $corner, arrival in ns from the clock pin, early min and late max"
  puts $out [format "%-9s %-28s %-9s %6s %7s %7s %7s %7s %7s" clock branch sinks count min mean max spread slew]
  foreach key [lsort [dict keys $rows]] {
    lassign $key clock branch kind
    lassign [dict get $rows $key] count low high sum worst_slew
    puts $out [format "%-9s %-28s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $branch $kind $count \
      $low [expr {$sum / $count}] $high [expr {$high - $low}] $worst_slew]
  }
  close $out
}

# one corner's clock report of a saved database; parasitics from a SPEF
# when one is given, else estimated from the placement
proc clock_report {db sdc view_corner file {spef ""} {nominal 0}} {
  set ::env(CORNERS) $view_corner
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$db
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$nominal} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  report_clock_tree $view_corner $file
}

proc tree_inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a clock net that lie farther than limit (um) from its driver are
# moved behind one buffer placed at the driver. The kit's only clock gate,
# sg13g2_slgcp_1, and the clock pin's driver cannot drive the long wire to a
# distant subtree root without a slow edge at every sink behind them.
proc isolate_far_loads {net x y limit buffer name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [tree_inst_location [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $limit * $dbu} {
      lappend far [tree_pin_name $iterm]
    }
  }
  if {[llength $far] == 0} {
    return
  }
  set pins [get_pins $far]
  if {[llength $pins] != [llength $far]} {
    utl::error FLW 921 "[$net getName]: found [llength $pins] of the pins [join $far]"
  }
  insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  puts "clock: [llength $far] far loads of [$net getName] behind $name"
}

# the buffers and gates from a clock pin up to its port, nearest first
proc tree_path_up {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# registers of each clock and branch (the nearest gate above, or free)
proc tree_branches {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![clock_is_sink $master] || [clock_is_gate $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [clock_branch $clock_pin] clock branch
    if {$clock ne ""} {
      dict lappend branches [list $clock $branch] $clock_pin
    }
  }
  return $branches
}

proc tree_mean_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [get_property [get_pins [tree_pin_name $iterm]] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Take a delay buffer out of its chain: its loads move to its input net.
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The tree builder pads the free and the lightly loaded gated branches with
# chains of delay buffers, estimated before the wires exist; it overshot by
# up to 0.15 ns here. Each branch's chain is shortened or extended by whole
# buffers until its mean late arrival is within half a buffer of the branch
# with the most registers of its clock, less free_lead on the free branches.
# Their delay is all in the chain's cells, while the trees' wire delay came
# out about 0.09 ns shorter once routed and extracted than estimated here, and
# a free register later than the mean arrival misses hold and removal on its
# input pin at the fast corner.
proc balance_branches {buffer free_lead} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set branches [tree_branches]

  set owners [dict create]
  dict for {key pins} $branches {
    foreach inst [tree_path_up [lindex $pins 0]] {
      dict lappend owners [$inst getName] $key
    }
  }

  foreach clock [lsort -unique [lmap key [dict keys $branches] {lindex $key 0}]] {
    set reference ""
    set most 0
    dict for {key pins} $branches {
      if {[lindex $key 0] eq $clock && [llength $pins] > $most} {
        set reference $key
        set most [llength $pins]
      }
    }
    dict for {key pins} $branches {
      if {[lindex $key 0] ne $clock || $key eq $reference} {
        continue
      }
      set chain {}
      foreach inst [tree_path_up [lindex $pins 0]] {
        if {[string match delaybuf_* [$inst getName]] && [llength [dict get $owners [$inst getName]]] == 1} {
          lappend chain $inst
        }
      }
      for {set round 0} {$round < 8} {incr round} {
        set target [tree_mean_arrival [dict get $branches $reference]]
        if {[lindex $key 1] eq "free"} {
          set target [expr {$target - $free_lead}]
        }
        set mean [tree_mean_arrival $pins]
        set step 0.1
        if {[llength $chain] > 0} {
          set first [lindex $chain 0]
          set step [expr {[get_property [get_pins [$first getName]/X] arrival_max_rise] - \
            [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
        }
        set offset [expr {$mean - $target}]
        puts [format "clock: %s %s mean %.3f ns, target %.3f ns from %s, %d delay buffers of %.3f ns" $clock \
          [lindex $key 1] $mean $target [lindex $reference 1] [llength $chain] $step]
        if {abs($offset) <= $step / 2} {
          break
        }
        if {$offset > 0} {
          if {[llength $chain] == 0} {
            break
          }
          remove_chain_buffer [lindex $chain end]
          set chain [lrange $chain 0 end-1]
        } else {
          set head [expr {[llength $chain] > 0 ? [lindex $chain end] : ""}]
          set dbu [$block getDefUnits]
          if {$head ne ""} {
            set name [$head getName]_extra$round
            lassign [tree_inst_location $head] x y
            set output [[$head findITerm X] getNet]
            insert_buffer -buffer_cell $buffer -net [$output getName] \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
          } elseif {[lindex $key 1] ne "free"} {
            # a gated branch without a chain starts one at its gate
            set gate [$block findInst [lindex $key 1]]
            set name delaybuf_[string map {. _} [lindex $key 1]]
            lassign [tree_inst_location $gate] x y
            set output [[$gate findITerm CLK] getNet]
            insert_buffer -buffer_cell $buffer -net [$output getName] -load_pins [get_pins [$gate getName]/CLK] \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
          } else {
            break
          }
          # the buffer gets a number appended to its name, so it is found as
          # the one load left on the net, or as the gate's driver
          if {$head ne ""} {
            foreach iterm [$output getITerms] {
              if {[$iterm isInputSignal]} {
                set added [$iterm getInst]
              }
            }
          } else {
            set added [[tree_driver [[$gate findITerm CLK] getNet]] getInst]
          }
          lappend chain $added
          dict set owners [$added getName] [list $key]
        }
        estimate_parasitics -placement
      }
    }
  }
}

proc tree_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc clock_is_buffer {master} {
  expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" && [$master findMTerm CLK] eq "NULL"}
}

# nets of the trees below the clock ports, through buffers and gates
proc tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk_pix clk_ring} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[clock_is_gate $master]} {
        lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[clock_is_buffer $master]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Registers that the builder hangs on a net of an upper level, next to the
# buffers of the level below, skip the leaf buffer and reach their clock
# about 0.15 ns early. Each gets a leaf buffer of its own beside it, as the
# other registers have one near them.
proc split_mixed_nets {buffer} {
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  foreach net [tree_nets] {
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[clock_is_gate $master] || [clock_is_buffer $master]} {
        incr tree
      } elseif {[clock_is_sink $master]} {
        lappend registers $iterm
      }
    }
    if {$tree == 0} {
      continue
    }
    foreach iterm $registers {
      set name clkleaf_[incr count]
      lassign [tree_inst_location [$iterm getInst]] x y
      insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [get_pins [tree_pin_name $iterm]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    }
    if {[llength $registers] > 0} {
      puts "clock: [llength $registers] registers on [$net getName] behind leaf buffers of their own"
    }
  }
}

# registers below a net through buffers only
proc tree_has_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[clock_is_buffer $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [tree_has_registers $output]} {
        return 1
      }
    } elseif {[clock_is_sink $master] && ![clock_is_gate $master]} {
      return 1
    }
  }
  return 0
}

# The builder gives gates behind another gate a small tree of their own,
# two levels below the parent's root buffer, so their registers come about
# 0.1 ns after the parent's. Each such gate moves up to the first net above
# it that also reaches registers, or to the output of the buffer beside the
# parent, and the buffers left without loads go.
proc hoist_nested_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_is_gate [$inst getMaster]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[lindex [clock_branch $clock_pin] 1] eq "free"} {
      continue
    }
    set net [$clock_pin getNet]
    set target $net
    while {1} {
      set driver [tree_driver $target]
      if {$driver eq "" || ![clock_is_buffer [[$driver getInst] getMaster]]
          || [string match clkroot_* [[$driver getInst] getName]]} {
        break
      }
      if {[tree_has_registers $target]} {
        break
      }
      set target [[[$driver getInst] findITerm A] getNet]
    }
    if {$target eq $net} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    puts "clock: [$inst getName] moved up from [$net getName] to [$target getName]"
    while {$net ne $target} {
      set driver [tree_driver $net]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      set above [[$buffer findITerm A] getNet]
      puts "clock: [$buffer getName] removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $above
    }
  }
}
