# The sign-off timer reads up to 0.3 ns more than the flow's extraction on a few weak cells with long wires
# (run r13), so the ECO aims at 0.3 ns of margin.
set eco_setup_margin 0.30
set eco_hold_margin 0.10
