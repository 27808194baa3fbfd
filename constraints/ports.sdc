# port electrical environment
set_load -pin_load 0.020 [all_inputs]
set_load -pin_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# calibration window
set cal_inputs [get_ports {cal_valid cal_data[*] cal_last}]
set cal_outputs [get_ports cal_ready]
set_input_delay {*}$outside -max 4.3 $cal_inputs
set_input_delay {*}$outside -min 0.0 $cal_inputs
set_output_delay {*}$outside -max 4.3 $cal_outputs
set_output_delay {*}$outside -min 0.0 $cal_outputs

# spectrum and configuration
set spec_inputs [get_ports {spec_valid spec_type[*] spec_last spec_data[*]}]
set spec_outputs [get_ports spec_ready]
set_input_delay {*}$outside -max 3.5 $spec_inputs
set_input_delay {*}$outside -min 0.0 $spec_inputs
set_output_delay {*}$outside -max 3.9 $spec_outputs
set_output_delay {*}$outside -min 0.0 $spec_outputs

# slot strobe
set slot_outputs [get_ports slot_sync]
set_output_delay {*}$outside -max 3.9 $slot_outputs
set_output_delay {*}$outside -min 0.0 $slot_outputs

# corrected spectrum
set corr_inputs [get_ports corr_ready]
set corr_outputs [get_ports {corr_valid corr_last corr_data[*]}]
set_input_delay {*}$outside -max 3.5 $corr_inputs
set_input_delay {*}$outside -min 0.0 $corr_inputs
set_output_delay {*}$outside -max 3.9 $corr_outputs
set_output_delay {*}$outside -min 0.0 $corr_outputs

# memory test
# The chip's test controller drives mbist_start and reads mbist_done and mbist_fail on clk_core from
# anywhere on the die, so these ports get the calibration inputs' budget in both modes.
set mbist_inputs [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail[*]}]
set_input_delay {*}$outside -max 4.3 $mbist_inputs
set_input_delay {*}$outside -min 0.0 $mbist_inputs
set_output_delay {*}$outside -max 4.3 $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs
