set clk_core_period 40.0
source constraints/clk_core.sdc

# shift mode: the tester drives the reset past the synchronizer, and scan_en stays free so that both
# shift and capture cycles are timed
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/sram.sdc
