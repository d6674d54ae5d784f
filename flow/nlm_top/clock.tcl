source [file join [file dirname [info script]] .. lib clock.tcl]

# IHP's Liberty gives every cell a fanout limit of 8, which binds the clock
# tree too. The builder keeps its leaf clusters to it, but on the long,
# narrow regions of the spine the level above the clusters drove 16 cluster
# buffers. Each such driver gets copies of itself beside it, fed from the
# same net, and the loads are dealt out in runs along their longer spread.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set parts [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $parts - 1) / $parts}]
    lassign [$inst getLocation] x y
    for {set part 1} {$part < $parts} {incr part} {
      set name "[$inst getName]_split$part"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      foreach load [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts "clock: [$inst getName] drove $count loads, now $parts buffers"
    incr split
  }
  puts "clock: $split tree buffers split to a fanout of $limit at most"
}

split_clock_fanout 8
global_connect
detailed_placement

clock_tree::balance

# Timing repair on the built tree with the constraints read again. Its
# buffers move the slices' pads when they are legalised, so the pads are
# trimmed and the repair runs once more.
global_connect
repair_after_tree $::env(NLM_SDC)
clock_tree::retrim
repair_after_tree $::env(NLM_SDC)
global_connect
puts "clock: [hold_buffer_share]"
