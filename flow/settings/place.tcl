set signal_layers Metal2-Metal5
set place_density 0.82
set place_setup_margin 0.0
set port_buffer_cell sg13g2_buf_1
set mbist_controller_size {80.0 50.0}
# 38 in each 64x64 collar and 41 in each 512x64 one
set collar_register_count 272
