# inputs come from the make include as environment variables
set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

read_liberty {*}$env(SLOW_LIBS)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF) {*}$env(MACRO_LEFS)

# scan twins are swapped in after the floorplan, so synthesis maps to plain flops
set_dont_use $env(DONT_USE_CELLS)

# the library bars its clock gate, which the RTL instantiates
unset_dont_use $env(CLOCK_GATE_CELL)

read_rtl -ignore_assertions -top $env(TOP) {*}$env(RTL_FILES)

# registers keep their names and bits, as the RTL check of sign-off pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# the RTL's clock gates stay as instantiated, also where the enable is constant
set gates [get_cells -hierarchical $env(CLOCK_GATE_INSTANCES)]
if {[llength $gates] == 0} {
  error "no $env(CLOCK_GATE_CELL) instance found"
}
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$env(TOP).v
