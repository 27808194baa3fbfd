source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings floorplan
read_settings place
read_settings repair
read_settings route
read_settings finish
read_settings eco
read_corners
stage_checks {placement power_grid clocked routed route_violations antennas}
read_built_constraints
check_constraints
set dir $env(STAGE_DIR)

# parasitics: sign-off's own where given, else extracted here
if {[info exists env(ECO_SPEF_SLOW)] && [info exists env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $env(ECO_SPEF_SLOW)
  read_spef -corner fast $env(ECO_SPEF_FAST)
} else {
  extract_at_corners $dir/nominal.spef
}
report_worst_slack -max
report_worst_slack -min

# repairs, with the routes of the nets they touch made again, in rounds on the extracted routes
# The repairs time a new buffer's net by a straight tree, which crosses the SRAM rows. At 7.69 ns one such
# net, placed by the repair west of the work store row, was routed round the row through the channel, about
# 1.6 mm, and its single-drive buffer's edge reached 1.75 ns at slow; the next round sees its real wire.
set block [ord::get_db_block]
set hold_cells 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    extract_at_corners $dir/nominal.spef
    puts "round $round: worst slack max [worst_slack -max], min [worst_slack -min]"
  }
  remove_fillers
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set existing [instance_names]
  # Single-drive gates on long wires in the engine gave slews up to 2 ns at slow and missed setup once the
  # metal fill's coupling counted; the ECO holds data slews to a tighter bound than the libraries'.
  set_max_transition $eco_max_slew [current_design]
  repair_design
  favour_period $eco_area_per_period
  # Setup is repaired by sizes and pin swaps alone: on release 2.1's first layouts the repair's buffering step
  # put 1,866 buffers into the butterfly's product paths, left -6.4 ns and kept it (run r36).
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "size,swap"
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $eco_hold_margin
  incr hold_cells [expr {[llength [$block getInsts]] - $before}]
  # a hold buffer on a long wire to an SRAM data pin broke the macro's slew limit of 0.595 ns at slow
  repair_design
  channel_new_buffers $existing
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_time_limit $route_time_limit
  check_antennas -report_file $dir/antennas.rpt
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_verilog $dir/$env(TOP).v
save_stage $env(TOP)

extract_at_corners $dir/nominal.spef
report_stage
set report [open $dir/slack.rpt a]
puts $report "cells added by hold repair $hold_cells"
close $report
