source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings floorplan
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

# timing on the global routes
estimate_parasitics -global_routing
report_stage
file rename -force $dir/slack.rpt $dir/slack_global.rpt
file rename -force $dir/setup.rpt $dir/setup_global.rpt

# loads on the global routes, with the margin used after the tree, then timing repaired in place if the wires
# took the margin
# A register input 1.5 mm from its placement buffer reached 342 fF at slow after routing, on the layout
# with the rebuilt clock tree. The loads come first, because their buffers change the timing: at 7.69 ns load
# repair after the timing repair took a calibration input's path from +0.11 to -1.38 ns, and nothing after
# it repaired that.
# Data slews are held to the ECO stage's bound as well: a calibration input's single wire of 0.59 pF into a
# clock gate's enable reached a slew of 2.8 ns at global route, which the library's limit allows.
global_route -start_incremental
set existing [instance_names]
set_max_transition $route_max_slew [current_design]
repair_design -cap_margin $cap_margin
channel_new_buffers $existing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# The timing repair only sizes cells and swaps pins here. At 7.69 ns its sizing took the global routes from -0.27
# to +0.06 ns, and its next step, new buffers on straight lines across the SRAM rows, left -0.68 ns, which it
# kept.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  set existing [instance_names]
  repair_timing -setup -sequence "size,swap"
  repair_timing -hold -hold_margin $hold_margin
  channel_new_buffers $existing
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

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
