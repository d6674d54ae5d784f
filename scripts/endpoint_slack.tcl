# Slack of named endpoints on a sign-off run's own timing view: its
# database, Liberty and extracted parasitics, as its sta.tcl names them,
# with the mode's constraints.
#   CHECK_SIGNOFF  sign-off run folder
#   CHECK_CORNER   slow or fast
#   CHECK_PINS     endpoint pins

set run $::env(CHECK_SIGNOFF)
set role $::env(CHECK_CORNER)
set folder [lindex [glob -directory $run/timing/func -type d *] [lsearch -glob [glob -directory $run/timing/func -tails -type d *] ${role}_*]]
set handle [open $folder/sta.tcl]
set text [read $handle]
close $handle
foreach name {libs odb spef} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    puts "FAIL endpoint-slack: $folder/sta.tcl names no $name"
    exit 1
  }
  set $name [eval list $value]
  set $name [lindex [set $name] 0]
}
set corner [file tail $folder]

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source flow/nlm_top/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set check [expr {$role eq "slow" ? "max" : "min"}]
foreach pin $::env(CHECK_PINS) {
  set path [lindex [sta::find_timing_paths -to [get_pins $pin] -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL endpoint-slack: no $check path to $pin"
    exit 1
  }
  puts [format "endpoint %s %s %s %.3f ns" [file tail $run] $corner $pin [get_property $path slack]]
}
