set clk_core_period 7.69
source constraints/clk_core.sdc

# functional mode: the tester holds scan and test mode off
set_case_analysis 0 [get_ports test_mode]
# functional mode: no shift, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/scan.sdc
source constraints/sram.sdc
