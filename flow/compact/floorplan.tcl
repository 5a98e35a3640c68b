# OUTLINE
# The die is the second chip's slot, 1,950.00 x 1,300.00 um. The core is whole sites and
# rows from the release's margins, 4,014 sites by 337 rows (1,926.72 x 1,273.86 um), so
# the leftover goes to the east (0.24 um) and north (3.46 um) margins.
set die_size {1950.00 1300.00}
set core_rows 337
set core_sites 4014

# MACRO CHANNELS
# The first global route overflowed where the burst buffers' own registers, with no room
# between the 20 um bands of a shared channel, were placed across the column and wired round
# it. Bands of 10 um there leave 42.7 um of rows between the facing buffers, against 22.7 um.
# The column's end channels carry about twice the release's nets through their mouths, so
# each takes 20 um from the gap between the pairs, which keeps 200 um for the west ports.
set survivor_channel 100.0
set buffer_channel 80.0
set survivor_pin_escape 20.0
set buffer_pin_escape 10.0

# PORTS
# Each edge keeps the order of release 1.1's ports, in the bands of this outline.
set pin_order_reference [file join $flow_dir floorplan_release_1_1.txt]
