set clk_core_period 7.69
source constraints/clk_core.sdc
source constraints/ports.sdc

# reset
# The flow times rst_core_n as func does, with half a period to the synchronizers' stages and no hold check, so
# that hold repair leaves the reset's paths as the released layouts have them. Its removal at every flip-flop
# behind the bypass is timed by the shift mode at sign-off.
set_input_delay {*}$outside 0.0 [get_ports rst_core_n]
set_max_delay [expr {$clk_core_period / 2}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

source constraints/scan.sdc
source constraints/sram.sdc

# test mode
# test_mode is held by the tester in both sign-off modes. Here it is left free, with no outside delay,
# so that placement builds and repairs the reset tree behind the bypass for both modes.
set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]
# test_mode also reaches A_BIST_EN, through the gate that holds it low in test mode. Both sign-off modes hold
# test_mode constant, so that path exists only here, and it gets a whole period.
set_max_delay $clk_core_period -from [get_ports test_mode] -to [get_pins */A_BIST_EN]
# rst_core_n passes the synchronizers' bypass only in test mode, where the shift mode bounds it by half of its
# 40 ns period. Here the flow's period would bound it by half of 7.69 ns, which the reset tree behind the
# bypass, over 3,000 registers, need not meet.
set shift_period 40.0
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports rst_core_n] \
  -through [get_pins -hierarchical *u_bypass/A1]
