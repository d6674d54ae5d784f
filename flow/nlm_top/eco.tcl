# ECO rounds on the routed top, ahead of the final report. Each round reads
# parasitics extracted from the routed database, edits the netlist, places
# only the new and resized cells and routes again only the nets that it
# touched.
#
#   1. Clock trim, then design and setup repair. The tree was balanced on
#      placement estimates, which put the groups of the first routed top up
#      to 0.35 ns away from their targets; extracted delays set the pads
#      once more. Long routed nets drew more capacitance than
#      the estimates of placement and global routing: the first sign-off
#      runs of the routed top found slews up to 3.66 ns (limit 2.51) and
#      loads up to 470 fF (limit 300) on such nets, and setup misses behind
#      them. Their drivers are strengthened, and setup is repaired by
#      sizing and pin swaps.
#   2. The slice's hold ECO, sourced as it stands.
#   3. Antenna repair. A rerouted net can break the antenna rule again (the
#      first hold ECO left a ratio of 957 on an input pin's net): each gate
#      pin that check_antennas flags gets a diode beside it.
#   4. Slew and load once more, on the wires as they end. Rounds 2 and 3
#      route again, and the router also reroutes nets that no edit touched:
#      in one build two such nets that round 1 had left at 291 and 283 fF
#      ended at 317 and 308 fF (limit 300). Every net over a limit with 5% more wire
#      capacitance gets the strengthening of round 1, and antennas are
#      checked again after it.
#
# The pins' nets are kept from the repairs, so that no delay cell goes
# between a pin and its buffer.

set block [ord::get_db_block]
set eco_fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend eco_fill_masters [[$inst getMaster] getName]
  }
}
set eco_fill_masters [lsort -unique $eco_fill_masters]

set eco_pin_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend eco_pin_nets $net
  }
}

# Parasitics of a saved database, extracted in a session of its own (the
# extraction drops the router's patches from the wires that it reads), with
# the capacitance spread that sign-off applies at slow and fast.
proc eco_read_extracted {db spef {margin 1.0}} {
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set handle [open $script w]
  puts $handle "read_db $db"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] \
    -no_init -no_splash -exit -threads 1 $script >$::env(OBJECTS_DIR)/eco_extract.log 2>@1
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set at [string first "*C_UNIT 1 PF" $text]
  if {$at < 0} {
    utl::error FLW 941 "$spef has no *C_UNIT 1 PF line"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${spef}_$corner w]
    puts -nonewline $handle [string replace $text $at [expr {$at + 11}] "*C_UNIT [expr {$scale * $margin}] PF"]
    close $handle
    read_spef -corner $corner ${spef}_$corner
  }
}

# one more than the largest number N of a cell named PREFIX<N>, so that a
# later pass never reuses a name (dbInst_create gives NULL for a name in use)
proc eco_next_number {prefix} {
  set largest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^[string map {. \\.} $prefix](\\d+)\$" [$inst getName] -> number]} {
      set largest [expr {max($largest, $number)}]
    }
  }
  return [expr {$largest + 1}]
}

# name -> master and location of every cell, and name -> pins of every net
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

# Cells that are new or of another master since 'before' are placed around
# the others, which are locked; the nets of every cell that was added,
# resized or moved, and every net whose pins changed, lose their wires and
# are routed again. The incremental global route must have been started
# before the edits.
proc eco_place_and_route {before before_nets label} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $changed && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $touched $name] && [$net getSigType] ni {POWER GROUND} &&
        (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco $label: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${label}_drc.rpt -verbose 1
  }
}

# The clock tree's procedures, on the parasitics as read: timing updates
# keep the extracted wires, and only the ECO's own placement legalises.
set ::clock_tree_procs_only 1
source [file join [file dirname [info script]] clock_tree.tcl]
namespace eval clock_tree {
  proc update_arrivals {} {}
  proc legalize {} {}
}
# pads are numbered on from the largest number that the tree stage used
set largest 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_pad(\d+)$} [$inst getName] -> number]} {
    set largest [expr {max($largest, $number)}]
  }
}
set clock_tree::pad_count $largest

