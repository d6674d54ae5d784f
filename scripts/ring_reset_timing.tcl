# Report, not a check: the ring reset's path from the synchroniser's second
# stage to the five registers whose value decides a ring segment's move (the
# top's stage_move and each slice's rst_ring_n port), at one corner of a
# top's sign-off run. It reads the sign-off folder's routed database, its
# parasitics of the corner, and the Liberty files that the sign-off's timing
# run of that corner read, and the top's functional constraints.
#
#   openroad -exit scripts/ring_reset_timing.tcl   with, in the environment,
#   RRT_SIGNOFF  sign-off folder (build/signoff/nlm_top_load_reset)
#   RRT_CORNER   corner name (fast_1p32V_m40C, slow_1p08V_125C)
#   RRT_ROLE     its role (fast, slow)
#   RRT_SDC      the top's functional constraints (flow/nlm_top/func.sdc)
#
# Each row gives the arrival of the assertion (RESET_B or rst_ring_n
# falling) and of the release (rising) after the clk_ring edge that launches
# them, latest and earliest, and the release's recovery and removal slack.
# Any missing input or object stops the script with an error.

foreach name {RRT_SIGNOFF RRT_CORNER RRT_ROLE RRT_SDC} {
  if {![info exists ::env($name)]} { error "ring_reset_timing: $name is not set" }
}
set so $::env(RRT_SIGNOFF)
set corner $::env(RRT_CORNER)
set sta_tcl $so/timing/func/$corner/sta.tcl
set spef $so/parasitics/$corner.spef
foreach file [list $sta_tcl $spef $so/layout/final.odb $::env(RRT_SDC)] {
  if {![file readable $file]} { error "ring_reset_timing: $file is missing" }
}

# the Liberty list of the sign-off's timing run of this corner
set text [read [set chan [open $sta_tcl]]]
close $chan
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs_cmd]} {
  error "ring_reset_timing: no Liberty list in $sta_tcl"
}
set libs [eval [string range $libs_cmd 1 end-1]]
foreach lib $libs { read_liberty $lib }
read_db $so/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(RRT_ROLE)
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(RRT_SDC)
sta::set_recovery_removal_checks_enabled 1

proc one {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] != 1} { error "ring_reset_timing: [llength $cells] cells match $pattern" }
  get_full_name [lindex $cells 0]
}
proc slack {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side]
  if {[llength $paths] != 1} { error "ring_reset_timing: no $side path to [get_full_name $to]" }
  format %.3f [get_property [lindex $paths 0] slack]
}

set stage [one {u_ring_reset.release_stage[1]*DFF*}]
set launch [get_pins $stage/CLK]
set move [one {u_ring_ctrl.u_ring_port.stage_move*DFF*}]
puts "ring reset timing: $corner, from $stage/CLK (clock arrival [format %.3f [get_property $launch arrival_max_rise]] ns), sign-off folder $so"
puts [format "%-50s %9s %9s %9s %9s %9s %9s" pin assert_lt assert_et release_lt release_et recovery removal]
foreach pin [list $move/RESET_B u_slice0/rst_ring_n u_slice1/rst_ring_n u_slice2/rst_ring_n u_slice3/rst_ring_n] {
  set to [get_pins $pin]
  if {$to eq ""} { error "ring_reset_timing: no pin $pin" }
  set row {}
  foreach prop {arrival_max_fall arrival_min_fall arrival_max_rise arrival_min_rise} {
    lappend row [format %.3f [get_property $to $prop]]
  }
  puts [format "%-50s %9s %9s %9s %9s %9s %9s" $pin {*}$row [slack $launch $to max] [slack $launch $to min]]
}
