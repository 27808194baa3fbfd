# cells that global placement left across an SRAM row from most of their pins
# The placer's density model sees an SRAM row as full, not as a wall, so a crowded band pushes some cells
# over the row into the next band, and their wires then go round through the channel between the columns.
# Each such cell goes back to the strip that holds most of the pins it connects to, at their mean place there.

# strips between walls, each the rows from one wall to the next
set strips {}
set strip_y0 [$core yMin]
foreach wall [lsort -integer -index 0 $walls] {
  lappend strips [list $strip_y0 [lindex $wall 0]]
  set strip_y0 [lindex $wall 1]
}
lappend strips [list $strip_y0 [$core yMax]]

proc strip_of {y} {
  set index 0
  foreach wall [lsort -integer -index 0 $::walls] {
    if {$y < ([lindex $wall 0] + [lindex $wall 1]) / 2} {
      return $index
    }
    incr index
  }
  return $index
}

# A pin counts at its cell's centre, an SRAM's too. Each SRAM's centre lies on the side of its row that its
# pins face (a work store's exactly on the row's middle, which counts as the side above). Counting SRAM pins
# where they stand moved the same cells to other places and cost 0.18 ns of setup at slow.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set pass 0} {$pass < $band_repair_passes} {incr pass} {
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set own [strip_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    set places {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $band_repair_fanout_max} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend places [pin_place $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend places [list $x $y]
      }
    }
    if {[llength $places] == 0} {
      continue
    }
    set votes [lrepeat [llength $strips] 0]
    foreach place $places {
      set band [strip_of [lindex $place 1]]
      lset votes $band [expr {[lindex $votes $band] + 1}]
    }
    set best 0
    for {set band 1} {$band < [llength $strips]} {incr band} {
      if {[lindex $votes $band] > [lindex $votes $best]} {
        set best $band
      }
    }
    if {$best == $own || [lindex $votes $best] <= $band_repair_share * [llength $places]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach place $places {
      if {[strip_of [lindex $place 1]] == $best} {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    lassign [lindex $strips $best] y0 y1
    set y [expr {min(max($y / $count, $y0), $y1 - ([$box yMax] - [$box yMin]))}]
    lappend moves [list $inst [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}] $y]
  }
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
  }
  puts "band repair pass $pass: [llength $moves] cells moved"
}
