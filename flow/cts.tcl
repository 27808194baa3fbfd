source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings place
read_settings cts
read_corners
stage_checks {placement power_grid clocked}
read_constraints
check_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# A clock gate with registers on the far side of an SRAM band gets a copy beside them, so that its branch
# does not cross the band on one long wire. The capture's holding gate had its address registers 500 um
# north of it, across the sweep buffers, and that wire's edge was 313 ps at typical (run r09). With the
# memory test, the same gate and a window slot gate had registers 150 um away across the work store row,
# whose wire around the row reached 184 ps, so any SRAM between gate and register counts as well.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc sram_between {x0 y0 x1 y1} {
  foreach box $::sram_boxes {
    lassign $box left bottom right top
    set spans_x [expr {($x0 >= $left && $x0 <= $right) || ($x1 >= $left && $x1 <= $right)}]
    if {$spans_x && $bottom >= min($y0, $y1) && $top <= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set far {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($y - $gate_y) / double($micron) > $clock_gate_reach || [sram_between $gate_x $gate_y $x $y]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # one copy for each band that holds far registers
  # At 7.69 ns the holding gate had far registers in the south strip and in the engine band, and one copy at
  # their mean drove a leaf across the work store row at 155 ps at typical (own clock report).
  set groups {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] first_x first_y
      if {![sram_between $first_x $first_y $x $y]} {
        lset groups $index [concat [lindex $groups $index] [list [list $x $y $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $x $y $iterm]]
    }
  }
  set index 0
  foreach group $groups {
    set name [$gate getName]_far[expr {$index == 0 ? "" : "_$index"}]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set far_net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm GCLK] connect $far_net
    set far_x 0
    set far_y 0
    foreach member $group {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $far_net
      incr far_x $x
      incr far_y $y
    }
    $copy setLocation [expr {$far_x / [llength $group]}] [expr {$far_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    puts "clock gate [$gate getName]: [llength $group] registers over $clock_gate_reach um north or south or past an SRAM, copied as $name"
    incr index
  }
}
global_connect
detailed_placement
check_placement -verbose

# tree from clk_core, leaves within the kit's fanout limit of 8
# The tree builder makes the tree deeper with a buffer distance on this die (12 levels and 0.6 ns more
# latency at 160 um), so none is given. Its upper nets run several hundred microns, so every level gets the
# wide rule, and the slew aim is 0.45/0.6 of the libraries' to keep each buffer's load lower. Without them
# edges at typical reached 156 to 195 ps inside the tree, over the 150 ps limit.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew -apply_ndr full -load_ratio $cts_load_ratio
report_cts -out_file $env(STAGE_DIR)/cts.rpt

# clock gates drive a buffer or a few registers, since the gate's own edge is too slow for more
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
      incr sinks
    }
  }
  if {$sinks > $clock_gate_sinks_max} {
    puts "clock gate [$inst getName] drives $sinks registers, buffered"
    insert_buffer -net [$net getName] -buffer_cell $clock_gate_buffer -buffer_name [$inst getName]_buffer \
      -net_name [$net getName]_buffered
  }
}

read_built_constraints
estimate_parasitics -placement

# SRAM clocks taken from higher in the tree, ahead of the registers, for the read path
# The tree builder does not follow a latency set on a pin, so each SRAM's clock pin moves to the tree net
# whose arrival is the lead plus one buffer earlier, and gets a buffer of its own. The BIST clock pin shares
# the functional clock pin's net, so both move together.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc rise_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# the output net of the nearest buffer named by the pattern that stands on the same side of the SRAM rows as
# the point and has room for one more sink, and whose arrival, where one is given, is within the skew aim of it
proc nearest_tree_net {pattern x y {arrival {}}} {
  set nearest NULL
  set least {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$other getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set net [[$other findITerm X] getNet]
    if {[sram_between $other_x $other_y $x $y] || [sink_count $net] >= $::clock_fanout_max} {
      continue
    }
    if {$arrival ne "" && abs([rise_arrival [$other findITerm X]] - $arrival) > $::cts_max_skew} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
      set nearest $net
    }
  }
  return $nearest
}

# leaves across an SRAM row from their driver
# The tree builder clusters sinks by distance, through the SRAM rows. Two spare flip-flops in the engine band
# got a leaf buffer driven from the south strip, whose wire went round the work store row through the channel,
# and its input edge reached 183 ps at typical (run r20). Such a leaf buffer moves to the net of the nearest
# buffer of its driver's level on its own side of the rows, where that net has room for one more sink.
foreach leaf [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$leaf getName] -> tree]} {
    continue
  }
  set input [$leaf findITerm A]
  set driver [driver_pin [$input getNet]]
  if {$driver eq "NULL" || ![regexp {^clkbuf_(\d+)_} [[$driver getInst] getName] -> level]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {![sram_between $driver_x $driver_y $leaf_x $leaf_y]} {
    continue
  }
  set nearest [nearest_tree_net clkbuf_${level}_*_$tree $leaf_x $leaf_y]
  if {$nearest eq "NULL"} {
    puts "clock leaf [$leaf getName]: no net of level $level on its side of the SRAM rows, left as it is"
    continue
  }
  $input disconnect
  $input connect $nearest
  puts "clock leaf [$leaf getName]: moved from [[$driver getInst] getName] to [[[driver_pin $nearest] getInst] getName]"

  # The nearest net of the level may stand across the band, so its driver takes at least the leaf's drive.
  # At 7.69 ns a leaf in the south strip moved to an sg13g2_buf_2 605 um east, whose edge reached 205 ps at
  # typical (own clock report).
  set new_driver [[driver_pin $nearest] getInst]
  if {[[$new_driver getMaster] getWidth] < [[$leaf getMaster] getWidth]} {
    puts "clock buffer [$new_driver getName]: [[$new_driver getMaster] getName] resized to [[$leaf getMaster] getName]"
    $new_driver swapMaster [$leaf getMaster]
  }
}

