# The compact derivative: the release's synthesized netlist laid out in the second chip's slot (make layout
# VARIANT=compact, in build/compact), judged at 160 MHz only with the 160 MHz grade's design file.
include = ["signoff/monazite_dem_compact.limits.toml", "signoff/monazite_dem_project.toml",
  "signoff/monazite_dem_compact.frozen.toml", "signoff/$feed.toml"]
design = "design_160.json"

[vars]
feed = "ir_sources_compact"        # IR feeds at the chip's TopMetal2 crossings; ir_sources_compact_ends: strap ends only

[files]
synth = "build/compact/eco/synth/monazite_dem.v"
def = "build/compact/final/monazite_dem.def"
gds = "build/compact/final/monazite_dem.gds"

# The same constraints as the release's 160 MHz grade, with the core period and its setup uncertainty (3%) set.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.25", CORE_SETUP_UNCERTAINTY_NS = "0.1875" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
