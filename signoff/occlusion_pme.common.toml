# Macros, scan, crossings, allowed netlist items and the ports of the reset,
# clock and scan pins: the part that every configuration shares. The modes
# stand in each configuration, since the functional mode's constraints
# follow its level.

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The reset synchronizers are left out of the scan chains and have no bypass,
# so both resets have the same structure in every mode.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "core reset, asserted synchronously to clk_core at the pin and released through pme_reset_sync, whose first flop alone sees the release at its clear pin"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset, asserted synchronously to pclk at the pin and released through pme_reset_sync, whose first flop alone sees the release at its clear pin"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_config.u_ctrl_send.request", "u_config.u_ctrl_receive.acknowledge",
  "u_config.u_status_send.request", "u_config.u_status_receive.acknowledge",
  "u_always_on.u_core_reset_sync.stage_last", "u_config.u_apb_reset_sync.stage_last"
]
reason = "request and acknowledge toggles of the CTRL and status handshakes, and each domain's synchronized reset level, each into a two-flop pme_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ctrl_send.held", "u_config.u_status_send.held"]
to = ["u_config.u_ctrl_receive.data", "u_config.u_status_receive.data"]
reason = "the held word stays still from the request toggle until its acknowledge, and the receiver loads it only on the synchronized request"

# Ports that the specification leaves unused. Scan ports are not listed,
# because the chains are stitched in the final netlist.
[[allow]]
what = "unread_input"
names = [
  "host_wr_addr[0]", "host_wr_addr[1]", "host_wr_addr[2]", "host_wr_addr[3]", "host_wr_addr[4]", "host_wr_addr[5]"
]
reason = "byte offset within a line, ignored by the host write tap"

[[allow]]
what = "unread_input"
names = [
  "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
  "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]",
  "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]",
  "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]",
  "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]", "desc_data[127]"
]
reason = "reserved descriptor bits"

[[allow]]
what = "unread_input"
names = ["src_rlast"]
reason = "every read is one beat, and RLAST is not checked"

[[allow]]
what = "unread_input"
names = [
  "dst_bid[0]", "dst_bid[1]", "dst_bid[2]", "dst_bid[3]"
]
reason = "AWID carries only the lane, so only BID's lane field is compared"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]"
]
reason = "byte offset within a register, ignored by APB"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "CTRL has two writable bits, and the other registers are read only"

[[allow]]
what = "constant_output"
names = ["src_arlen", "src_arsize", "src_arburst", "dst_awlen", "dst_awsize", "dst_awburst", "dst_wlast"]
reason = "every transfer is one 64-byte INCR beat"

[[allow]]
what = "constant_output"
names = [
  "dst_awid[0]", "dst_awid[1]", "dst_awid[2]", "dst_awid[3]"
]
reason = "AWID is the lane followed by four zero bits"

[[allow]]
what = "constant_output"
names = [
  "src_araddr[0]", "src_araddr[1]", "src_araddr[2]", "src_araddr[3]", "src_araddr[4]", "src_araddr[5]",
  "dst_awaddr[0]", "dst_awaddr[1]", "dst_awaddr[2]", "dst_awaddr[3]", "dst_awaddr[4]", "dst_awaddr[5]"
]
reason = "every address is a line address, aligned to 64 bytes"

# Clocks and scan_en need only their driver, since scan_en is held by case
# analysis in both modes. Each reset has the budget of its own clock's
# interface in both modes: 200 ps for rst_core_n and the APB budget for
# presetn.
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "host_wr_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "src_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dst_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
