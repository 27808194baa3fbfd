# macros by master and instance path, against the core's edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![string match RM_IHPSG13_1P_* [$master getName]]} {
    fail "block [$inst getName] is no kit SRAM"
  }
  dict set macros [$inst getName] $inst
}
dict for {name orientation} $macro_orientations {
  if {![dict exists $macros $name]} {
    fail "planned macro $name is not in the netlist"
  }
}
if {[dict size $macros] != [dict size $macro_orientations]} {
  fail "the netlist holds macros that the plan lacks: [dict keys $macros]"
}

proc macro_size {name} {
  set master [[dict get $::macros $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_row {y} {
  expr {$::y0 + floor(($y - $::y0) / $::row_height) * $::row_height}
}

proc put {name x y} {
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [dict get $::macro_orientations $name] -exact
  [dict get $::macros $name] setPlacementStatus FIRM
}

lassign [macro_size u_sweep0.u_ram] sweep_width sweep_height
lassign [macro_size u_twiddle.u_ram] table_width table_height
set abreast [expr {2 * $sweep_width + $macro_channel_min <= $x1 - $x0}]
set row_halo_x $macro_halo

if {$abreast} {
  # sweep buffers under the north band, tables below them, work stores under the engine band
  set free [expr {$y1 - $y0 - $sweep_height - $macro_halo - 3 * $table_height - $window_south_gap}]
  set sweep_y [snap_row [expr {$y1 - $north_band_share * $free - $sweep_height}]]
  set table_y [snap_row [expr {$sweep_y - $macro_halo - $table_height}]]
  set work_y [snap_row [expr {$table_y - $engine_band_share * $free - $table_height}]]
  set window_y [snap_row [expr {$y0 + $window_south_gap}]]
  put u_sweep0.u_ram $x0 $sweep_y
  put u_sweep1.u_ram [expr {$x1 - $sweep_width}] $sweep_y
  put u_twiddle.u_ram $x0 $table_y
  put u_reference.u_ram [expr {$x1 - $table_width}] $table_y
  put u_work0.u_ram $x0 $work_y
  put u_work1.u_ram [expr {$x1 - $table_width}] $work_y
  put u_window.u_ram $x0 $window_y

  # the channel between the columns carries the north-south wires; a wide one keeps its rows for
  # repair buffers under a soft blockage, a narrow one loses them, as their supply vias would fill it
  set channel_x0 [expr {$x0 + $sweep_width + $macro_halo}]
  set channel_x1 [expr {$x1 - $sweep_width - $macro_halo}]
  if {$channel_x1 - $channel_x0 < $macro_channel_rows_min} {
    set row_halo_x [expr {($x1 - $x0 - 2 * $sweep_width) / 2.0 + $site_width}]
  } else {
    create_blockage -soft -region [list $channel_x0 $table_y $channel_x1 [expr {$sweep_y + $sweep_height}]]
    create_blockage -soft -region [list $channel_x0 $work_y $channel_x1 [expr {$work_y + $table_height}]]
  }
} else {
  # one column on the west side, in the order of the data flow
  set y [expr {$y1 - $north_band_share * ($y1 - $y0) / 2}]
  foreach name {u_sweep0.u_ram u_sweep1.u_ram u_twiddle.u_ram u_reference.u_ram u_work0.u_ram u_work1.u_ram u_window.u_ram} {
    lassign [macro_size $name] width height
    set y [snap_row [expr {$y - $height}]]
    put $name $x0 $y
    set y [expr {$y - $macro_halo}]
  }
}
puts "macros placed [expr {$abreast ? {abreast} : {in one column}}]"
