source $env(FLOW_DIR)/common.tcl
read_settings floorplan
read_settings grid
read_settings outline
read_previous
read_constraints
check_constraints
check_macros

# supply nets, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose top straps are the block's supply pins
# Metal5 straps run parallel to the rails and cannot feed them, and between the SRAM columns they cut
# off the rails' vias to the top straps, so Metal5 is used over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# one pair of top straps runs down the middle of the channel between the SRAM columns, as no other
# reaches the rails there
set top_offset [expr {fmod($core_width / 2.0 - $top_width - $top_spacing / 2.0, $top_pitch)}]
add_pdn_stripe -grid core -layer $top_layer -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# SRAMs: their supply pins run upright on Metal4
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_layer]

pdngen
check_supplies
early_stage_checks {clocked timed power_grid}
save_stage $env(TOP)
