# spare cells, after global placement and before the chains are stitched, so that the spare flip-flops
# join the chains like any other
# The bands come from flow/bands.tcl.
set db [ord::get_db]
set site_step [expr {round($site_width * $dbu)}]

# the band that holds a point, or the nearest one for a cell that global placement left between bands
proc band_of {x y} {
  set index 0
  set nearest -1
  set least {}
  foreach band $::bands {
    lassign $band y0 y1 x0 x1
    set distance [expr {max($y0 - $y, 0, $y - $y1) + max($x0 - $x, 0, $x - $x1)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# flip-flops by band, at their centres
set twins [dict values $scan_twins]
set band_flops [lrepeat [llength $bands] {}]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [band_of $x $y]

  # one that global placement left over an SRAM row counts where legalization will take it, in its band
  lassign [lindex $bands $band] y0 y1 x0 x1
  set x [expr {min(max($x, $x0), $x1)}]
  set y [expr {min(max($y, $y0), $y1)}]
  lset band_flops $band [concat [lindex $band_flops $band] [list [list $x $y [$inst getName]]]]
  incr flop_count
}

# groups shared out in proportion to the flip-flops, largest remainder first
set shares {}
set given 0
set index 0
foreach flops $band_flops {
  set exact [expr {double($spare_groups) * [llength $flops] / $flop_count}]
  set count [expr {int($exact)}]
  lappend shares [list $index $count [expr {$exact - $count}]]
  incr given $count
  incr index
}
set group_counts [lrepeat [llength $bands] 0]
foreach share [lsort -real -decreasing -index 2 $shares] {
  lassign $share index count remainder
  if {$given < $spare_groups && [llength [lindex $band_flops $index]] > 0} {
    incr count
    incr given
  }
  lset group_counts $index $count
}

# the cells of a group, widest first into the least filled of its rows
set cells {}
set high_inputs 0
set low_inputs 0
foreach {name master count level} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no spare cell $master in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${name}_$index $master [$cell getWidth]]
  }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || ($name eq "flop" && [$mterm getName] in $spare_flop_free_pins)} {
      continue
    }
    if {$level eq "high" || ($name eq "flop" && [$mterm getName] in $spare_flop_high_pins)} {
      incr high_inputs $count
    } else {
      incr low_inputs $count
    }
  }
}
foreach {name master inputs} [list tiehi $spare_tie_high $high_inputs tielo $spare_tie_low $low_inputs] {
  set cell [$db findMaster $master]
  for {set index 0} {$index < ($inputs + $spare_tie_loads_max - 1) / $spare_tie_loads_max} {incr index} {
    lappend cells [list ${name}_$index $master [$cell getWidth]]
  }
}
set layout [lrepeat $spare_group_rows {}]
set row_widths [lrepeat $spare_group_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set row 0
  for {set index 1} {$index < $spare_group_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lset layout $row [concat [lindex $layout $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
}
set group_width 0
foreach width $row_widths {
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {$spare_group_rows * $row_step}]

# places that a group must keep out of: the memory test controller's region and placement blockages
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The left edge of a group centred near x on the sites of the band's middle rows, clear of the obstacles, or
# an empty string. With a reach (west, east) the group moves to whichever side of an obstacle keeps its centre
# within it; without one it moves east.
proc group_place {x west east obstacles x0 x1 bottom} {
  global group_width group_height site_step core
  set low [expr {$x0 + $site_step}]
  set high [expr {$x1 - $group_width - $site_step}]
  set left [expr {min(max($x - $group_width / 2, $low), $high)}]
  for {set try 0} {$try < 20} {incr try} {
    set blocking {}
    foreach obstacle $obstacles {
      lassign $obstacle k0 l0 k1 l1
      if {$left < $k1 + $site_step && $k0 < $left + $group_width + $site_step && $bottom < $l1 && $l0 < $bottom + $group_height} {
        set blocking $obstacle
        break
      }
    }
    if {$blocking eq ""} {
      return [expr {[$core xMin] + (($left - [$core xMin]) / $site_step) * $site_step}]
    }
    lassign $blocking k0 l0 k1 l1
    set west_left [expr {$k0 - $group_width - $site_step}]
    set east_left [expr {$k1 + $site_step}]
    set left $east_left
    if {$west ne ""} {
      set west_centre [expr {$west_left + $group_width / 2}]
      set east_centre [expr {$east_left + $group_width / 2}]
      if {$west_left >= $low && $west_centre >= $west && ($east_centre > $east || $east_left > $high)} {
        set left $west_left
      }
    }
    set left [expr {min(max($left, $low), $high)}]
  }
  return ""
}

# group places on the band's middle rows: first the fewest groups that bring every flip-flop within reach,
# each as far east as its westmost unserved flip-flop allows, then the band's further share of the groups at
# the medians of equal slices of its flip-flops, west to east, where they meet no other group
set reach [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set places {}
set band_index 0
foreach band $bands flops $band_flops count $group_counts {
  lassign $band y0 y1 x0 x1
  set bottom [expr {($y0 + $y1 - $group_height) / 2}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_step) * $row_step}]
  set centre_y [expr {$bottom + $group_height / 2}]

  set reaches {}
  foreach flop $flops {
    lassign $flop x y flop_name
    set spare_x [expr {$reach - abs($y - $centre_y)}]
    if {$spare_x < 0} {
      fail "band $band_index: $flop_name lies beyond reach of the band's middle rows"
    }
    lappend reaches [list [expr {$x - $spare_x}] [expr {$x + $spare_x}]]
  }
  # Covering groups are placed one at a time, each at the east end of the reach of the westmost flip-flop
  # that no placed group serves yet. One that meets a keep-out or another group moves to the side that keeps
  # it within that reach, so the next flip-flop is judged against where the group really stands.
  set boxes {}
  set centres {}
  foreach span [lsort -integer -index 1 $reaches] {
    lassign $span west east
    set served 0
    foreach centre $centres {
      if {$west <= $centre && $centre <= $east} {
        set served 1
        break
      }
    }
    if {$served} {
      continue
    }
    set left [group_place $east $west $east [concat $keepouts $boxes] $x0 $x1 $bottom]
    if {$left eq ""} {
      fail "band $band_index: no clear place for a spare group near [expr {$east / double($dbu)}] um"
    }
    lappend boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
    lappend centres [expr {$left + $group_width / 2}]
  }
  set covering [llength $boxes]
  set extra [expr {$count - $covering}]
  set flops [lsort -integer -index 0 $flops]

  # the band's further share at the medians of equal slices of its flip-flops, each moved east past whatever
  # it meets
  for {set slice 0} {$slice < $extra} {incr slice} {
    set members [lrange $flops [expr {$slice * [llength $flops] / $extra}] [expr {($slice + 1) * [llength $flops] / $extra - 1}]]
    set x [median [lmap flop $members {lindex $flop 0}]]
    set left [group_place $x {} {} [concat $keepouts $boxes] $x0 $x1 $bottom]
    if {$left eq ""} {
      fail "band $band_index: no clear place for a spare group near [expr {$x / double($dbu)}] um"
    }
    lappend boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
  }

  # every flip-flop within reach of a group's centre
  foreach flop $flops {
    lassign $flop x y flop_name
    set nearest {}
    foreach box $boxes {
      lassign $box left group_bottom
      lappend nearest [expr {abs($x - $left - $group_width / 2) + abs($y - $centre_y)}]
    }
    if {[llength $nearest] == 0 || [lindex [lsort -integer $nearest] 0] > $reach} {
      set groups [lmap box $boxes {expr {([lindex $box 0] + $group_width / 2) / double($dbu)}}]
      fail "band $band_index: $flop_name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um is out of reach\
        of every spare group (group centres at x = $groups um, y = [expr {$centre_y / double($dbu)}] um)"
    }
  }
  foreach box $boxes {
    lappend places [list $band_index {*}[lrange $box 0 1]]
  }
  puts "band $band_index ([expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um): [llength $flops] flip-flops,\
    $covering groups for the reach, [llength $boxes] in all"
  incr band_index
}
foreach place $places {
  lassign $place band left bottom
  foreach other $places {
    lassign $other other_band other_left other_bottom
    if {$other ne $place && $left < $other_left + $group_width && $other_left < $left + $group_width
        && $bottom < $other_bottom + $group_height && $other_bottom < $bottom + $group_height} {
      fail "two spare groups meet at ([expr {$left / double($dbu)}], [expr {$bottom / double($dbu)}]) um"
    }
  }
}
if {[llength $places] < $spare_groups} {
  fail "[llength $places] spare groups, where $spare_groups were planned"
}

proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  fail "no row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um for a spare group"
}

# the groups: cells on the rows' sites, inputs on tie cells, outputs open, fixed and kept from the repairs
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set group 0
foreach place $places {
  lassign $place band left bottom
  set prefix [format spare%02d $group]
  set members {}
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set y [expr {$bottom + $row * $row_step}]
    set orient [[row_at $left $y $group_width] getOrient]
    set x $left
    foreach cell [lindex $layout $row] {
      lassign $cell name master width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      set x [expr {$x + $width}]
    }
  }

  # tie nets, each tie cell taking the loads nearest to it
  set loads {high {} low {}}
  set ties {high {} low {}}
  foreach inst $members {
    set name [string range [$inst getName] [string length $prefix]+1 end]
    set kind [regsub {_\d+$} $name ""]
    if {$kind in {tiehi tielo}} {
      dict lappend ties [dict get {tiehi high tielo low} $kind] $inst
      continue
    }
    set level [lindex $spare_cells [expr {[lsearch -exact $spare_cells $kind] + 3}]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "flop" && $pin eq "SCE"} {
        $iterm connect $enable_net
      } elseif {$kind eq "flop" && $pin in $spare_flop_free_pins} {
        # the stitcher connects the scan data
      } elseif {$level eq "high" || ($kind eq "flop" && $pin in $spare_flop_high_pins)} {
        dict lappend loads high [list $iterm [lindex [$inst getLocation] 0]]
      } else {
        dict lappend loads low [list $iterm [lindex [$inst getLocation] 0]]
      }
    }
  }
  foreach level {high low} {
    set level_ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $ties $level]]
    set level_loads [lsort -integer -index 1 [dict get $loads $level]]
    set per_tie [expr {([llength $level_loads] + [llength $level_ties] - 1) / [llength $level_ties]}]
    set index 0
    foreach tie $level_ties {
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach load [lrange $level_loads [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
        [lindex $load 0] connect $net
      }
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr index
    }
  }
  foreach inst $members {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
puts "spare groups: $group, [llength $layout] rows of [expr {$group_width / double($dbu)}] um each"