# the root pins that hang on a clock's delay line at its root, with any
# pads in front of them
proc eco_tap_roots {clock} {
  set block [ord::get_db_block]
  set roots {}
  for {set index 0} {[set tap [$block findNet ${clock}_delay${index}_net]] ne "NULL"} {incr index} {
    set queue [$tap getITerms]
    while {[llength $queue] > 0} {
      set iterm [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match ${clock}_delay* [$inst getName]]} {
        continue
      }
      if {[string match *_pad* [$inst getName]]} {
        lappend queue {*}[[[$inst findITerm X] getNet] getITerms]
      } else {
        lappend roots $iterm
      }
    }
  }
  return $roots
}

# A late root loses the pads in front of it, nearest first, and then moves
# to earlier taps of the delay line, while that brings it nearer its target.
proc eco_unpad {clock items} {
  set block [ord::get_db_block]
  foreach item $items {
    lassign $item iterm sinks target
    while {1} {
      set late [clock_tree::mean_arrival $sinks]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {$late - $target <= 0.02} {
        break
      }
      if {[string match *_pad* [$driver getName]]} {
        set earlier [[$driver findITerm A] getNet]
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      } elseif {[regexp "^${clock}_delay(\\d+)\$" [$driver getName] -> index] && $index > 0} {
        set earlier [$block findNet ${clock}_delay[expr {$index - 1}]_net]
        set loads [list $iterm]
      } else {
        break
      }
      clock_tree::move_pins $loads $earlier
      set value [clock_tree::mean_arrival $sinks]
      if {abs($target - $value) >= abs($target - $late)} {
        clock_tree::move_pins $loads $net
        break
      }
      puts [format "eco clock: %s from %s to %s, %.3f ns to %.3f ns" [clock_pin_name $iterm] [$net getName] [$earlier getName] $late $value]
      if {[string match *_pad* [$driver getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
}

# Each clock's branches are set once more on extracted delays: the slices'
# clock pins to their mean (to the latest in later passes), the SRAM clock root to the early end of the
# slices' window and the other roots to its middle. An
# early branch is padded; a late one loses pads, or moves to an earlier
# tap. Returns the largest distance from a target before the changes.
# Cells are removed only before the session's first detailed route: the
# router crashed in pin access (signal 11) when a pad was removed after it
# had run. Later passes only add pads, and set the slices to the latest.
proc eco_clock_trim {may_remove} {
  set block [ord::get_db_block]
  unset_timing_derate
  set worst 0.0
  foreach clock {clk_pix clk_ring} {
    lassign [slice_view_latency slow $clock] inner_min inner_max
    set items {}
    set pin_arrival 0.0
    foreach inst [$block getInsts] {
      if {[string match ${clock}_slice_u_slice* [$inst getName]]} {
        set sinks [clock_sinks $inst]
        lappend items [list [$inst findITerm A] $sinks]
        set pin_arrival [expr {$pin_arrival + [clock_tree::mean_arrival $sinks]}]
      }
    }
    set pin_arrival [expr {$pin_arrival / [llength $items]}]
    if {!$may_remove} {
      foreach item $items {
        set pin_arrival [expr {max($pin_arrival, [clock_tree::mean_arrival [lindex $item 1]])}]
      }
    }
    set items [lmap item $items {list {*}$item $pin_arrival}]
    foreach iterm [eco_tap_roots $clock] {
      set inst [$iterm getInst]
      if {[$inst getName] eq "clk_pix_sram"} {
        set target [expr {$pin_arrival + $inner_min}]
      } elseif {$clock eq "clk_pix"} {
        set target [expr {$pin_arrival + ($inner_min + $inner_max) / 2}]
      } else {
        set target [expr {$pin_arrival + ($inner_min + $inner_max) / 2}]
      }
      lappend items [list $iterm [clock_sinks $inst] $target]
    }
    foreach item $items {
      lassign $item iterm sinks target
      set worst [expr {max($worst, abs([clock_tree::mean_arrival $sinks] - $target))}]
    }
    if {$may_remove} {
      eco_unpad $clock $items
    }
    clock_tree::pad_inputs $items
    foreach item $items {
      lassign $item iterm sinks target
      puts [format "eco clock: %-60s %4d sinks, mean %.3f ns, target %.3f ns" [clock_pin_name $iterm] \
        [llength $sinks] [clock_tree::mean_arrival $sinks] $target]
    }
  }
  set ::clock_tree_built 1
  source $::env(NLM_SDC)
  return $worst
}

# The drivers of nets over a slew or load limit in 'report'. A buffer
# driver takes the next larger size up to sg13g2_buf_16; any other driver
# gets an sg13g2_buf_8 beside it, which takes over all its loads. On
# extracted parasitics repair_design could not buffer these nets (RSZ-0075:
# it builds its buffer trees on placement estimates), and most of them are
# nets that the router led round an SRAM row, far longer than their
# placement suggests.
proc eco_strengthen {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [lindex $line 0]
    set at [string last / $pin]
    if {$at < 0} {
      utl::warn FLW 945 "eco drive: $pin over its limit is no cell pin, left as it is"
      continue
    }
    # the report prints names as written, the database keeps brackets escaped
    set name [string range $pin 0 [expr {$at - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 946 "eco drive: the report names $pin, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} {
      utl::error FLW 947 "eco drive: the report names $pin, which the database does not hold"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $handle
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      puts "eco drive: $name left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      puts "eco drive: [$inst getName] from $master to [lindex $sizes [expr {$index + 1}]]"
      continue
    }
    if {$index >= 0} {
      puts "eco drive: [$inst getName] is $master already"
      continue
    }
    set count [eco_next_number eco_drive_]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_drive_$count]
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_drive_${count}_net]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "eco drive: [$inst getName] ($master) drives $name through [$buffer getName]"
  }
}

# scan_en reaches the slices' ring-clock flops as a crossing bounded to
# 8 ns. Timed flat, the routed top missed that by 0.9 ns, 2.2 ns of the path
# being the top's buffer tree of ten stages from the pin to a slice. The
# four slice pins get a line of their own from the pin's buffer, which
# becomes an sg13g2_buf_8: sg13g2_buf_16 every 250 um along the south edge,
# up the gap and along the spine, and one below each slice pin. The
# buffers of the old tree that then drive nothing are removed.
proc eco_scan_enable_line {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 944 "scan_en has no single pin buffer"
  }
  set pin_buffer [[lindex $loads 0] getInst]
  $pin_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  set source [[$pin_buffer findITerm X] getNet]
  set tree {}
  set queue [list $source]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }

  clock_tree::landmarks
  set gap_x $clock_tree::gap_x
  set lane [expr {$clock_tree::pixel_lane - 30.0}]
  set pins {}
  foreach inst $clock_tree::slices {
    lappend pins [$inst findITerm scan_en]
  }
  lassign [clock_tree::centre [$bterm getBBox]] port_x port_y
  set edge [expr {[clock_tree::um [[$block getCoreArea] yMin]] + 5.0}]
  set trunk [clock_tree::clock_chain scan_en_trunk sg13g2_buf_16 $source \
    [list [list $port_x $edge] [list $gap_x $edge] [list $gap_x $lane]] 250.0 250.0]
  set root [lindex $trunk end 0]
  foreach side {west east} {
    set regions {}
    set end $gap_x
    foreach iterm $pins {
      lassign [clock_tree::centre [$iterm getBBox]] x y
      if {($x < $gap_x) == ($side eq "west")} {
        lappend regions [list [clock_tree::plain_name [$iterm getInst]] $x $lane [list $iterm]]
        set end [expr {$side eq "west" ? min($end, $x) : max($end, $x)}]
      }
    }
    set chain [clock_tree::clock_chain scan_en_spine_$side sg13g2_buf_16 $root [list [list $gap_x $lane] [list $end $lane]] 250.0 250.0]
    clock_tree::hang_regions scan_en_slice $chain $regions $gap_x sg13g2_buf_16
  }
  foreach net [$block getNets] {
    if {[string match scan_en_* [$net getName]]} {
      $net setSigType SIGNAL
    }
  }

  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst $tree {
      if {$inst eq ""} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set tree [lmap other $tree {expr {$other eq $inst ? "" : $other}}]
        incr removed
        set again 1
      }
    }
  }
  puts "eco scan_en: the slice pins hang on a line of their own; $removed buffers of the old tree removed"
}