# sinks across an SRAM row from their leaf
# The tree builder also hangs a sink on a leaf across a row: on release 2.1's layout a copy of the capture's
# packer gate in the south strip hung on a leaf of the engine band, with a window slot gate, and its clock
# edge reached 209 ps at typical (own clock report). Such a sink moves to the nearest leaf of its tree on its
# own side of the rows that has room for one more sink and whose arrival is within the tree's skew aim of its
# old leaf's, since a gate's registers follow it (moved to the nearest leaf alone, the packer's registers, which
# take the calibration ports, arrived 0.61 ns after the mean and failed sign-off's port skew). The SRAMs' clock
# pins move later, by their lead.
estimate_parasitics -placement
foreach leaf [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$leaf getName] -> tree]} {
    continue
  }
  set leaf_arrival [rise_arrival [$leaf findITerm X]]
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [[$sink getMaster] isBlock]} {
      continue
    }
    lassign [$sink getLocation] x y
    if {[sram_between $leaf_x $leaf_y $x $y]} {
      lappend far $iterm
    }
  }
  foreach iterm $far {
    set sink [$iterm getInst]
    lassign [$sink getLocation] x y
    set nearest [nearest_tree_net clkbuf_leaf_*_$tree $x $y $leaf_arrival]
    if {$nearest eq "NULL"} {
      puts "clock sink [$sink getName]: no leaf of its tree on its side of the SRAM rows near its arrival, left on [$leaf getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $nearest
    puts "clock sink [$sink getName]: moved from [$leaf getName] to [[[driver_pin $nearest] getInst] getName]"
  }
}
estimate_parasitics -placement

set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $sram_clock_pin]
  set leaf_arrival [rise_arrival $clock_pin]
  set target [expr {$leaf_arrival - $sram_clock_lead - $sram_clock_buffer_delay}]
  set net [$clock_pin getNet]
  set tap NULL
  while {1} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      break
    }
    # the SRAM's buffer is one more sink, so a full net is passed over
    if {[rise_arrival $driver] <= $target && [sink_count $net] < $clock_fanout_max} {
      set tap $net
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$tap eq "NULL"} {
    fail "no tree net early enough for [$inst getName]"
  }
  set name [$inst getName]
  set load_pins {}
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $tap
    lappend load_pins $name/$pin_name
  }
  # The buffer stands near the tap's driver, 0.3 of the way to the SRAM's clock pin. By the macro, the
  # long wire from the tap slowed its input edge to 182 ps at typical, and halfway the tap's net passed
  # 150 ps for SRAMs across the sweep buffers.
  lassign [$clock_pin getAvgXY] found x y
  lassign [[[driver_pin $tap] getInst] getLocation] tap_x tap_y
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {($tap_x + ($x - $tap_x) * $sram_clock_buffer_share) / $micron}] \
    [expr {($tap_y + ($y - $tap_y) * $sram_clock_buffer_share) / $micron}]]
  insert_buffer -load_pins [get_pins $load_pins] -buffer_cell $sram_clock_buffer \
    -buffer_name sram_clock -net_name sram_clock -location $location
  lappend moved $name $leaf_arrival
}
detailed_placement
check_placement -verbose

# a tap far from its SRAM loses lead in the wire: such a buffer moves one level further up
proc parent_net {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

foreach {name before} $moved {
  set clock_pin [[$block findInst $name] findITerm $sram_clock_pin]
  set buffer_input [[[driver_pin [$clock_pin getNet]] getInst] findITerm A]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    if {$before - [rise_arrival $clock_pin] >= $sram_clock_lead - $sram_clock_tolerance} {
      break
    }
    set parent [parent_net [$buffer_input getNet]]
    if {$parent eq "NULL" || [sink_count $parent] >= $clock_fanout_max} {
      break
    }
    $buffer_input disconnect
    $buffer_input connect $parent
  }
}
estimate_parasitics -placement

set lead [open $env(STAGE_DIR)/sram_clock.rpt w]
foreach {name before} $moved {
  set after [rise_arrival [[$block findInst $name] findITerm $sram_clock_pin]]
  puts $lead [format "%-20s %6.3f %6.3f %6.3f" $name $before $after [expr {$before - $after}]]
}
close $lead
puts [exec cat $env(STAGE_DIR)/sram_clock.rpt]

global_connect
check_supplies
check_constraints
report_stage
write_verilog $env(STAGE_DIR)/$env(TOP).v
save_stage $env(TOP)
