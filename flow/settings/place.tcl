set signal_layers Metal2-Metal5
set place_density 0.85
set place_setup_margin 0.0
set port_buffer_cell sg13g2_buf_1
set mbist_controller_size {80.0 50.0}
# the function's capture registers take the first two rows by an SRAM's pins, the collar's registers the next three
set collar_first_row 2
# 47 in each 64x64 collar and 50 in each 512x64 one
set collar_register_count 335
set band_repair_passes 2
set band_repair_fanout_max 20
set band_repair_share 0.5
