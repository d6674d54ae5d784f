source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

spare_cells

# The top's registers run on both clocks, and the cluster in the ring port's
# pocket lies far from every pixel-clock leaf, where its flops broke the
# clock slew limit. Each spare flop takes the clock port of the register
# nearest to it instead.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {![spare_is_register $inst] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root in {clk_pix clk_ring}} {
    lappend registers [list {*}[spare_center [$inst getBBox]] $root]
  }
}
foreach inst [$block getInsts] {
  if {![string match ${::spare_prefix}* [$inst getName]] || ![spare_is_flop [$inst getMaster]]} {
    continue
  }
  lassign [spare_center [$inst getBBox]] x y
  set nearest ""
  foreach register $registers {
    lassign $register rx ry root
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set clock $root
    }
  }
  if {$clock ne $::env(NLM_SPARE_CLOCK)} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect [[$block findBTerm $clock] getNet]
    puts "spare_cells: [$inst getName] on $clock"
  }
}

# only the spares and their neighbours move
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 922 "Placement violations after the spare cells [check_placement -verbose]."
global_connect
