include = ["signoff/occlusion_pme.limits.toml", "signoff/power_sources.toml", "signoff/occlusion_pme.common.toml"]
design = "design.json"

# The build folder, which another run may move with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/occlusion_pme.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"
