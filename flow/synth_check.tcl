source $env(FLOW_DIR)/common.tcl
read_kit
read_verilog $env(NETLIST)
link_design $env(TOP)
read_constraints
check_constraints
early_stage_checks {clocked timed}
