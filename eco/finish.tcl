source $env(FLOW_DIR)/common.tcl
source $env(FLOW_DIR)/layout.tcl
read_settings finish
define_corners slow fast
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $env(PATCHED_DEF)
stage_checks {placement power_grid clocked routed route_violations antennas}
read_built_constraints
check_constraints
set dir $env(STAGE_DIR)

check_placement -verbose
check_supplies
write_verilog $dir/$env(TOP).v
write_db $dir/$env(TOP).odb

# routing, antennas and timing of the patched layout
detailed_route -check_only -output_drc $dir/drc.rpt
check_antennas -report_file $dir/antennas.rpt
extract_at_corners $dir/$env(TOP).spef
report_stage

# the worst paths through each net that the patch changed, at both corners
set changed {}
set list [open $env(CHANGED_NETS)]
while {[gets $list line] >= 0} {
  # tie nets carry no timed path
  if {![regexp {_(high|low)_[0-9]+$} [lindex $line 0]]} {
    lappend changed [lindex $line 0]
  }
}
close $list
foreach corner {slow fast} {
  foreach kind {max min} {
    set report $dir/patch_${kind}_$corner.rpt
    file delete $report
    foreach name $changed {
      report_checks -path_delay $kind -corner $corner -through [get_nets $name] -fields {slew cap fanout} \
        -digits 3 >> $report
    }
  }
}

# reset recovery and removal of the used spare flip-flops, at both corners
set report [open $dir/patch_reset.rpt w]
close $report
foreach inst [get_cells spare*_flop_*] {
  set pin [get_pins [get_full_name $inst]/RESET_B]
  if {[get_full_name [get_nets -of_objects $pin]] ni $changed} {
    continue
  }
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $pin -digits 3 >> $dir/patch_reset.rpt
    report_checks -path_delay min -corner $corner -to $pin -digits 3 >> $dir/patch_reset.rpt
  }
}
