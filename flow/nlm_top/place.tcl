source [file join [file dirname [info script]] .. lib scan.tcl]

# Chains 0 to 7 pass through the slices as the netlist wires them. The top's
# pixel flops form chain 8, and its ring flops follow the slices' ring
# chains on chain 9: the netlist runs scan_in[9] through the four slices to
# scan_out[9], and the top's flops go between the last slice and the port.
# Every slice scan pin then keeps the connection that the RTL gives it, so
# that functional-mode comparison with the RTL sees the same macro inputs;
# only scan_out[9], which that comparison leaves out, moves.
#
# A chain takes its head from its scan_in port; for an output port the head
# is the net that drives the port, behind its buffers, and the chain's last
# flop takes over that net's loads.
rename scan_head_net scan_head_net_of_input
proc scan_head_net {port} {
  set bterm [[scan_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    return [scan_head_net_of_input $port]
  }
  set net [$bterm getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || [scan_is_tie [$driver getInst]]} {
    utl::error FLW 907 "$port is not driven by logic that a chain can follow"
  }
  # a port on the driver's own net gets a buffer, whose input the chain's
  # last flop then drives
  if {[llength [$net getBTerms]] > 0} {
    set block [scan_block]
    set name [string map {[ _ ] {}} $port]
    set head [odb::dbNet_create $block "scan_head_$name"]
    scan_move $driver $head
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_output_$name"]
    [$buffer findITerm A] connect $head
    [$buffer findITerm X] connect $net
    scan_place_near $buffer $bterm
    set net $head
  }
  return $net
}

scan_stitch {
  {8 clk_pix scan_in[8] scan_out[8]}
  {9 clk_ring scan_out[9] loads}
} $::env(REPORTS_DIR)/scan_chains.rpt

estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# the placer's timing buffers, the repair buffers and the scan port buffers
# join the supply nets
global_connect
