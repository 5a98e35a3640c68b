# The release's final layout and netlist, which both speed grades judge.

[files]
synth = "build/synth/monazite_dem.v"
def = "build/final/monazite_dem.def"
gds = "build/final/monazite_dem.gds"
