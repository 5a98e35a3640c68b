# The 160 MHz grade: the same layout as the 140 MHz grade (signoff/monazite_dem.toml), judged with the core
# clock at 6.25 ns. Its design file differs from design.json in the core clock's period alone (make design-grades).
include = ["signoff/monazite_dem_160.limits.toml", "signoff/monazite_dem_project.toml",
  "signoff/monazite_dem_release_files.toml", "signoff/monazite_dem.frozen.toml", "signoff/$feed.toml"]
design = "design_160.json"

[vars]
feed = "ir_sources"                # IR feeds at the chip's TopMetal2 crossings; ir_sources_ends: strap ends only

# The same constraints as the 140 MHz grade, with the core period and its setup uncertainty (3%) set, so that
# the crossing, reset and scan bounds follow the period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.25", CORE_SETUP_UNCERTAINTY_NS = "0.1875" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TARGETS OF THE 160 MHZ GRADE
# Power of the sign-off's own workload run: release 2.0's energy per symbol (53.95 mW x 160/140 = 61.7 mW),
# with 5% for the closure's upsizing and copied registers.
[[goal]]
figure = "power_mw"
max = 64.7
