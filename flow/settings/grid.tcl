# rails and straps
set rail_width 0.44
set strap_layer Metal5
set top_layer TopMetal1
set top_width 4.0
set top_pitch 75.6
set top_spacing 4.0

# straps over the SRAMs, close enough to cross each of their supply pins
set macro_strap_width 2.0
set macro_strap_pitch 9.0
set macro_strap_offset 3.0