# round 1: clock trim, then design and setup repair, in each pass, until
# the extracted database shows no electrical or setup miss and every clock
# branch within 0.03 ns of its target, or four passes have run
set clock_error 1.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set db $::env(RESULTS_DIR)/6_1_fill.odb
  if {$pass > 1} {
    set db $::env(OBJECTS_DIR)/eco_design_$pass.odb
    write_db $db
  }
  eco_read_extracted $db $::env(OBJECTS_DIR)/eco_design.spef
  # (the fanout count, sta::max_fanout_violation_count, crashed here on
  # extracted parasitics; the repair still mends fanout)
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  puts [format "eco design %d: %d slew and %d capacitance misses, worst setup slack %.3f ns" $pass $slews $loads $setup]
  set report $::env(REPORTS_DIR)/eco_design_$pass.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set before [eco_cells]
  set before_nets [eco_nets]
  remove_fillers
  global_route -start_incremental
  if {$pass == 1} {
    eco_scan_enable_line
  }
  set clock_error [eco_clock_trim [expr {$pass == 1}]]
  puts [format "eco design %d: clock branches up to %.3f ns from their targets" $pass $clock_error]
  set done [expr {$pass > 1 && $slews + $loads == 0 && $setup >= 0.0 && $clock_error <= 0.03}]
  if {!$done} {
    eco_strengthen $report
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  }
  eco_place_and_route $before $before_nets design_$pass
  filler_placement $eco_fill_masters
  check_placement
  if {$done} {
    break
  }
}

