# bands of rows between the SRAM rows, which no wire crosses
# The block, its core and its units come from flow/place.tcl.
set halo [expr {round($macro_halo * $dbu)}]

# rows of SRAMs, each with its halo; macros whose spans overlap in y form one row
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  set merged {}
  foreach row $macro_rows {
    lassign $row y0 y1 x0 x1
    lassign $span a0 a1 b0 b1
    if {$a0 < $y1 && $y0 < $a1} {
      set span [list [expr {min($a0, $y0)}] [expr {max($a1, $y1)}] [expr {min($b0, $x0)}] [expr {max($b1, $x1)}]]
    } else {
      lappend merged $row
    }
  }
  lappend merged $span
  set macro_rows $merged
}
set macro_rows [lsort -integer -index 0 $macro_rows]

# bands: the strips of rows between SRAM rows, as wide as both rows that bound them
set full [list [$core xMin] [$core xMax]]
set below [list [$core yMin] [$core yMin] {*}$full]
set bands {}
foreach above [concat $macro_rows [list [list [$core yMax] [$core yMax] {*}$full]]] {
  set y0 [lindex $below 1]
  set y1 [lindex $above 0]
  set x0 [expr {max([lindex $below 2], [lindex $above 2], [$core xMin])}]
  set x1 [expr {min([lindex $below 3], [lindex $above 3], [$core xMax])}]
  if {$y1 - $y0 >= $row_step && $x1 > $x0} {
    lappend bands [list $y0 $y1 $x0 $x1]
  }
  set below $above
}

# strips between the SRAM rows that span the whole core, which only the channel between the columns joins
set walls {}
foreach row $macro_rows {
  lassign $row y0 y1 x0 x1
  if {$x0 <= [$core xMin] && $x1 >= [$core xMax]} {
    lappend walls [list $y0 $y1]
  }
}

# An SRAM row that leaves part of the core's width open, such as the window store's, has a band beside it from
# the strip's lower wall to its upper one, so that logic there has spare groups of its own. These bands come
# after the others.
foreach row $macro_rows {
  lassign $row y0 y1 x0 x1
  if {$x0 <= [$core xMin] && $x1 >= [$core xMax]} {
    continue
  }
  set floor [$core yMin]
  set ceiling [$core yMax]
  foreach wall $walls {
    lassign $wall wall_y0 wall_y1
    if {$wall_y1 <= $y0} {
      set floor [expr {max($floor, $wall_y1)}]
    } elseif {$wall_y0 >= $y1} {
      set ceiling [expr {min($ceiling, $wall_y0)}]
    }
  }
  foreach side [list [list [$core xMin] $x0] [list $x1 [$core xMax]]] {
    lassign $side side_x0 side_x1
    if {$side_x1 - $side_x0 >= $row_step && $ceiling - $floor >= $row_step} {
      lappend bands [list $floor $ceiling $side_x0 $side_x1]
    }
  }
}
