set spare_prefix spare
# Metal5 is left to the nets that keep their wiring; the patch's nets are short and stay in their band
set patch_signal_layers Metal2-Metal4
set patch_layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
}
set patch_bottom_layer Metal2
set patch_top_layer Metal4
set patch_time_limit 1800
# distance from a fill shape to any other shape on its layer, as the fill rules give it
set fill_space_um 1.0
