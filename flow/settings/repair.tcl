set cap_margin 25
set setup_margin 0.10
set hold_margin 0.10
set rebuffer_chain_min 4
