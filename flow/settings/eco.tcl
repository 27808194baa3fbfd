set eco_setup_margin 0.25
set eco_hold_margin 0.10
# The routed layout had room (60% of the core in cells), and the tool's default price of area stopped the setup
# repair 0.07 ns short.
set eco_area_per_period 20
set eco_max_slew 0.8
set eco_rounds 2
