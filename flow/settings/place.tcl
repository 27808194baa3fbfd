set signal_layers Metal2-Metal5
set place_density 0.75
set place_setup_margin 0.0
