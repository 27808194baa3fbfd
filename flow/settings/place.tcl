set signal_layers Metal2-Metal5
set place_density 0.75
