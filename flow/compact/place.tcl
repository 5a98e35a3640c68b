# DENSITY
# The placer sees cells at about 0.60 of its free area, 0.43 in the release. Cells swell
# where the global routes are congested, because the first global route overflowed at the
# mouths of the south survivor memories' pin channels.
set place_density 0.65
set place_options {-routability_driven}
