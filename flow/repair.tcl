source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings place
read_settings repair
read_corners
stage_checks {placement power_grid clocked timed}
read_built_constraints
check_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# every input but the clock keeps its port buffer as its only load
# On release 2.1's first layouts the repairs below put the test reset synchronizer's two registers on
# rst_core_n itself, beside its buffer, which sign-off's port check fails (run r36).
set clock_ports [lmap pin [get_property [get_clocks *] sources] {get_full_name $pin}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# slew, load and fanout after the tree
# Loads are held a margin under the limit, because routed wires and sign-off's slow corner, which scales
# capacitance by 1.12, add about a fifth to the placement estimate.
repair_design -cap_margin $cap_margin

# setup at the slow corner, with some slack kept for the routes
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

# hold at both corners
# The SRAMs' input hold is over 1 ns at slow, and a margin of 0.03 ns into them was seen to leave misses at
# sign-off, so the margin is 0.1 ns.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before}]

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
report_stage
set report [open $env(STAGE_DIR)/slack.rpt a]
puts $report "cells added by hold repair $hold_cells"
close $report
write_verilog $env(STAGE_DIR)/$env(TOP).v
save_stage $env(TOP)
