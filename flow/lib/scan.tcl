proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

proc scan_is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc scan_is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc scan_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_move {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the input port or block pin that a clock pin is fed from, through buffers,
# inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return ""
}

# a flop whose D comes from a port, a tie or a flop of another clock is the
# first stage of a synchroniser
proc scan_first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return 1
  }
  set source [$driver getInst]
  if {[scan_is_tie $source]} {
    return 1
  }
  if {[scan_is_flop $source] && [scan_clock_root [$source findITerm CLK]] ne $clock} {
    return 1
  }
  return 0
}

proc scan_replace_flops {} {
  scan_replace
  set plain {}
  foreach inst [[scan_block] getInsts] {
    if {[scan_is_flop $inst] && ![scan_is_scan_flop $inst]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain] > 0} {
    utl::error FLW 901 "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
  }
}

# the net that the chain starts from: behind the port buffer, or behind a
# buffer added here when the port has none
proc scan_head_net {port} {
  set block [scan_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "scan port $port not found"
  }
  set net [$bterm getNet]
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [scan_output_net [[lindex $loads 0] getInst] X]
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_input_$name"]
  set head [odb::dbNet_create $block "scan_head_$name"]
  foreach load $loads {
    scan_move $load $head
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $head
  scan_place_near $buffer $bterm
  return $head
}

proc scan_place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [[scan_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# hand the loads of a port's constant driver to the chain's last flop
proc scan_tail_to_port {port qnet} {
  set block [scan_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 903 "scan port $port not found"
  }
  set net [$bterm getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$driver ne "" && ![scan_is_tie [$driver getInst]]} {
    utl::error FLW 904 "$port is driven by [[$driver getInst] getName], not by a tie cell"
  }
  set loads [scan_loads $net]
  if {[llength [$net getBTerms]] > 0} {
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_output_$name"]
    [$buffer findITerm A] connect $qnet
    [$buffer findITerm X] connect $net
    scan_place_near $buffer $bterm
  }
  foreach load $loads {
    scan_move $load $qnet
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
  }
}

# order flops in vertical bands, up one band and down the next, so that a
# chain that starts and ends on the south edge stays short
proc scan_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $band}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# chains: a list of {chain clock scan_in tail}, where tail is a scan_out port
# or "loads" for the pins that scan_in fed in the netlist
proc scan_stitch {chains report} {
  set block [scan_block]
  set dbu [$block getDefUnits]

  set enable_port [$block findBTerm scan_en]
  set enable [$enable_port getNet]
  set loads [scan_loads $enable]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set enable [scan_output_net [[lindex $loads 0] getInst] X]
  }

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_scan_flop $inst]} {
      continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      utl::error FLW 905 "[$inst getName] has no clock from a port"
    }
    dict lappend by_clock $clock $inst
    scan_move [$inst findITerm SCE] $enable
  }

  set out [open $report w]
  puts $out [format "%-6s %-9s %6s  %-14s %-14s %s" chain clock flops scan_in tail last]
  dict for {clock flops} $by_clock {
    set own {}
    foreach spec $chains {
      if {[lindex $spec 1] eq $clock} {
        lappend own $spec
      }
    }
    if {[llength $own] == 0} {
      utl::error FLW 906 "no chain for the [llength $flops] flops on $clock"
    }
    set ordered [scan_order $flops [expr {60 * $dbu}]]
    set count [llength $ordered]
    set parts [llength $own]
    for {set part 0} {$part < $parts} {incr part} {
      lassign [lindex $own $part] chain clock scan_in tail
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set members [lrange $ordered $first $last]

      # never end on a synchroniser's first stage
      for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
        if {![scan_first_stage [lindex $members $index] $clock]} {
          break
        }
      }
      set end [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $end

      set head [scan_head_net $scan_in]
      set original [scan_loads $head]
      set previous $head
      foreach flop $members {
        scan_move [$flop findITerm SCD] $previous
        set previous [scan_output_net $flop Q]
      }
      if {$tail eq "loads"} {
        foreach load $original {
          scan_move $load $previous
        }
      } else {
        scan_tail_to_port $tail $previous
      }
      puts $out [format "%-6s %-9s %6d  %-14s %-14s %s" $chain $clock [llength $members] $scan_in $tail [$end getName]]
    }
  }
  close $out
}

# Give the scan flops of one clock an enable branch of their own: a buffer of
# the given master, fed from the enable behind the port buffer and placed at
# the flops' centre, drives their SCE pins. The repairs then build that
# branch's tree apart from the rest of the enable's loads.
proc scan_enable_branch {clock master name} {
  set block [scan_block]
  set enable [[$block findBTerm scan_en] getNet]
  set loads [scan_loads $enable]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set enable [scan_output_net [[lindex $loads 0] getInst] X]
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [scan_loads $enable] {
    set inst [$iterm getInst]
    if {![scan_is_scan_flop $inst] || [[$iterm getMTerm] getName] ne "SCE"} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    utl::error FLW 907 "no scan flop on $clock takes its enable from scan_en"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    scan_move $iterm $branch
  }
  set count [llength $pins]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "scan_enable_branch: $count scan flops on $clock take scan_en from $name ($master)"
}
