set cap_margin 25
# The extracted wires of the butterfly's product paths, about 40 cells deep, add about 0.45 ns to the placement's
# estimate, and a margin of 0.10 ns left them at -0.07 ns on release 2.1's first layout (run r36).
set setup_margin 0.40
set hold_margin 0.10
set rebuffer_chain_min 4
