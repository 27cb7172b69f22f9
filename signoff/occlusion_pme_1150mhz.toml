# The 1.15 GHz speed grade: the specification's limits with clk_core at
# 869.6 ps in the functional mode, on the same layout as occlusion_pme
include = ["signoff/occlusion_pme_1150mhz.limits.toml", "signoff/power_sources.toml", "signoff/occlusion_pme.common.toml"]
design = "design_1150mhz.json"

# The build folder, which another run may move with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/occlusion_pme.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1150mhz.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
