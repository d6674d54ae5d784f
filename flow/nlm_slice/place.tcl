source [file join [file dirname [info script]] .. lib scan.tcl]

# Chains are stitched by location once the cells have a place. The flops were
# swapped for scan flops at the floorplan.
scan_stitch {
  {0 clk_pix scan_in[0] scan_out[0]}
  {1 clk_pix scan_in[1] scan_out[1]}
  {2 clk_ring scan_in[2] scan_out[2]}
} $::env(REPORTS_DIR)/scan_chains.rpt

# The ring segment's scan flops are held to a tighter bound on scan_en than
# the pixel flops (see the SDC's crossing bounds), so they get an enable
# branch of their own.
scan_enable_branch clk_ring sg13g2_buf_8 scan_en_ring

# Repair setup here, before legalisation: the scan enable reaches about 2,700
# pins within 3.6 ns, and the ring flops' branch within 1.9 ns, which a tree
# built for slew alone misses by 1.8 ns.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# the placer's timing buffers, the repair buffers and the scan port buffers
# join the supply nets
global_connect
