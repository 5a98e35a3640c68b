# OUTLINE
# Outline at RTL freeze: 1,071,015 um2 of cells (flops counted as scan flops) and
# 570,676 um2 of macros at 52% give a core of 2,182.56 x 1,447.74 um in a die of
# 2,205.60 x 1,470.42 um.
set core_utilization 0.52
set core_aspect 1.5
set core_rows 383
set core_sites 4547

# MACRO CHANNELS
# Stacked SRAMs with 40 um pin channels have failed global routing on this kit where 80 um
# passed, so every pin channel is 80 um deep. The soft blockage in front of each macro's
# pins reaches 20 um beyond its halo.
set survivor_channel 80.0
set buffer_channel 80.0
set survivor_pin_escape 20.0
set buffer_pin_escape 20.0

# PORTS
# The chip's floorplan holds every port where release 1.1 has it (written from its final DEF).
set pin_reference [file join $flow_dir floorplan_release_1_1.txt]
