# outline
set core_utilization 0.54
set core_aspect 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78

# tracks on Metal1 to Metal5, on the cells' own grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set pin_layer Metal4
set pin_width 0.26
set pin_depth 1.0
set pin_corner_keepout 40.0
# The south pins stand east of the window store, over the only rows along that edge, so that each input's
# buffer can stand at its pin; no row is left under the window store.
set south_pin_span {860.0 1600.0}

# highest density of logic in the south band east of the window store through global placement; at 0 it
# holds only the south inputs' buffers, put there after it (flow/place.tcl)
set south_east_density 0

# macros
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_halo 20.0
set macro_channel_min 60.0
set macro_channel_rows_min 40.0
# lower edge of each SRAM, in cell rows above the core's lower edge
set macro_rows {
  u_sweep0.u_ram 154
  u_sweep1.u_ram 154
  u_twiddle.u_ram 131
  u_reference.u_ram 131
  u_work0.u_ram 55
  u_work1.u_ram 55
  u_window.u_ram 8
}
set macro_orientations {
  u_sweep0.u_ram MX
  u_sweep1.u_ram MX
  u_twiddle.u_ram R0
  u_reference.u_ram R0
  u_work0.u_ram MX
  u_work1.u_ram MX
  u_window.u_ram MX
}

# port, tie and repair buffers that placement adds
set utilization_tolerance 0.04
