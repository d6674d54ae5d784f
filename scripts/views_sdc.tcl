# The hand-off constraints of one mode read back on the hand-off netlist
# and parasitics of the top, with the slices as their timing models, and
# the worst slack of each interface.
# Environment: VIEWS_LIBS, VIEWS_NETLIST, VIEWS_SPEF, VIEWS_SDC.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design nlm_top
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_operating_conditions -analysis_type on_chip_variation

proc port_slack {side direction ports} {
  set paths [find_timing_paths -path_delay $side $direction [get_ports $ports] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts [format "views_sdc: setup %.4f hold %.4f" [worst_slack -max] [worst_slack -min]]
foreach {interface direction ports} {
  s_axis -from s_axis_*
  m_axis -to m_axis_*
  ring_in -from {ring_din ring_shift ring_commit}
  ring_out -to {ring_dout ring_busy}
  scan_in -from scan_in*
  scan_out -to scan_out*
  test -from {scan_en test_mode}
  resets -from {rst_pix_n rst_ring_n}
} {
  puts "views_sdc: port $interface [port_slack max $direction $ports] [port_slack min $direction $ports]"
}
puts "views_sdc: done"
