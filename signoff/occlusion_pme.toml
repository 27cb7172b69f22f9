# The specification's level at 1.05 GHz, judged on the layout of the
# 1.15 GHz speed grade
include = ["signoff/occlusion_pme.limits.toml", "signoff/power_sources.toml", "signoff/occlusion_pme.common.toml"]
design = "design.json"

# The build folder, which another run may move with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/occlusion_pme.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
