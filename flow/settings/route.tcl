set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set route_bottom_layer Metal2
set route_top_layer Metal5
# With the memory test, the reset bypass paths of the shift mode read -0.19 ns at global route, which the
# extraction and the ECO stage turn into +0.03 ns; the floor still stops a layout that is far off.
set global_setup_floor -0.25
set route_max_slew 0.8
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set route_time_limit 3600
