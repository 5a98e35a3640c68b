# The 140 MHz grade. The 160 MHz grade (signoff/monazite_dem_160.toml) judges the same layout.
include = ["signoff/monazite_dem.limits.toml", "signoff/monazite_dem_project.toml",
  "signoff/monazite_dem_release_files.toml", "signoff/monazite_dem.frozen.toml", "signoff/$feed.toml"]
design = "design.json"

[vars]
feed = "ir_sources"                # IR feeds at the chip's TopMetal2 crossings; ir_sources_ends: strap ends only

# The constraints take the core period from CORE_PERIOD_NS and its setup uncertainty from
# CORE_SETUP_UNCERTAINTY_NS; without them they give the 140 MHz grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TARGETS OF RELEASE 2.0
# Power of the sign-off's own workload run, 10% below release 1.1's 65.94 mW.
[[goal]]
figure = "power_mw"
max = 59.3
