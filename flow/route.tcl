source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings place
read_settings repair
read_settings route
read_corners
stage_checks {placement power_grid clocked routed route_violations antennas}
read_built_constraints
check_constraints
set dir $env(STAGE_DIR)

# global route, with Metal2 and Metal3 kept light for the pins and the detailed router
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $dir/congestion.rpt -verbose

# timing on the global routes, repaired in place if the wires took the margin
estimate_parasitics -global_routing
report_stage
file rename -force $dir/slack.rpt $dir/slack_global.rpt
file rename -force $dir/setup.rpt $dir/setup_global.rpt
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# loads on the global routes, with the margin used after the tree
# A register input 1.5 mm from its placement buffer reached 342 fF at slow after routing, on the layout
# with the rebuilt clock tree.
global_route -start_incremental
repair_design -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $dir/setup_global_repaired.rpt
if {[worst_slack -max] < $global_setup_floor} {
  fail "setup misses by [worst_slack -max] ns at global route"
}

# antennas on the global routes, SRAM pins included, with a margin for the detailed routes
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $dir/antennas_global.rpt

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_time_limit $route_time_limit
check_antennas -report_file $dir/antennas.rpt

global_connect
check_supplies
write_verilog $dir/$env(TOP).v
save_stage $env(TOP)
