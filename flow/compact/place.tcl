# DENSITY
# The placer sees cells at about 0.60 of its free area, 0.43 in the release.
set place_density 0.65
