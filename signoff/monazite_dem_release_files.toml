# The release's final layout and its netlist after synthesis, which both speed grades judge. The layout is an
# ECO on release 3.1's (eco/eco.mk), so its netlist after synthesis is release 3.1's with the ECO's patch.

[files]
synth = "build/eco/synth/monazite_dem.v"
def = "build/final/monazite_dem.def"
gds = "build/final/monazite_dem.gds"
