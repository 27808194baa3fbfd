set clk_core_period 7.69
source constraints/clk_core.sdc

# functional mode: the tester holds scan and test mode off
set_case_analysis 0 [get_ports test_mode]
# functional mode: no shift, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/sram.sdc

# reset
# rst_core_n is asynchronous to clk_core and reaches only the clears of the two synchronizers' stages, which
# release it on clk_core, so it gets a bound of half the period in place of a clocked budget, and no hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_core_n]
set_max_delay [expr {$clk_core_period / 2}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
