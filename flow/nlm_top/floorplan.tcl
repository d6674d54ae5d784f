# Sourced twice by the floorplan step: before initialize_floorplan to size the
# outline, and after it for macros, keep-outs, scan and pins.
set lib_dir [file join [file dirname [info script]] .. lib]
source [file join $lib_dir floorplan.tcl]
source [file join $lib_dir pins.tcl]
source [file join $lib_dir scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "no LEF for $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size nlm_slice] slice_width slice_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] wide_width sram_height
lassign [master_size RM_IHPSG13_1P_512x16_c2_bm_bist] narrow_width -
set bank_width [expr {$wide_width + $narrow_width + $::env(NLM_SRAM_GAP)}]
set block_width [expr {2 * $bank_width + $::env(NLM_GAP)}]
set block_height [expr {2 * $sram_height + $::env(NLM_BAND)}]

if {[llength [$block getRows]] == 0} {
  # The row of slices sets the width. The slices, the spine and the SRAM
  # block stacked, with the margins at the north and south edges, set the
  # height.
  set die_width [expr {ceil((4 * $slice_width + 3 * $::env(NLM_CHANNEL) + 2 * $::env(NLM_EDGE)) / 0.48) * 0.48}]
  set die_height [expr {ceil(($::env(NLM_EDGE) + $slice_height + $::env(NLM_SPINE) + $block_height + $::env(NLM_SOUTH)) / 3.78) * 3.78}]
  puts "outline: slices [format %.2f $slice_width] x [format %.2f $slice_height] um, channels $::env(NLM_CHANNEL) um, edges $::env(NLM_EDGE) um"
  puts "outline: SRAM block [format %.2f $block_width] x [format %.2f $block_height] um, spine $::env(NLM_SPINE) um, south margin $::env(NLM_SOUTH) um"
  puts [format "outline: width %.2f = 4 slices + 3 channels + 2 edges, on the 0.48 um grid" $die_width]
  puts [format "outline: height %.2f = edge %.2f + slice %.2f + spine %.2f + SRAM block %.2f + south margin %.2f, rounded up to whole 3.78 um rows" \
    $die_height $::env(NLM_EDGE) $slice_height $::env(NLM_SPINE) $block_height $::env(NLM_SOUTH)]
  puts "outline: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$die_width / $die_height}]] times as wide as tall"
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list 4.80 7.56 [expr {$die_width - 4.80}] [expr {$die_height - 7.56}]]
  return
}

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set halo $::env(NLM_HALO)