# round 2: the slice's hold ECO, whose extraction reads the database of
# round 1 from a folder of its own
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(OBJECTS_DIR)/eco_hold
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] .. nlm_slice eco.tcl]
set ::env(RESULTS_DIR) $eco_results

# Antenna rounds FIRST to FIRST+2, until check_antennas passes: each gate
# pin that it flags gets a diode beside it, as does each pin that the
# stricter reading of antenna_strict.tcl finds.
source [file join [file dirname [info script]] antenna_strict.tcl]
proc eco_antenna_rounds {first fill_masters} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  for {set round $first} {$round <= $first + 2} {incr round} {
    set report $::env(REPORTS_DIR)/eco_antenna_$round.rpt
    check_antennas -report_file $report
    set pins [dict create]
    set handle [open $report]
    set net ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
      } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set pins $pin $net
      }
    }
    close $handle
    puts "eco antenna $round: [dict size $pins] gate pins over the antenna rule"
    set strict [antenna_strict_pins $::env(REPORTS_DIR)/eco_antenna_strict_$round.rpt \
      $::env(REPORTS_DIR)/eco_antenna_strict_$round.txt $pins]
    set strict [dict merge $strict [antenna_slice_pins]]
    if {[dict size $pins] + [dict size $strict] == 0} {
      break
    }
    set before [eco_cells]
    set before_nets [eco_nets]
    remove_fillers
    global_route -start_incremental
    set count 0
    dict for {pin name} $pins {
      set at [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$at - 1}]]]
      set net [$block findNet $name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 942 "antenna report names $pin on $name, which the database does not hold"
      }
      set cell [odb::dbInst_create $block $diode "eco_diode_${round}_[incr count]"]
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      antenna_connect_diode $cell $net
    }
    antenna_strict_diodes $strict $round
    global_connect
    eco_place_and_route $before $before_nets antenna_$round
    filler_placement $fill_masters
    check_placement
  }
  if {[dict size $pins] + [dict size $strict] > 0} {
    utl::warn FLW 943 "[expr {[dict size $pins] + [dict size $strict]}] gate pins still break the antenna rule after three rounds"
  }
}

# round 3: antennas
eco_antenna_rounds 1 $eco_fill_masters

# round 4: slew and load judged with 5% more wire capacitance, on the wires
# that rounds 2 and 3 left; two passes at most, each followed by antenna
# rounds of its own
for {set pass 1} {$pass <= 2} {incr pass} {
  set db $::env(OBJECTS_DIR)/eco_limits_$pass.odb
  write_db $db
  eco_read_extracted $db $::env(OBJECTS_DIR)/eco_limits.spef 1.05
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco limits %d: %d slew and %d capacitance misses with 5%% more wire capacitance" $pass $slews $loads]
  set report $::env(REPORTS_DIR)/eco_limits_$pass.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  if {$slews + $loads == 0} {
    break
  }
  set before [eco_cells]
  set before_nets [eco_nets]
  remove_fillers
  global_route -start_incremental
  eco_strengthen $report
  eco_place_and_route $before $before_nets limits_$pass
  filler_placement $eco_fill_masters
  check_placement
  eco_antenna_rounds [expr {1 + 3 * $pass}] $eco_fill_masters
}
set db $::env(OBJECTS_DIR)/eco_limits_end.odb
write_db $db
eco_read_extracted $db $::env(OBJECTS_DIR)/eco_limits.spef
puts [format "eco limits end: %d slew and %d capacitance misses, worst setup slack %.3f ns" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::worst_slack -max]]

foreach net $eco_pin_nets {
  $net setDoNotTouch 0
}
global_connect
