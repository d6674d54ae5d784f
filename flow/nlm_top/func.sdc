# clocks
create_clock -name clk_pix -period 8.333 [get_ports clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_pix clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_pix clk_ring}]
}

# Neighbour clocks. The demosaic and tone-mapping stages run on the same
# source with their trees balanced to 4.6 ns. Their latency is scaled by
# corner as a buffer chain in the kit's Liberty scales: 1, 0.65 and 0.44 at
# slow, typical and fast. A session with one corner takes that corner's
# value. The flow loads slow and fast together and takes slow for the
# inputs' setup and fast for the outputs' hold. Before this block's tree is
# built its own clocks are ideal, so the neighbours lead only by 4.6 ns less
# its planned 3.2 ns.
set neighbour_scale [dict create slow 1.0 typical 0.65 fast 0.44]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
set neighbour [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 4.6 : 4.6 - 3.2}]
set demosaic_latency [expr {$neighbour * [dict get $neighbour_scale [expr {$role eq "" ? "slow" : $role}]]}]
set tonemap_latency [expr {$neighbour * [dict get $neighbour_scale [expr {$role eq "" ? "fast" : $role}]]}]
create_clock -name clk_demosaic -period 8.333
create_clock -name clk_tonemap -period 8.333
set_clock_latency $demosaic_latency [get_clocks clk_demosaic]
set_clock_latency $tonemap_latency [get_clocks clk_tonemap]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_demosaic clk_tonemap}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_demosaic clk_tonemap}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# Functional mode runs with test_mode low, so that each reset reaches its
# registers only through its synchroniser; in shift mode test_mode is high
# and the reset pins reach them directly. scan_en stays free here, so that
# the flow, which reads only this file, also repairs the shift paths.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]
set ring [at_mean_arrival clk_ring]

# pixel input
set_input_delay {*}$pixel -max 3.3 [get_ports s_axis_*]
set_input_delay {*}$pixel -min 0.0 [get_ports s_axis_*]
set_input_delay -clock clk_demosaic -max 3.3 -add_delay [get_ports s_axis_*]

# pixel output
set_output_delay {*}$pixel -max 4.2 [get_ports m_axis_*]
set_output_delay {*}$pixel -min 0.0 [get_ports m_axis_*]
set_output_delay -clock clk_tonemap -min 0.0 -add_delay [get_ports m_axis_*]

# ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_din ring_shift ring_commit}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_din ring_shift ring_commit}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_dout ring_busy}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_dout ring_busy}]

# Test controls are static here. scan_en reaches the slices 2.5 ns after the
# pixel clock edge (their budget), after 2 ns of distribution from this pin.
# Scan data moves in this mode too, because scan_en is not held, on the
# pixel clock but for chain 9 on the ring clock.
set_input_delay {*}$pixel -max 0.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel -max 2.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$pixel -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[9]}]

# asynchronous resets
# Each reset pin is asserted at any time and released through a synchroniser
# in its own domain; in test mode it drives the resets directly. Its paths
# are bounded, not timed against a clock, and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]

# clock crossings
# The commit handshake's request and acknowledge pass two-stage
# synchronisers, the ring fields and the status copy are held still while
# the other side reads them, and the pixel-timed test controls reach ring
# flops. Each crossing is bounded, not timed, and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
