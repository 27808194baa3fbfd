# shared by the stages from the clock tree on: both corners loaded, timing read at each

proc read_corners {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(PREVIOUS_DB)
}

# the flow's constraints with the tree's latencies, which also moves the port budgets to the tree
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc corner_slack {corner kind} {
  return [format %.3f [worst_slack -$kind -corner $corner]]
}

# slack, paths, limits and the clock tree, into the stage's folder
proc report_stage {} {
  set dir $::env(STAGE_DIR)
  set summary [open $dir/slack.rpt w]
  puts $summary "setup slow worst [corner_slack slow max]"
  puts $summary "hold slow worst [corner_slack slow min]"
  puts $summary "hold fast worst [corner_slack fast min]"
  puts $summary "setup fast worst [corner_slack fast max]"
  puts $summary "hold cells [count_masters sg13g2_dlygate*]"
  close $summary
  report_tns >> $dir/slack.rpt
  report_tns -min >> $dir/slack.rpt
  report_design_area >> $dir/slack.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $dir/setup.rpt
  report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap} \
    -digits 3 > $dir/hold_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -fields {slew cap} \
    -digits 3 > $dir/hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -format summary > $dir/endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_clock_skew -digits 3 > $dir/clock.rpt
  report_clock_skew -hold -digits 3 >> $dir/clock.rpt
  report_clock_latency -digits 3 >> $dir/clock.rpt
  puts [exec cat $dir/slack.rpt]
}

# The sign-off extraction scales the kit's nominal rules: more capacitance at the slow corner, less at the fast
# one. The nominal SPEF gets each corner's factor in its capacitance unit.
proc extract_at_corners {nominal} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
  write_spef $nominal
  foreach {corner scale} $::corner_capacitance_scale {
    set scaled [file rootname $nominal]_$corner.spef
    set header [open $nominal]
    set unit ""
    while {[gets $header line] >= 0 && $unit eq ""} {
      regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit
    }
    close $header
    if {$unit eq ""} {
      fail "$nominal has no capacitance unit"
    }
    exec sed "s/^\\*C_UNIT .*/*C_UNIT [expr {$number * $scale}] $unit/" $nominal > $scaled
    read_spef -corner $corner $scaled
  }
}

# a repair's new buffers whose nets cross an SRAM row, moved to the channel between the columns
# A repair times a new buffer's net by a tree that runs round the SRAMs, but places the buffer on the straight
# line between its pins. Where that line crosses two SRAM rows, the buffer can land in the band between them,
# away from the channel that the wire must take, and the routed wire then runs through the channel twice: at
# 7.69 ns a calibration input's buffer stood at the core's west edge in the engine band, between a driver in
# the north band and registers in the south strip, and its wire, about 2 mm, missed setup by 0.74 ns. Such a
# buffer moves east or west to the channel, in its own band, before the cells are legalized. A buffer in its
# driver's or its loads' band stays, since moving it along the band saves no crossing.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc channel_new_buffers {existing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]

  # rows of SRAMs that span the core, each with the gaps between its macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  set rows {}
  foreach macro [lsort -integer -index 0 $macros] {
    lassign $macro y0 y1
    set last [expr {[llength $rows] - 1}]
    if {$last >= 0 && $y0 < [lindex $rows $last 1]} {
      lset rows $last 1 [expr {max($y1, [lindex $rows $last 1])}]
      lset rows $last 2 [concat [lindex $rows $last 2] [list [lrange $macro 2 3]]]
    } else {
      lappend rows [list $y0 $y1 [list [lrange $macro 2 3]]]
    }
  }
  set walls {}
  foreach row $rows {
    lassign $row y0 y1 spans
    set spans [lsort -integer -index 0 $spans]
    if {[lindex $spans 0 0] > [$core xMin] || [lindex $spans end 1] < [$core xMax]} {
      continue
    }
    set gap {}
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] > $reach && ($gap eq "" || [lindex $span 0] - $reach > [lindex $gap 1] - [lindex $gap 0])} {
        set gap [list $reach [lindex $span 0]]
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$gap ne ""} {
      lappend walls [list $y0 $y1 {*}$gap]
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set own_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # the strips of the driver and of the loads, by the place of each pin's cell
    set driver {}
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set input [$iterm isInputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] != $input} {
          continue
        }
        set other_box [[$other getInst] getBBox]
        set y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
        if {$input} {
          lappend driver $y
        } else {
          lappend loads $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$input} {
          lappend driver $y
        } else {
          lappend loads $y
        }
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      continue
    }

    # only a buffer that stands in a strip of neither its driver nor its loads, whose loads all lie in one strip
    set strips {}
    foreach y [concat $driver $own_y $loads] {
      set strip 0
      foreach wall $walls {
        if {$y >= ([lindex $wall 0] + [lindex $wall 1]) / 2} {
          incr strip
        }
      }
      lappend strips $strip
    }
    set load_strips [lsort -unique [lrange $strips 2 end]]
    if {[llength $load_strips] != 1 || [lindex $strips 1] == [lindex $strips 0] || [lindex $strips 1] == $load_strips} {
      continue
    }
    set crossed {}
    foreach wall $walls {
      set middle [expr {([lindex $wall 0] + [lindex $wall 1]) / 2}]
      foreach y [concat $driver $loads] {
        if {($own_y < $middle) != ($y < $middle)} {
          lappend crossed $wall
          break
        }
      }
    }
    if {[llength $crossed] == 0} {
      continue
    }

    # the channel of the nearest crossed row
    set nearest [lindex [lsort -real -index 0 [lmap wall $crossed {list [expr {abs(($own_y) - ([lindex $wall 0] + [lindex $wall 1]) / 2)}] $wall}]] 0 1]
    lassign $nearest y0 y1 x0 x1
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    if {$x >= $x0 && $x + $width <= $x1} {
      continue
    }
    $inst setLocation [expr {($x0 + $x1 - $width) / 2}] [$box yMin]
    incr moved
  }
  puts "channel: $moved new buffers moved to the channel of an SRAM row that their nets cross"
}
