source $env(FLOW_DIR)/common.tcl
read_settings floorplan
read_settings scan
read_settings place
read_settings spares
read_previous
read_constraints
check_constraints
check_macros
check_supplies
set_routing_layers -signal $signal_layers

# no logic south of the east work store
# Wires from there reach the rest of the block only through the channel between the work stores and the
# core's edges, which hold about 340 upright tracks, and a first route found 554 nets across that row.
# The density of 0.85 then keeps the engine in its band, where at 0.6 it spread over the table row, and at
# 0.75, with the memory test's collars in the band, about 130 more nets than the channel holds had to cross
# the table row. With the collars' registers by their pins, 0.82 left about 100 nets too many there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set window [[$block findInst u_window.u_ram] getBBox]
set work [[$block findInst u_work1.u_ram] getBBox]
set south_east_region [list [expr {[$window xMax] / double($dbu) + $macro_halo}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$work yMin] / double($dbu) - $macro_halo}]]
if {$south_east_density == 0} {
  set south_east [create_blockage -region $south_east_region]
} elseif {$south_east_density < 1} {
  set south_east [create_blockage -region $south_east_region -max_density [expr {round(100 * $south_east_density)}]]
}

# memory test controller in the engine band by the channel between the columns
# From there every collar is one stage away, and its bus of 16 wires is the only memory test wiring that
# crosses an SRAM row. Left free, the controller went to the north band and pulled the table collars'
# registers with it, so that about 80 more nets had to cross the table row through the channel, which global
# routing could not hold. A region fences other cells out, so it is kept to the controller's own size.
set twiddle [[$block findInst u_twiddle.u_ram] getBBox]
set work0 [[$block findInst u_work0.u_ram] getBBox]
set channel_x0 [expr {[$twiddle xMax] / double($dbu)}]
set engine_y [expr {([$work0 yMax] + [$twiddle yMin]) / 2.0 / $dbu}]
lassign $mbist_controller_size width height
set region [odb::dbRegion_create $block mbist_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($channel_x0 - $width) * $dbu)}] [expr {round(($engine_y - $height / 2) * $dbu)}] \
  [expr {round($channel_x0 * $dbu)}] [expr {round(($engine_y + $height / 2) * $dbu)}]
set group [odb::dbGroup_create $block mbist_controller]
$region addGroup $group
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  fail "no cell of the memory test controller"
}

# memory test collars at their macros' pin edges
# The collars' registers are the stage beside each macro. Left to the placer, the table collars' registers
# went to the north band, beyond the sweep buffers, and their nets to the table pins crossed the table row
# through the channel. Each register is put in the third to fifth rows outside its macro's halo: a compare
# register by its four A_DOUT pins, an expected bit by its group of eight, an address register by its address
# pin, the rest by A_BIST_EN. The first two rows stay free for the function's capture registers, which the
# placer otherwise pushed over the table row. The collars' registers stay fixed through global placement and
# are legalized with the rest.
proc pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  return $x
}

set collar_registers {}
foreach ram [$block getInsts] {
  if {![[$ram getMaster] isBlock]} {
    continue
  }
  set name [string range [$ram getName] 0 end-6]
  set box [$ram getBBox]
  set row_step [expr {round($row_height * $dbu)}]
  if {[$ram getOrient] eq "MX"} {
    set first_y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    set step $row_step
  } else {
    set first_y [expr {[$box yMin] - round($macro_halo * $dbu) - $row_step}]
    set step [expr {-$row_step}]
  }
  set rows_up [expr {($first_y - [$core yMin]) / double($row_step)}]
  set rows_up [expr {$step > 0 ? int(ceil($rows_up)) : int(floor($rows_up))}]
  set first_y [expr {[$core yMin] + ($rows_up + $collar_first_row * ($step > 0 ? 1 : -1)) * $row_step}]
  set wanted {}
  set by_pins 0
  foreach inst [$block getInsts] {
    # the database keeps the brackets of a register's name escaped
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string match $name.u_collar.* $inst_name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {\.(mismatch|expect_even|expect_odd)\[(\d+)\]} $inst_name -> kind pin_group]} {
      # a compare register serves four A_DOUT pins, an expected bit eight
      set width [expr {$kind eq "mismatch" ? 4 : 8}]
      set x 0
      for {set bit [expr {$width * $pin_group}]} {$bit < $width * ($pin_group + 1)} {incr bit} {
        set x [expr {$x + [pin_x $ram A_DOUT\[$bit\]] / $width}]
      }
      dict lappend wanted 0 [list $inst $x]
      incr by_pins
    } elseif {[regexp {\.address_held\[(\d)\]} $inst_name -> bit]} {
      dict lappend wanted 1 [list $inst [pin_x $ram A_BIST_ADDR\[$bit\]]]
      incr by_pins
    } else {
      dict lappend wanted 2 [list $inst [pin_x $ram A_BIST_EN]]
    }
  }

  # registers of one row stand side by side, west to east, each at its wanted place or east of its neighbour
  dict for {row registers} $wanted {
    set next_x [$core xMin]
    foreach register [lsort -integer -index 1 $registers] {
      lassign $register inst x
      set x [expr {max($x, $next_x)}]
      set x [expr {([$core xMin] + (($x - [$core xMin]) / round($site_width * $dbu)) * round($site_width * $dbu))}]
      $inst setLocation $x [expr {$first_y + $row * $step}]
      $inst setPlacementStatus FIRM
      set next_x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend collar_registers $inst
    }
  }

  # two compare registers and two expected bits for each group of eight A_DOUT pins, one for each address pin
  set address_pins [llength [lsearch -all [lmap mterm [[$ram getMaster] getMTerms] {$mterm getName}] {A_BIST_ADDR*}]]
  if {$by_pins != 4 * 8 + $address_pins} {
    fail "$by_pins registers of $name.u_collar placed by their pins, where [expr {4 * 8 + $address_pins}] were expected"
  }
}
if {[llength $collar_registers] != $collar_register_count} {
  fail "[llength $collar_registers] collar registers found, where $collar_register_count were expected"
}

