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

# macros
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_halo 20.0
set macro_channel_min 60.0
set macro_channel_rows_min 40.0
set north_band_share 0.42
set engine_band_share 0.38
set window_south_gap 30.24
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
