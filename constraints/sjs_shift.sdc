set clk_core_period 40.0
source constraints/clk_core.sdc

# shift mode: scan_en stays free so that both shift and capture cycles are timed
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/scan.sdc

# reset
# the synchronizers are bypassed, so rst_core_n clears and releases every flip-flop directly. The tester drives
# it on clk_core with the scan inputs' budget, and both its recovery and its removal are timed.
set_input_delay {*}$outside -max $scan_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
