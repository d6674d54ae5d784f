source [file join [file dirname [info script]] .. lib clock.tcl]

# The procedures are in clock_tree.tcl, which the flow sources ahead of the
# tree builder.

# far loads of the clock pins and of every clock gate but the spares,
# which drive nothing
set block [ord::get_db_block]
foreach port {clk_pix clk_ring} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  isolate_far_loads [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin] \
    40 sg13g2_buf_16 clkroot_$port
}
foreach inst [$block getInsts] {
  if {[clock_is_gate [$inst getMaster]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lassign [tree_inst_location $inst] x y
    isolate_far_loads [[$inst findITerm GCLK] getNet] $x $y 40 sg13g2_buf_16 clkroot_[string map {. _} [$inst getName]]
  }
}

# leaf levels and nested gates
split_mixed_nets sg13g2_buf_4
hoist_nested_gates

# branch balance
set_propagated_clock [all_clocks]
balance_branches sg13g2_buf_16 0.1

repair_after_tree $::env(NLM_SDC)
global_connect
