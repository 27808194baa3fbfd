set clk_core_period 8.70
source constraints/clk_core.sdc
source constraints/ports.sdc
source constraints/scan.sdc

# test mode
# test_mode is held by the tester in both sign-off modes. Here it is left free, with no outside delay,
# so that placement builds and repairs the reset tree behind the bypass for both modes.
set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]
