# Port arcs measured as write_timing_model measures them: no derates, no
# uncertainty, ideal clock sources, input delay 0 and a fixed load at the
# output. VIEWS_KIND is netlist (VIEWS_NETLISTS with VIEWS_SPEF, and
# VIEWS_INSTANCE_SPEF for the instances in VIEWS_INSTANCES) or model
# (VIEWS_MODEL, a Liberty cell under the wrapper VIEWS_WRAPPER).
# Also VIEWS_LIBS, VIEWS_DESIGN, VIEWS_MODE, VIEWS_INPUT, VIEWS_OUTPUT,
# VIEWS_LOAD.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set design $::env(VIEWS_DESIGN)

if {$::env(VIEWS_KIND) eq "model"} {
  read_liberty $::env(VIEWS_MODEL)
  if {[llength [get_lib_cells -quiet */$design]] != 1} {
    error "views_arcs: $::env(VIEWS_MODEL) does not hold exactly one cell $design"
  }
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ${design}_wrapper
} else {
  foreach netlist $::env(VIEWS_NETLISTS) {
    read_verilog $netlist
  }
  link_design $design
  # the top's network first, then each instance's below its pins
  read_spef $::env(VIEWS_SPEF)
  foreach instance [expr {[info exists ::env(VIEWS_INSTANCES)] ? $::env(VIEWS_INSTANCES) : ""}] {
    read_spef -path $instance $::env(VIEWS_INSTANCE_SPEF)
  }

  # drivers without parasitics, and those of them that drive a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr unannotated
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]] > 0} {
      lappend loaded $name
    }
  }
  puts "views_arcs: unannotated $unannotated loaded [llength $loaded] [lindex $loaded 0]"
}

# the mode's clocks and its case analysis, nothing else
set period [expr {$::env(VIEWS_MODE) eq "shift" ? 40.0 : 8.333}]
create_clock -name clk_pix -period $period [get_ports clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]
if {$::env(VIEWS_MODE) eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
set input [get_ports $::env(VIEWS_INPUT)]
set output [get_ports $::env(VIEWS_OUTPUT)]
set_input_delay 0 -clock clk_pix $input
set_output_delay 0 -clock clk_pix $output
set_load $::env(VIEWS_LOAD) $output
if {$::env(VIEWS_KIND) ne "model"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "views_arcs: no $side path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# setup and hold as margins after the clock edge at the port, and the
# latest and earliest output change
puts [format "views_arcs: setup %.4f" [expr {$period - [worst max -from $input]}]]
puts [format "views_arcs: hold %.4f" [expr {-[worst min -from $input]}]]
puts [format "views_arcs: late_output %.4f" [expr {$period - [worst max -to $output]}]]
puts [format "views_arcs: early_output %.4f" [worst min -to $output]]
puts "views_arcs: done"