global_placement -timing_driven -density $place_density
foreach inst $collar_registers {
  $inst setPlacementStatus PLACED
}
source $env(FLOW_DIR)/bands.tcl
source $env(FLOW_DIR)/band_repair.tcl
source $env(FLOW_DIR)/spares.tcl
source $env(FLOW_DIR)/scan_stitch.tcl

# buffers at the ports, then slew, load and fanout, which builds the scan enable and reset trees
buffer_ports -buffer_cell $port_buffer_cell

# each south input's buffer at its pin, so that the chip drives a short wire and one buffer
# The pins stand over the rows east of the window store, which the blockage kept free of logic through global
# placement; it goes now, so that the buffers can stand there.
if {$south_east_density < 1} {
  odb::dbBlockage_destroy $south_east
}
proc put_at_pin {bterm} {
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [[[ord::get_db_block] getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set south_inputs {}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {[$bterm getIoType] ne "INPUT" || $pin_y > [$core yMin]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $port_buffer_cell} {
    # a port that buffer_ports passes over, such as test_mode
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name south_input
  }
  put_at_pin $bterm
  lappend south_inputs $bterm
}
detailed_placement

repair_design

# setup repair with ideal clocks
# Timing-driven placement leaves high-fanout selects (the twiddle select of the butterfly, for one) on
# chains of small rebuffer cells that miss the period by over a nanosecond. Those chains are taken out and
# the nets repaired again, so that the cloning and sizing come from placed timing.
estimate_parasitics -placement
set rebuffers [get_cells -quiet -filter {ref_name =~ sg13g2_buf*} rebuffer*]
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
  repair_design
}
repair_timing -setup -setup_margin $place_setup_margin

# a south input whose buffer the repairs took away gets a new one at its pin
# Global placement's own timing repair left a rebuffer cell as test_mode's only load, which the step above
# took for the port's buffer and the chain removal then took away, so that the port drove a repair buffer
# 118 um off. Keeping that cell out of the removal changed the whole placement and cost setup slack after
# the clock tree (run r22), so the buffer goes back here.
proc pin_buffer {bterm} {
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  lassign [$inst getLocation] x y
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $y != [[[ord::get_db_block] getCoreArea] yMin]
      || abs($x - $pin_x) > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return NULL
  }
  return $inst
}
foreach bterm $south_inputs {
  if {[pin_buffer $bterm] ne "NULL"} {
    continue
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell -buffer_name south_input
  puts "south input [$bterm getName]: buffer [[put_at_pin $bterm] getName] put back at its pin"
}
detailed_placement
check_placement -verbose
foreach bterm $south_inputs {
  if {[pin_buffer $bterm] eq "NULL"} {
    fail "south input [$bterm getName] drives no buffer at its pin"
  }
}
global_connect
check_supplies
check_constraints

# timing at the slow corner, clocks still ideal
set dir $env(STAGE_DIR)
estimate_parasitics -placement
report_worst_slack -max > $dir/slack.rpt
report_tns >> $dir/slack.rpt
report_worst_slack -min >> $dir/slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/hold.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format summary > $dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt


write_verilog $dir/$env(TOP).v
early_stage_checks {placement power_grid clocked timed}
save_stage $env(TOP)
