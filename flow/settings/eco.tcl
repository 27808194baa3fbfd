set eco_setup_margin 0.05
set eco_hold_margin 0.10
