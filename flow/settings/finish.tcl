# fill without decap cells, whose Metal1 breaks the kit's rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set extraction_rules rcx_patterns.rules
# capacitance of the extracted parasitics by corner, as the sign-off extraction takes it
set corner_capacitance_scale {slow 1.12 fast 0.88}
