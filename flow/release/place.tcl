# DENSITY
set place_density 0.60
set place_options {}
