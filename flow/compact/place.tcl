# DENSITY
# The placer sees cells at about 0.60 of its free area, 0.43 in the release, and the tree,
# hold and repair cells bring the final cells to about 67% of it. One site of padding on each
# cell (about 8% at a mean width of 5.9 um) keeps most of that room in every bin, at a target
# density of 0.70.
set place_density 0.70
set place_options {-pad_right 1}

# PIN REGISTERS
# Each SRAM's pin registers stay just beyond the band in front of its pins, in a region that
# they fill to about half, which leaves room among them for the hold cells on the pins.
set pin_register_fill 0.5

# CHANNEL DENSITY
# The channels at the column's ends carried twice the release's nets through their mouths,
# with 329 logic cells of the lanes and the scheduler in the south one. Outside the pin
# registers' regions they are held to half density, for the traceback engines.
set channel_max_density 50
