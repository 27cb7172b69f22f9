# Release 1.2: the ECO on release 1.1's routed database. The limits and the
# shared checks are release 1.1's. The design is the patched copy that make
# writes under the build folder, and the layout is the ECO stage's.
include = ["signoff/occlusion_pme.limits.toml", "signoff/power_sources.toml", "signoff/occlusion_pme.common.toml"]
design = "$build/eco/design.json"

# The build folder, which another run may move with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/synth/occlusion_pme.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The start is release 1.1's final layout as make builds it from this
# checkout, which the ECO stage checks against run r87's checksum. The
# patch changes the next state of eight scheduler registers. Their old
# cones are mended where they stand, so no start cell is removed or moved
# and the tree keeps every cell and sink, and no entry needs an exception.
# The reset pins' buffers are rewired where they stand too.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Goals of the patch, set before its first run. The changed registers' new
# cones read the completion register, cpl_ready and the arm state, about
# 25 gates in all, and their old cones are about as large. Timing repair
# may add a few buffers on the changed nets. Each new or removed cell
# reroutes its output net and one or two input nets, and the reset pins
# reroute seven nets.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

# Setup at SS may lose at most 2 ps against release 1.1 (+6.8 ps, run r87).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0048