# slices in a row along the north edge, u_slice0 in the west
set slice_y [expr {floor(($height - $::env(NLM_EDGE) - $slice_height) / 0.42) * 0.42}]
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nlm_slice"} continue
  $inst getName
}]]
if {[llength $slices] != 4} {
  utl::error FLW 922 "[llength $slices] slices, not 4"
}
# The channel is rounded down to the site grid, so that no channel grows past
# its width when a slice's origin is rounded.
set pitch [expr {$slice_width + floor($::env(NLM_CHANNEL) / 0.48 + 1e-6) * 0.48}]
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set x [expr {round($::env(NLM_EDGE) / 0.48) * 0.48 + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
}

# The SRAMs face north (MX), two banks to a row with the 100 um gap for the
# clock trunk between them: banks 0 and 1 under the spine, 2 and 3 below the
# band. Each bank keeps its wide macro next to the gap. The two macros of a
# bank stand NLM_SRAM_GAP apart, because the kit's layouts draw Metal1 within
# 0.06 um of their edges and Metal3 lines up to them, which abutted would
# break M1.b and join the macros' lines.
set upper_y [expr {$slice_y - $::env(NLM_SPINE) - $sram_height}]

# The upper row's pins sit at its north edge. With that edge just above a
# tile of the global router (15 Metal2 pitches) the row's pins overflowed
# the tile that the edge cuts, so the block moves down until the edge lies
# 0.8 um above a tile boundary, out of the south margin.
set tile [expr {15 * 0.48}]
set edge [expr {$upper_y + $sram_height}]
set upper_y [expr {round((floor(($edge - 0.8) / $tile) * $tile + 0.8 - $sram_height) / 0.005) * 0.005}]
puts [format "outline: SRAM block %.2f um lower, spine %.2f um" [expr {$edge - $upper_y - $sram_height}] [expr {$slice_y - $upper_y - $sram_height}]]
set lower_y [expr {$upper_y - $::env(NLM_BAND) - $sram_height}]
set block_x [expr {round(($width - $block_width) / 2 / 0.48) * 0.48}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master] || ![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  set y [expr {$bank < 2 ? $upper_y : $lower_y}]
  set east [expr {$bank % 2}]
  set wide [string match *512x64* $master]
  if {$east} {
    set x [expr {$block_x + $bank_width + $::env(NLM_GAP) + ($wide ? 0 : $wide_width + $::env(NLM_SRAM_GAP))}]
  } else {
    set x [expr {$block_x + ($wide ? $narrow_width + $::env(NLM_SRAM_GAP) : 0)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
}

# keep-outs: a halo round each SRAM, plain channels beside and between the
# slices, and a soft blockage in the gap so that it stays open for the trunk
# and the lower banks' read bits. The ring's port cells get a pocket at the
# north end of the channel between slices 1 and 2, where its pins are.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}
set slice_top [expr {$slice_y + $slice_height}]
set pocket_bottom [expr {$slice_top - 30}]
set edges {0}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
lappend edges $width
set ring_channel [lrange $edges 4 5]
foreach {left right} $edges {
  if {[list $left $right] eq $ring_channel} {
    create_blockage -region [list $left $slice_y $right $pocket_bottom]
  } else {
    create_blockage -region [list $left $slice_y $right $height]
  }
}
create_blockage -region [list [lindex $ring_channel 1] $slice_top $width $height]
create_blockage -region [list 0 $slice_top [lindex $ring_channel 0] $height]
set gap_x [expr {$block_x + $bank_width}]

# no signal wire between the two macros of a bank
set tech [ord::get_db_tech]
foreach bank_x [list $block_x [expr {$gap_x + $::env(NLM_GAP)}]] {
  set west [expr {$bank_x + ($bank_x == $block_x ? $narrow_width : $wide_width)}]
  foreach row_y [list $lower_y $upper_y] {
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($west * $dbu)}] [expr {round($row_y * $dbu)}] \
        [expr {round(($west + $::env(NLM_SRAM_GAP)) * $dbu)}] [expr {round(($row_y + $sram_height) * $dbu)}]
    }
  }
}
create_blockage -soft -region [list $gap_x $lower_y [expr {$gap_x + $::env(NLM_GAP)}] [expr {$upper_y + $sram_height}]]

# scan flops go in before the power grid, where scan_replace fails on IHP
scan_replace_flops

# Pixels enter on the west edge and leave on the east edge beside the SRAM
# block, the ring enters at the channel between slices 1 and 2 where its
# clock runs down, and clk_pix sits at the middle of the south edge under
# the gap. Scan chains 0 to 3 and 8 start in the west, 4 to 7 in the east.
set block_low $lower_y
set block_high [expr {$upper_y + $sram_height}]
set inputs {}
foreach pattern {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata} {
  lappend inputs {*}[port_bits $pattern]
}
place_edge_pins west Metal3 $inputs $block_low $block_high
set outputs {}
foreach pattern {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata} {
  lappend outputs {*}[port_bits $pattern]
}
place_edge_pins east Metal3 $outputs $block_low $block_high

set channel_west [expr {double([[[$block findInst [lindex $slices 1]] getBBox] xMax]) / $dbu + 4}]
set channel_east [expr {double([[[$block findInst [lindex $slices 2]] getBBox] xMin]) / $dbu - 4}]
place_edge_pins north Metal2 {ring_din ring_shift ring_commit rst_ring_n clk_ring ring_busy ring_dout} $channel_west $channel_east

set middle [expr {$width / 2}]
place_edge_pins south Metal2 {clk_pix} $middle $middle
place_edge_pins south Metal2 {rst_pix_n scan_en test_mode} [expr {$middle - 30}] [expr {$middle - 10}]
set west_scan {}
foreach bit {0 1 2 3 8 9} {
  lappend west_scan scan_in\[$bit\]
}
foreach bit {0 1 2 3} {
  lappend west_scan scan_out\[$bit\]
}
set east_scan {}
foreach bit {4 5 6 7} {
  lappend east_scan scan_in\[$bit\]
}
foreach bit {4 5 6 7 8 9} {
  lappend east_scan scan_out\[$bit\]
}
place_edge_pins south Metal2 $west_scan 40 [expr {$block_x - 40}]
place_edge_pins south Metal2 $east_scan [expr {$block_x + $block_width + 40}] [expr {$width - 40}]
