# clocks
create_clock -name clk_pix -period 8.333 [get_ports clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
# The top's views of the slice leave out the clock pins' driver, whose delay
# would otherwise enter every arc of the timing model.
if {![info exists ::env(NLM_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_pix clk_ring}]
}

# The top's side of every boundary path takes 4.5 ns of the 8.333 ns period:
# 0.5 ns clock-to-output, 3 ns of buffered spine wire up to 1,500 um and
# margin for the skew between the levels. The slice keeps the other 3.58 ns.
# Ring pins get 16 ns of the 40 ns ring period on the top's side.
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]
set ring [at_mean_arrival clk_ring]
set top_side 4.5
set ring_side 16.0

# pixel interface
set pixel_inputs [get_ports {slice_index* slice_run col_* cfg_load rst_pix_n test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$pixel -max $top_side $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {part_* scan_out[0] scan_out[1]}]
set_output_delay {*}$pixel -max $top_side $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# scan_en is registered on neither side: the top fans it out from its pin to
# the four slices, 0.5 ns at the top's pin and about 2 ns of buffering
set_input_delay {*}$pixel -max 2.5 [get_ports scan_en]
set_input_delay {*}$pixel -min 0.0 [get_ports scan_en]

# ring interface
set ring_inputs [get_ports {ring_in ring_shift rst_ring_n scan_in[2]}]
set_input_delay {*}$ring -max $ring_side $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out scan_out[2]}]
set_output_delay {*}$ring -max $ring_side $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clock crossings
# The ring segment is copied into the active configuration on cfg_load while
# the ring holds still (ring_busy), so the data path is bounded, not timed
# against either clock, and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# scan_en is timed on the pixel clock and also reaches the ring segment's
# scan flops, a crossing into the ring clock that is bounded the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# The top's bound on that crossing is 8 ns too, but there the port's delay
# counts from the mean clock arrival over both levels, and the
# -ignore_clock_latency of the bound does not take that arrival off the
# launch. Timed flat, the launch is therefore later by the top's clock
# insertion up to the slice's clock pin: 1.34 to 1.37 ns at slow in the clock
# hand-off report. The slice keeps its scan_en paths into the ring flops
# within 8 ns less 1.5 ns, so that they also meet the top's bound timed flat
# when the top delivers scan_en within its 2.5 ns.
# Before the tree is built the clocks are ideal and the launch counts from
# the edge, not from the mean arrival at the slice's registers, so the flow's
# repairs at placement see the bound less the slice's own planned insertion
# of 1.6 ns as well.
set top_clock_entry 1.5
set slice_insertion [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 0.0 : 1.6}]
set_max_delay [expr {8.0 - $top_clock_entry - $slice_insertion}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
