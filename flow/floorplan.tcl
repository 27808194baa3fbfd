source $env(FLOW_DIR)/common.tcl
read_settings floorplan
read_settings outline
read_settings scan

read_kit
read_verilog $env(NETLIST)
link_design $env(TOP)
read_constraints
check_constraints

# outline
set core_box [list $core_margin_x $core_margin_y \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

source $env(FLOW_DIR)/pins.tcl
source $env(FLOW_DIR)/macros.tcl
check_macros

cut_rows -halo_width_x $row_halo_x -halo_width_y $macro_halo
source $env(FLOW_DIR)/scan_swap.tcl

early_stage_checks {clocked timed}
save_stage $env(TOP)
