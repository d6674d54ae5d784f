# The cells inside a window of the top, the spares that a change's table
# uses and the wires of the nets that it names, in the format of
# write_layout_boxes, for scripts/layout_image.py.

proc write_change_boxes {file table window} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [lmap value $window {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set used {}
  set nets {}
  foreach row [metal_eco_table $table] {
    lassign $row instance pin from to
    if {[string match spare_* $instance]} {
      lappend used $instance
    }
    foreach name [list $from $to] {
      if {$name ne "-" && ![string match spare_*_low_* $name]} {
        lappend nets $name
      }
    }
  }
  set out [open $file w]
  puts $out [format "die window %.2f %.2f %.2f %.2f" {*}$window]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    set kind [expr {[$inst getName] in $used ? "used" : "other"}]
    puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind [[$inst getMaster] getName] {*}[box_um $box $dbu]]
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach box [metal_eco_boxes [$net getWire]] {
      lassign $box layer bx0 by0 bx1 by1
      puts $out [format "wire %s %.2f %.2f %.2f %.2f" $layer \
        [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
    }
  }
  close $out
  puts "write_change_boxes: $file"
}
