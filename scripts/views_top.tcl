# The top's views for chip integration, from its final database. Each proc
# runs in a session of its own, because a session holds one database and
# one set of corners.

# corner names of the flow and the role that the top's SDC takes for each
set views_roles [dict create slow slow typ typical fast fast]

# A copy of a mode's constraints without a driving cell on the clock ports.
# write_timing_model would count that cell's delay into every arc of the
# model, and the chip's own clock driver comes on top of it. Constraints
# that leave the clock ports' driver out under NLM_VIEWS, as the slice's do,
# are copied as they are.
proc views_constraints {sdc out} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![string match *NLM_VIEWS* $text]} {
    regsub -all -line {^(\s*set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_driving_cell} $line] && ![string match {*-no_clocks*} $line]} {
        error "views_constraints: $sdc: cannot tell whether this line reaches the clock ports: $line"
      }
    }
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
  puts "views_constraints: $out"
}

# One corner's timing model of the loaded level in one mode, with only that
# corner's Liberty loaded, so that the fast model gets the fast
# clock-to-output. The library is named after the file. The flow's
# read_liberty.tcl takes the name "corner" for its own.
proc write_model {view sdc spef lib} {
  set ::env(CORNERS) $view
  set ::env(SIGNOFF_ROLE) [dict get $::views_roles $view]
  set ::env(NLM_VIEWS) 1
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef

  foreach port {clk_pix clk_ring} {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set slew [get_property $pin slew_max_rise]
    if {$slew > 0.0} {
      error "write_model: $port has an input slew of $slew ns, so a driving cell reaches it"
    }
  }

  # Time the design only after the model is written. Timed before it, the
  # model kept the outputs' arrivals with the SDC's load and added its own
  # load table on top, 0.11 ns late at slow on m_axis_tdata.
  write_timing_model -library_name [file rootname [file tail $lib]] $lib
  puts [format "write_model: %s, worst setup %.3f ns, worst hold %.3f ns" $view \
    [worst_slack -max] [worst_slack -min]]

  # write_timing_model leaves the derates out of the model, so the clock
  # tree arcs are measured without them too
  unset_timing_derate
  set latencies {}
  foreach clock {clk_pix clk_ring} {
    dict set latencies $clock [clock_latency $clock]
  }
  set_clock_tree_arcs $lib $latencies
  puts "write_model: $lib"
}

# Earliest and latest arrival of each edge of a clock at the register and
# macro clock pins, with a slice's own tree from its model's clock tree arcs
# added at its pin: {rise {min max first last} fall {...}}
proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latency {}
  set edges ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        error "write_model: a $from edge of $clock reaches its sinks as a $to edge"
      }
      set edges $from
      set pins {}
    } elseif {$edges ne "" && [regexp {network latency (\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> min max]} {
      if {[llength $pins] != 2} {
        error "write_model: report_clock_latency gave no sink pins for the $edges edge of $clock"
      }
      dict set latency $edges [list $min $max {*}$pins]
      set edges ""
    }
  }
  if {![dict exists $latency rise] || ![dict exists $latency fall]} {
    error "write_model: no latency of both edges of $clock in\n$text"
  }
  return $latency
}

# OpenSTA picks the sink of each clock tree arc by its latency but writes
# only the delay to the sink's pin. At a slice pin that leaves out the
# slice's own tree, so the arcs are replaced by the latencies themselves.
proc set_clock_tree_arcs {lib latencies} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set type ""
  set edge ""
  set count 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[dict exists $latencies $pin] && $type in {min_clock_tree_path max_clock_tree_path}
              && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head old tail]} {
      lassign [dict get $latencies $pin $edge] min max first last
      set bound [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      set value [set $bound]
      set sink [expr {$bound eq "min" ? $first : $last}]
      puts [format "write_model: %s %s %s %.5f ns at %s, written %.5f ns" $pin $edge $type $value $sink $old]
      set line $head[format %.5f $value]$tail
      incr count
    }
    lappend out $line
  }
  if {$count != 4 * [dict size $latencies]} {
    error "write_model: $lib has $count clock tree arc values, not four for each of [dict keys $latencies]"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
}

# Every cell with a signal pin goes into a netlist of the loaded database.
# The flow's 6_final.v leaves out the antenna diodes, which the parasitics
# and the layout hold.
proc write_netlist {netlist} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
  puts "write_netlist: $netlist"
}

# Abstract with obstructions on Metal1 to Metal5, which the top routes.
# TopMetal1 and TopMetal2 carry only the supply grid, which the abstract
# gives as VDD and VSS pins; a full-size obstruction there would cover them.
proc write_top_abstract {lef netlist macros} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $lef

  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "write_top_abstract: $lef has no obstructions"
  }
  lassign $section start end
  set obstructions [string range $text $start $end]
  set removed [regsub -all {\n\s*LAYER (TopMetal1|TopMetal2) ;\n\s*RECT [^\n]*;} $obstructions {} obstructions]
  if {$removed != 2} {
    error "write_top_abstract: expected one obstruction on each of TopMetal1 and TopMetal2, found $removed"
  }
  set text [string replace $text $start $end $obstructions]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle

  write_netlist $netlist

  # macro placements for the GDS check
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set handle [open $macros w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    puts $handle [join [list $name [[$inst getMaster] getName] [$inst getOrient] {*}[box_um [$inst getBBox] $dbu]] "\t"]
  }
  close $handle
  puts "write_top_abstract: $lef"
}

# a mode's constraints as the flow reads them, with every measured
# reference pin and latency written out, from slow and fast together
proc write_top_sdc {sdc slow_spef fast_spef out} {
  set ::env(CORNERS) "slow fast"
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set ::clock_tree_built 1
  read_sdc $sdc
  write_sdc -no_timestamp $out
  puts "write_top_sdc: $out"
}
