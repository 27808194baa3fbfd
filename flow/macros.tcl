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

proc put {name x y} {
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [dict get $::macro_orientations $name] -exact
  [dict get $::macros $name] setPlacementStatus FIRM
}

# each SRAM's lower edge from the band plan, in rows above the core's lower edge
proc row_y {name} {
  if {![dict exists $::macro_rows $name]} {
    fail "the band plan gives no row for macro $name"
  }
  expr {$::y0 + [dict get $::macro_rows $name] * $::row_height}
}

lassign [macro_size u_sweep0.u_ram] sweep_width sweep_height
lassign [macro_size u_twiddle.u_ram] table_width table_height
if {2 * $sweep_width + $macro_channel_min > $x1 - $x0} {
  fail "the core is too narrow for two SRAM columns and their channel"
}
set row_halo_x $macro_halo

# sweep buffers under the north band, tables below them, work stores under the engine band, the window store
# in the west of the south band
set sweep_y [row_y u_sweep0.u_ram]
set table_y [row_y u_twiddle.u_ram]
set work_y [row_y u_work0.u_ram]
put u_sweep0.u_ram $x0 $sweep_y
put u_sweep1.u_ram [expr {$x1 - $sweep_width}] [row_y u_sweep1.u_ram]
put u_twiddle.u_ram $x0 $table_y
put u_reference.u_ram [expr {$x1 - $table_width}] [row_y u_reference.u_ram]
put u_work0.u_ram $x0 $work_y
put u_work1.u_ram [expr {$x1 - $table_width}] [row_y u_work1.u_ram]
put u_window.u_ram $x0 [row_y u_window.u_ram]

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
puts "macros placed abreast"
