# fill without decap cells, whose Metal1 breaks the kit's rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set extraction_rules rcx_patterns.rules
