# FILL
# Fill cells only: the kit's decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
