# Occlusion-PME, speed grade 1.15 GHz: the limits of the level
# occlusion_pme_1150mhz. They are the specification's limits for
# occlusion_pme with one change: clk_core runs at 1.15 GHz (869.6 ps) in
# the functional mode. The chip's clock tree, its port budgets (the same
# absolute delays, since the neighbouring blocks' launch and capture paths
# do not speed up with this one), the uncertainty, the outline in the chip's
# floorplan, the grid's IR budget and every other bar stay as they are.
# Corners are the kit's SS, TT and FF. Setup is judged at SS (0.63 V, 100 C)
# and hold at FF, with 5% OCV.

kind = "block"
kit = "asap7"

# Ceiling, not a target: twice the planned 82,000 cells at four lanes.
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop assumes 3 mW for each 128x64 macro and 5 mW for the
# descriptor RAM. Sign-off adds macro_mw to the power of the macro's own
# timing view at the workload, so no macro may count less than its figure.
# The regfile view carries 1.345 pJ on each edge of both clock pins, about
# 5.3 mW at the workload at 1.05 GHz and 5.8 mW at 1.15 GHz, more than
# 3 mW. Sign-off takes only a figure above zero, so the regfile gets
# 0.01 mW, the least that is added to any macro. The tag and descriptor RAM
# views carry about 2.8 mW at 1.05 GHz, so each gets its whole figure on top.
[power]
macro_mw.fakeregfile_128x64 = 0.01
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# Clocks. The scan-shift entry comes first, so that shift is not held to
# the functional period.
[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8696
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode, from the mean clock arrival at the
# registers. Inputs and outputs of one interface share an entry.
[[timing.port]]
name = "host_wr_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dst_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained copy throughput: 0.2 lines per cycle per lane in each
# direction (0.8 at four lanes). The workload run prints
#   FIGURE lanes N
#   FIGURE read_lines_per_kcycle N    (R beats accepted per 1000 cycles)
#   FIGURE write_lines_per_kcycle N   (W beats of copied lines per 1000 cycles)
# over a steady-state window of whole 5-cycle issue periods.
[[goal]]
figure = "read_lines_per_kcycle_per_lane"
value = "bench_read_lines_per_kcycle / bench_lanes"
min = 200

[[goal]]
figure = "write_lines_per_kcycle_per_lane"
value = "bench_write_lines_per_kcycle / bench_lanes"
min = 200

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# Outline, fixed at RTL freeze: a 2:1 die whose core starts at 62%
# utilization with the three-lane netlist (core about 38,740 um2).
[[goal]]
figure = "die_area_um2"
min = 40600
max = 40680

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
