source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings place
read_settings finish
read_corners
stage_checks {placement power_grid clocked routed route_violations antennas}
read_built_constraints
check_constraints
set dir $env(STAGE_DIR)

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# metal fill, since the kit's density rules hold in every 800 um window and the block covers several
density_fill -rules $env(FILL_RULES)

# The memory test controller's placement region has served. Left in, it would make every repair buffer that
# landed inside it an illegal placement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the final database and DEF, written before extraction, which drops the router's patches
write_verilog $dir/$env(TOP).v
save_stage $env(TOP)

# routing, antennas and timing of the final layout
detailed_route -check_only -output_drc $dir/drc.rpt
check_antennas -report_file $dir/antennas.rpt
extract_at_corners $dir/$env(TOP).spef
report_stage

set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $dir/slack.rpt a]
puts $report "placed cells $cells, cell area [format %.0f $area] um2, fill cells [count_masters sg13g2_fill_*]"
close $report
