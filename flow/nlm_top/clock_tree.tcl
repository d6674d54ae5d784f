source [file join [file dirname [info script]] clock_report.tcl]

namespace eval clock_tree {

  proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
  }

  proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc plain_name {inst} {
    string map {\\ {} [ _ ] {} . _} [$inst getName]
  }

  proc arrival {iterm} {
    get_property [get_pins [clock_pin_name $iterm]] arrival_max_rise
  }

  proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
      set total [expr {$total + [arrival $iterm]}]
    }
    expr {$total / [llength $iterms]}
  }

  proc update_arrivals {} {
    estimate_parasitics -placement
  }

  proc legalize {} {
    detailed_placement
    update_arrivals
  }

  proc move_pins {iterms net} {
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }

  # a buffer of the tree at a point, fed from a net; returns its output net
  proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
    $inst setPlacementStatus PLACED
    # A net must not share its buffer's name: the written netlist and SPEF
    # keep cells and nets in one namespace.
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
  }

  # Cells that belong at a root are set out on a grid beside it, so that
  # legalising moves them little.
  proc slot {x y} {
    variable slots
    set index [expr {[info exists slots($x,$y)] ? $slots($x,$y) : 0}]
    set slots($x,$y) [expr {$index + 1}]
    list [expr {$x + 12.0 * ($index % 7 - 3)}] [expr {$y + 4.0 + 7.56 * ($index / 7)}]
  }

  proc root_buffer {name master input root} {
    clock_buffer $name $master $input {*}[slot {*}$root]
  }

  # Buffers at every step along a path, the first one offset from its start.
  # Returns the start and each buffer as {net x y}.
  proc clock_chain {prefix master input points step offset} {
    set chain [list [list $input {*}[lindex $points 0]]]
    set net $input
    set along $offset
    set travelled 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
      lassign $previous x0 y0
      lassign $point x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$along <= $travelled + $length} {
        set fraction [expr {($along - $travelled) / $length}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set net [clock_buffer ${prefix}_[expr {[llength $chain] - 1}] $master $net $x $y]
        lappend chain [list $net $x $y]
        set along [expr {$along + $step}]
      }
      set travelled [expr {$travelled + $length}]
      set previous $point
    }
    return $chain
  }

  # Each region {name x y sinks} gets a driver of its own at its point, fed
  # from the last buffer of the chain that lies between the chain's origin and
  # the point. Returns {driver sinks} for each.
  proc hang_regions {prefix chain regions origin master} {
    set pairs {}
    foreach region $regions {
      lassign $region name x y sinks
      set feed [lindex $chain 0]
      foreach element $chain {
        lassign $element net ex ey
        if {abs($ex - $origin) <= abs($x - $origin) + 1.0 && ($ex - $origin) * ($x - $origin) >= 0} {
          set feed $element
        }
      }
      set driven [clock_buffer ${prefix}_$name $master [lindex $feed 0] $x $y]
      move_pins $sinks $driven
      lappend pairs [list [[$driven getFirstOutput] getInst] $sinks]
    }
    return $pairs
  }

  # Buffers go in front of input pins of the tree while the sinks below them
  # are early on average. Each item is {pin sinks target}. In each round every
  # early item takes the size of buffer that brings it nearest its target,
  # tried on all items at once because each timing update takes a second.
  variable pad_count 0

  proc pad_inputs {items} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set open $items
    set padded [dict create]
    for {set round 0} {$round < 16 && [llength $open] > 0} {incr round} {
      update_arrivals
      set early {}
      foreach item $open {
        lassign $item iterm sinks target
        set late [mean_arrival $sinks]
        puts [format "clock: pad round %d, %s at %.3f ns, target %.3f ns" $round [clock_pin_name $iterm] $late $target]
        if {$target - $late > 0.01} {
          lappend early [list {*}$item $late]
        }
      }
      set results [dict create]
      foreach master $sizes {
        set trial {}
        foreach item $early {
          lassign $item iterm
          set input [$iterm getNet]
          set inst [$iterm getInst]
          lassign [$inst getLocation] x y
          set net [clock_buffer "[plain_name $inst]_[[$iterm getMTerm] getName]_try" $master $input [um $x] [um $y]]
          move_pins [list $iterm] $net
          lappend trial [list $iterm $input $net]
        }
        update_arrivals
        foreach item $early {
          lassign $item iterm sinks
          dict lappend results $iterm [mean_arrival $sinks]
        }
        foreach entry $trial {
          lassign $entry iterm input net
          move_pins [list $iterm] $input
          odb::dbInst_destroy [[$net getFirstOutput] getInst]
          odb::dbNet_destroy $net
        }
      }
      set open {}
      foreach item $early {
        lassign $item iterm sinks target late
        set best ""
        set best_error [expr {$target - $late}]
        foreach master $sizes value [dict get $results $iterm] {
          if {abs($target - $value) < $best_error} {
            set best $master
            set best_error [expr {abs($target - $value)}]
            set best_value $value
          }
        }
        if {$best eq ""} {
          continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set name "[plain_name $inst]_[[$iterm getMTerm] getName]_pad[incr [namespace current]::pad_count]"
        move_pins [list $iterm] [clock_buffer $name $best [$iterm getNet] [um $x] [um $y]]
        dict set padded $iterm [list $iterm $sinks $target]
        if {$best_value < $target - 0.01} {
          lappend open [list $iterm $sinks $target]
        }
      }
    }
    legalize
    if {[dict size $padded] > 0} {
      trim_pads [dict values $padded]
    }
  }

  # The buffers in front of each padded pin, the last two at most, take in
  # turn the size that brings its sinks nearest the target once they are
  # legally placed, because a whole stage moves them by about 0.1 ns. With
  # first at -1 the pin's own cell is sized before them.
  proc trim_pads {items {first 0}} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    for {set depth $first} {$depth < 2} {incr depth} {
      set pads [dict create]
      foreach item $items {
        set iterm [lindex $item 0]
        if {$depth < 0} {
          dict set pads $iterm [$iterm getInst]
          continue
        }
        for {set level 0} {$level <= $depth && $iterm ne ""} {incr level} {
          set pad [[[$iterm getNet] getFirstOutput] getInst]
          set iterm [expr {[string match *_pad* [$pad getName]] ? [$pad findITerm A] : ""}]
        }
        if {$iterm ne ""} {
          dict set pads [lindex $item 0] $pad
        }
      }
      set results [dict create]
      foreach master $sizes {
        dict for {key pad} $pads {
          $pad swapMaster [[ord::get_db] findMaster $master]
        }
        update_arrivals
        foreach item $items {
          lassign $item iterm sinks target
          if {[dict exists $pads $iterm]} {
            dict lappend results $iterm [expr {abs($target - [mean_arrival $sinks])}]
          }
        }
      }
      dict for {iterm errors} $results {
        set best [lindex $sizes [lsearch -real $errors [lindex [lsort -real $errors] 0]]]
        [dict get $pads $iterm] swapMaster [[ord::get_db] findMaster $best]
      }
      legalize
    }
  }

  # pairs of {driver sinks}, each padded to the latest or to a floor;
  # returns that arrival
  proc pad_all {pairs {floor 0.0}} {
    update_arrivals
    set target $floor
    foreach pair $pairs {
      set target [expr {max($target, [mean_arrival [lindex $pair 1]])}]
    }
    set items {}
    foreach pair $pairs {
      lassign $pair driver sinks
      lappend items [list [$driver findITerm A] $sinks $target]
    }
    pad_inputs $items
    return $target
  }


  # Regions are tiles of the spine and of the band, counted from the gap, and
  # the logic west and east of the SRAM block.
  proc region_key {x y} {
    variable gap_x
    variable sram_top
    variable block_west
    variable block_east
    variable tile
    if {$y >= [um $sram_top]} {
      return spine[expr {int(floor(($x - $gap_x) / $tile))}]
    }
    if {$x < $block_west} {
      return west[expr {int(floor($y / $tile))}]
    }
    if {$x > $block_east} {
      return east[expr {int(floor($y / $tile))}]
    }
    return band[expr {int(floor(($x - $gap_x) / $tile))}]
  }

  # A group that spans most of the die is split into regions, each with a
  # driver of its own. Spine regions and the logic beside the SRAM block are
  # reached along the spine, band regions down the gap and along the band.
  # Returns {driver sinks} for each region.
  proc split_group {prefix net} {
    variable gap_x
    variable spine_y
    variable band_y
    variable step
    variable west_end
    variable east_end
    set regions [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend regions [region_key {*}[centre [[$iterm getInst] getBBox]]] $iterm
      }
    }
    set spine {}
    set band {}
    dict for {key sinks} $regions {
      set x 0.0
      set y 0.0
      foreach iterm $sinks {
        lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
        set x [expr {$x + $sink_x / [llength $sinks]}]
        set y [expr {$y + $sink_y / [llength $sinks]}]
      }
      lappend [expr {[string match band* $key] ? "band" : "spine"}] [list $key $x $y $sinks]
    }
    # a clock gate is too weak for the chains' wire, so a strong buffer
    # beside the group's root drives them
    set pairs {}
    set net [root_buffer ${prefix}_root sg13g2_buf_16 $net [list $gap_x $spine_y]]
    set down [list [list $net $gap_x $spine_y]]
    if {[llength $band] > 0} {
      set down [clock_chain ${prefix}_gap sg13g2_buf_8 $net [list [list $gap_x $spine_y] [list $gap_x $band_y]] $step $step]
    }
    foreach side {west east} end [list $west_end $east_end] {
      foreach row {spine band} lane [list $spine_y $band_y] start [list $net [lindex $down end 0]] {
        set chosen {}
        foreach region [set $row] {
          if {([lindex $region 1] < $gap_x) == ($side eq "west")} {
            lappend chosen $region
          }
        }
        if {[llength $chosen] > 0} {
          set chain [clock_chain ${prefix}_${row}_$side sg13g2_buf_8 $start [list [list $gap_x $lane] [list $end $lane]] $step $step]
          lappend pairs {*}[hang_regions $prefix $chain $chosen $gap_x sg13g2_buf_8]
        }
      }
    }
    return $pairs
  }

  # The registers of a clock come in groups: the free flops under a root
  # buffer, and each clock gate with its registers. Root buffers and gates are
  # set out beside the clock's root and hang on the head of its delay line,
  # so that the root's load stays the same while they move between taps.
  # Returns the groups' root pins and nets.
  proc make_groups {clock head root_point flops gates} {
    set flop_net [root_buffer ${clock}_flops sg13g2_buf_8 $head $root_point]
    move_pins $flops $flop_net
    set roots [list [[[$flop_net getFirstOutput] getInst] findITerm A]]
    set nets [list $flop_net]
    foreach iterm $gates {
      set gate [$iterm getInst]
      lassign [slot {*}$root_point] x y
      $gate setLocation [expr {round($x * [[ord::get_db_block] getDefUnits])}] [expr {round($y * [[ord::get_db_block] getDefUnits])}]
      $iterm connect $head
      lappend roots $iterm
      lappend nets [[$gate findITerm GCLK] getNet]
    }
    list $roots $nets
  }

  # Each group root takes the tap of a delay line at the clock's root that
  # brings its sinks nearest their target, and is then padded to it. Items
  # are {root sinks target}.
  proc tap_arrival {net} {
    arrival [[[$net getFirstOutput] getInst] findITerm X]
  }

  proc tap_groups {prefix head root_point items} {
    update_arrivals
    set latest 0.0
    set wanted {}
    foreach item $items {
      lassign $item iterm sinks target
      set tap [expr {$target - [mean_arrival $sinks] + [arrival $iterm]}]
      lappend wanted $tap
      set latest [expr {max($latest, $tap)}]
    }
    set taps [list $head]
    while {[tap_arrival [lindex $taps end]] < $latest} {
      lappend taps [root_buffer ${prefix}_delay[llength $taps] sg13g2_buf_4 [lindex $taps end] $root_point]
      update_arrivals
    }

    # the latest tap that is not late, then padded; taps are weighed once
    # more after the roots' loads are on them
    for {set round 0} {$round < 2} {incr round} {
      update_arrivals
      set arrivals {}
      foreach net $taps {
        lappend arrivals [tap_arrival $net]
      }
      foreach item $items tap $wanted {
        set chosen [lindex $taps 0]
        foreach net $taps value $arrivals {
          if {$value <= $tap + 0.02} {
            set chosen $net
          }
        }
        move_pins [list [lindex $item 0]] $chosen
      }
    }
    while {[llength $taps] > 1 && [llength [[lindex $taps end] getITerms]] == 1} {
      set net [lindex $taps end]
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
      set taps [lrange $taps 0 end-1]
    }
    legalize
    pad_inputs $items

    foreach item $items {
      lassign $item iterm sinks target
      puts [format "clock: %-60s %4d sinks, mean %.3f ns, target %.3f ns" [clock_pin_name $iterm] [llength $sinks] [mean_arrival $sinks] $target]
    }
  }

  # every sink leaves its port's net, sorted by kind
  proc detach {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set kinds [dict create slice {} sram {} gate {} flop {}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "nlm_slice"} {
        dict lappend kinds slice $iterm
      } elseif {[$master isBlock]} {
        dict lappend kinds sram $iterm
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        dict lappend kinds gate $iterm
      } else {
        dict lappend kinds flop $iterm
      }
      $iterm disconnect
    }
    puts "clock: $port reaches [llength [dict get $kinds slice]] slices, [llength [dict get $kinds sram]] SRAMs,\
      [llength [dict get $kinds gate]] clock gates and [llength [dict get $kinds flop]] flops"
    return $kinds
  }

  # slices: east and west along the spine on a lane of the clock's own, a
  # driver beside each clock pin
  proc slice_branches {clock root origin lane pins} {
    variable west_end
    variable east_end
    variable step
    set pairs {}
    foreach side {west east} end [list $west_end $east_end] {
      set regions {}
      foreach iterm $pins {
        lassign [centre [$iterm getBBox]] x y
        if {($x < $origin) == ($side eq "west")} {
          lappend regions [list [plain_name [$iterm getInst]] $x $lane [list $iterm]]
        }
      }
      set chain [clock_chain ${clock}_spine_$side sg13g2_buf_16 $root [list [list $origin $lane] [list $end $lane]] $step $step]
      lappend pairs {*}[hang_regions ${clock}_slice $chain $regions $origin sg13g2_buf_8]
    }
    return $pairs
  }


  proc slice_floor {head roots} {
    update_arrivals
    set floor 0.0
    foreach {iterm offset} $roots {
      set sinks [clock_sinks [$iterm getInst]]
      set earliest [expr {[mean_arrival $sinks] - [arrival $iterm] + [tap_arrival $head] + 0.02}]
      if {$earliest - $offset > $floor} {
        set floor [expr {$earliest - $offset}]
        set binding [clock_pin_name $iterm]
      }
    }
    puts [format "clock: slice pins no earlier than %.3f ns, for %s" $floor $binding]
    return $floor
  }

  proc landmarks {} {
    variable gap_x
    variable spine_y
    variable band_y
    variable step
    variable tile
    variable west_end
    variable east_end
    variable sram_top
    variable block_west
    variable block_east
    variable pixel_lane
    variable ring_lane
    variable sram_lane
    variable channel_x
    variable slices
    variable srams
    set block [ord::get_db_block]
    # floorplan landmarks: the gap between the bank columns, the spine between
    # the SRAMs and the slices, and the band between the SRAM rows
    set die [$block getDieArea]
    set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    set west_end [um [$die xMin]]
    set east_end [um [$die xMax]]
    set slices {}
    set srams {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "nlm_slice"} {
        lappend slices $inst
      } elseif {[string match RM_IHPSG13_* $master]} {
        lappend srams $inst
      }
    }
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
    set gap_west [$die xMin]
    set gap_east [$die xMax]
    set block_west [$die xMax]
    set block_east [$die xMin]
    set sram_top [$die yMin]
    set lower_top [$die yMax]
    foreach inst $srams {
      set box [$inst getBBox]
      if {[um [$box xMax]] < $middle} {
        set gap_west [expr {max($gap_west, [$box xMax])}]
      } else {
        set gap_east [expr {min($gap_east, [$box xMin])}]
      }
      set block_west [expr {min($block_west, [$box xMin])}]
      set block_east [expr {max($block_east, [$box xMax])}]
      set sram_top [expr {max($sram_top, [$box yMax])}]
      set lower_top [expr {min($lower_top, [$box yMax])}]
    }
    set upper_bottom $sram_top
    foreach inst $srams {
      if {[[$inst getBBox] yMax] == $sram_top} {
        set upper_bottom [expr {min($upper_bottom, [[$inst getBBox] yMin])}]
      }
    }
    set slice_bottom [[[lindex $slices 0] getBBox] yMin]
    set gap_x [um [expr {($gap_west + $gap_east) / 2}]]
    set spine_y [um [expr {($sram_top + $slice_bottom) / 2}]]
    set band_y [um [expr {($lower_top + $upper_bottom) / 2}]]
    set block_west [um $block_west]
    set block_east [um $block_east]
    set pixel_lane [expr {[um $slice_bottom] - 12.0}]
    set ring_lane [expr {[um $slice_bottom] - 28.0}]
    set sram_lane [expr {[um $sram_top] + 14.0}]
    set channel_x [um [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2}]]
    set step 250.0
    set tile 500.0
    puts [format "clock: gap at x %.1f, channel at x %.1f, spine at y %.1f, band at y %.1f um" $gap_x $channel_x $spine_y $band_y]

  }

  proc build {} {
    variable gap_x
    variable spine_y
    variable band_y
    variable step
    variable tile
    variable west_end
    variable east_end
    variable pixel_lane
    variable ring_lane
    variable sram_lane
    variable channel_x
    variable pixel_slices
    variable ring_slices
    variable sram_pairs
    variable region_pairs
    variable pixel_roots
    variable ring_roots
    variable pixel_head
    variable ring_head
    variable pixel_point
    variable ring_point
    variable sram_net
    set block [ord::get_db_block]

    # clk_pix: from the south-edge port up the gap to the spine centre
    set pixel [detach clk_pix]
    set port [$block findBTerm clk_pix]
    lassign [centre [$port getBBox]] port_x port_y
    set trunk_start [expr {[um [[$block getCoreArea] yMin]] + 5.0}]
    set trunk [clock_chain clk_pix_trunk sg13g2_buf_16 [$port getNet] \
      [list [list $port_x $trunk_start] [list $gap_x $trunk_start] [list $gap_x [expr {$spine_y - 10.0}]]] $step 0.0]
    set pixel_point [list $gap_x $spine_y]
    set pixel_root [clock_buffer clk_pix_root sg13g2_buf_16 [lindex $trunk end 0] {*}$pixel_point]
    set pixel_slices [slice_branches clk_pix $pixel_root $gap_x $pixel_lane [dict get $pixel slice]]
    set pixel_head [root_buffer clk_pix_delay0 sg13g2_buf_4 $pixel_root $pixel_point]
    lassign [make_groups clk_pix $pixel_head $pixel_point [dict get $pixel flop] [dict get $pixel gate]] pixel_roots pixel_nets

    # SRAMs: one root beside the spine centre, the upper row along the spine and
    # the lower row down the gap and along the band
    set sram_net [root_buffer clk_pix_sram sg13g2_buf_16 $pixel_head $pixel_point]
    set upper {}
    set lower {}
    foreach iterm [dict get $pixel sram] {
      lassign [centre [$iterm getBBox]] x y
      if {$y > $band_y} {
        lappend upper [list [plain_name [$iterm getInst]] $x $sram_lane [list $iterm]]
      } else {
        lappend lower [list [plain_name [$iterm getInst]] $x $band_y [list $iterm]]
      }
    }
    set sram_pairs {}
    set down [clock_chain clk_pix_sram_gap sg13g2_buf_16 $sram_net [list [list $gap_x $spine_y] [list $gap_x $band_y]] $step $step]
    foreach side {west east} end [list $west_end $east_end] {
      foreach row {upper lower} lane [list $sram_lane $band_y] start [list $sram_net [lindex $down end 0]] {
        set regions {}
        foreach region [set $row] {
          if {([lindex $region 1] < $gap_x) == ($side eq "west")} {
            lappend regions $region
          }
        }
        set chain [clock_chain clk_pix_sram_${row}_$side sg13g2_buf_16 $start [list [list $gap_x $lane] [list $end $lane]] $step $step]
        lappend sram_pairs {*}[hang_regions clk_pix_sram $chain $regions $gap_x sg13g2_buf_4]
      }
    }

    # clk_ring: from the north-edge port down the channel between slices 1 and
    # 2 to the spine. The channel holds no cells, so the trunk crosses it as one
    # wire from a buffer in the pocket at its north end.
    set ring [detach clk_ring]
    set ring_port [$block findBTerm clk_ring]
    set pocket [clock_buffer clk_ring_pocket sg13g2_buf_16 [$ring_port getNet] $channel_x [expr {[um [[$block getCoreArea] yMax]] - 10.0}]]
    set ring_point [list $channel_x $ring_lane]
    set ring_root [clock_buffer clk_ring_root sg13g2_buf_16 $pocket {*}$ring_point]
    set ring_slices [slice_branches clk_ring $ring_root $channel_x $ring_lane [dict get $ring slice]]
    set ring_head [root_buffer clk_ring_delay0 sg13g2_buf_4 $ring_root $ring_point]
    lassign [make_groups clk_ring $ring_head $ring_point [dict get $ring flop] [dict get $ring gate]] ring_roots ring_nets

    # The flow's CTS builds the tree of each region, or of each group that is
    # not split, and legalises the placement.
    set tree_nets {}
    set region_pairs {}
    foreach net [list {*}$pixel_nets {*}$ring_nets] {
      set xs {}
      foreach iterm [$net getITerms] {
        lappend xs [lindex [centre [[$iterm getInst] getBBox]] 0]
      }
      set xs [lsort -real $xs]
      if {[lindex $xs end] - [lindex $xs 0] > 2 * $tile} {
        set pairs [split_group [string map {. _} [$net getName]] $net]
        lappend region_pairs $pairs
        foreach pair $pairs {
          lappend tree_nets [[[lindex $pair 0] findITerm X] getNet]
        }
      } else {
        lappend tree_nets $net
      }
    }
    set names {}
    foreach net $tree_nets {
      lappend names [$net getName]
    }
    puts "clock: CTS on [llength $names] nets"
    set ::env(CTS_ARGS) [list -clk_nets [join $names " "] {*}$::env(CTS_ARGS)]
  }

  # The tree builder moves a clock gate to the middle of its registers, so a
  # gate can stand hundreds of microns from the clock's root. Left on a tap
  # of the delay line, it made that tap's small buffer drive the long wire
  # (0.4 pF and a 0.65 ns edge in the first routed top), where placement
  # estimates and extraction differ most. Each root pin away from the root
  # is fed instead from a buffer beside the root, through a chain of its
  # own; the feed's input becomes the root that is tapped and padded.
  proc feed_far_roots {prefix roots point} {
    variable step
    lassign $point root_x root_y
    set fed {}
    foreach iterm $roots {
      lassign [centre [[$iterm getInst] getBBox]] x y
      if {abs($x - $root_x) + abs($y - $root_y) <= 40.0} {
        lappend fed $iterm
        continue
      }
      set name ${prefix}_feed_[plain_name [$iterm getInst]]
      set start [root_buffer $name sg13g2_buf_16 [$iterm getNet] $point]
      set chain [clock_chain $name sg13g2_buf_8 $start [list $point [list $x $root_y] [list $x $y]] $step $step]
      move_pins [list $iterm] [lindex $chain end 0]
      lappend fed [[[$start getFirstOutput] getInst] findITerm A]
      puts [format "clock: %s fed from the root over %.0f um" [clock_pin_name $iterm] [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    }
    return $fed
  }

  proc balance {} {
    variable pixel_slices
    variable ring_slices
    variable sram_pairs
    variable region_pairs
    variable pixel_roots
    variable ring_roots
    variable pixel_head
    variable ring_head
    variable pixel_point
    variable ring_point
    variable sram_net
    variable pixel_slice_arrival
    variable ring_slice_arrival

    set pixel_roots [feed_far_roots clk_pix $pixel_roots $pixel_point]
    set ring_roots [feed_far_roots clk_ring $ring_roots $ring_point]
    legalize

    # the regions of each group
    foreach pairs $region_pairs {
      pad_all $pairs
    }

    # The slices' registers set the window of each clock. The SRAM clock pins
    # go to its early end and the top's registers to its middle, which leads
    # the SRAMs by half the window and keeps the top's own spread inside it
    # (the slice's window is 0.11 ns at slow since its tree was mended). Where a group
    # cannot be as early as that even from the head of the delay line, all the
    # slices come later instead.
    lassign [slice_view_latency slow clk_pix] inner_min inner_max
    set sram_root [[[$sram_net getFirstOutput] getInst] findITerm A]
    set roots [list $sram_root $inner_min]
    foreach iterm $pixel_roots {
      lappend roots $iterm [expr {($inner_min + $inner_max) / 2}]
    }
    pad_all $sram_pairs
    set pixel_slice_arrival [pad_all $pixel_slices [slice_floor $pixel_head $roots]]
    set window_start [expr {$pixel_slice_arrival + $inner_min}]
    set window_end [expr {$pixel_slice_arrival + $inner_max}]
    puts [format "clock: clk_pix slice pins at %.3f ns, their registers from %.3f to %.3f ns" $pixel_slice_arrival $window_start $window_end]
    set items {}
    foreach iterm $pixel_roots {
      lappend items [list $iterm [clock_sinks [$iterm getInst]] [expr {($window_start + $window_end) / 2}]]
    }
    lappend items [list $sram_root [clock_sinks [$sram_root getInst]] $window_start]
    tap_groups clk_pix $pixel_head $pixel_point $items

    lassign [slice_view_latency slow clk_ring] inner_min inner_max
    set roots {}
    foreach iterm $ring_roots {
      lappend roots $iterm [expr {($inner_min + $inner_max) / 2}]
    }
    set ring_slice_arrival [pad_all $ring_slices [slice_floor $ring_head $roots]]
    puts [format "clock: clk_ring slice pins at %.3f ns, their registers from %.3f to %.3f ns" $ring_slice_arrival \
      [expr {$ring_slice_arrival + $inner_min}] [expr {$ring_slice_arrival + $inner_max}]]
    set items {}
    foreach iterm $ring_roots {
      lappend items [list $iterm [clock_sinks [$iterm getInst]] [expr {$ring_slice_arrival + ($inner_min + $inner_max) / 2}]]
    }
    tap_groups clk_ring $ring_head $ring_point $items

  }

  # Legalising the repair's buffers moves the pads in front of the slices,
  # so each slice's driver and its last two pads are sized once more, to
  # bring its clock pin to the mean of the four.
  proc retrim {} {
    variable pixel_slices
    variable ring_slices
    unset_timing_derate
    update_arrivals
    set items {}
    foreach pairs [list $pixel_slices $ring_slices] {
      set target 0.0
      foreach pair $pairs {
        set target [expr {$target + [mean_arrival [lindex $pair 1]] / [llength $pairs]}]
      }
      foreach pair $pairs {
        lassign $pair driver sinks
        lappend items [list [$driver findITerm A] $sinks $target]
      }
    }
    trim_pads $items -1
    foreach pairs [list $pixel_slices $ring_slices] {
      foreach pair $pairs {
        lassign $pair driver sinks
        puts [format "clock: %s at %.3f ns" [clock_pin_name [lindex $sinks 0]] [mean_arrival $sinks]]
      }
    }
  }
}

# The tree is balanced on nominal delays at the slow corner. The derates
# come back with the constraints before timing repair. The ECO of the
# routed top sources this file for its procedures only.
if {![info exists ::clock_tree_procs_only]} {
  set ::clock_tree_built 1
  source $::env(NLM_SDC)
  unset_timing_derate

  clock_tree::landmarks
  clock_tree::build
}
