set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set route_bottom_layer Metal2
set route_top_layer Metal5
set global_setup_floor -0.10
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set route_time_limit 3600
