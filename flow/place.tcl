source $env(FLOW_DIR)/common.tcl
read_settings floorplan
read_settings scan
read_settings place
read_previous
read_constraints
check_constraints
check_macros
check_supplies
set_routing_layers -signal $signal_layers

# no logic south of the east work store
# Wires from there reach the rest of the block only through the channel between the work stores and the
# core's edges, which hold about 340 upright tracks, and a first route found 554 nets across that row.
# The density of 0.75 then keeps the engine in its band, where at 0.6 it spread over the table row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set window [[$block findInst u_window.u_ram] getBBox]
set work [[$block findInst u_work1.u_ram] getBBox]
create_blockage -region [list [expr {[$window xMax] / double($dbu) + $macro_halo}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$work yMin] / double($dbu) - $macro_halo}]]

global_placement -timing_driven -density $place_density
source $env(FLOW_DIR)/scan_stitch.tcl

# buffers at the ports, then slew, load and fanout, which builds the scan enable and reset trees
buffer_ports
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
detailed_placement
check_placement -verbose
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
