include = "signoff/pcl_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcl_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "func_iso"
sdc = ["constraints/pcl_top.sdc"]
vars = { MODE = "func_iso" }

[[mode]]
name = "shift"
sdc = ["constraints/pcl_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/pcl_top.sdc"]
vars = { MODE = "mbist" }

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "pcl_lane"
lef = "build/lane/views/pcl_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/pcl_lane_SS.lib", typical = "build/lane/views/pcl_lane_TT.lib", fast = "build/lane/views/pcl_lane_FF.lib" }

# PORTS
# Every port has at least 40% of its clock's period outside, in every mode.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain changes clock twice, core_clk to pclk and back to its last flop, through a lock-up latch open while the launching clock is low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored, as the interface note states"

[[allow]]
what = "unread_input"
names = ["hdr_data[114]", "hdr_data[115]"]
reason = "reserved bits of the header word"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["match_data[33]", "match_data[34]", "match_data[35]", "match_data[36]", "match_data[37]", "match_data[38]", "match_data[39]", "match_data[40]", "match_data[41]", "match_data[42]", "match_data[43]", "match_data[44]", "match_data[45]", "match_data[46]", "match_data[47]", "match_data[48]", "match_data[49]", "match_data[50]", "match_data[51]", "match_data[52]", "match_data[53]", "match_data[54]", "match_data[55]", "match_data[56]", "match_data[57]", "match_data[58]", "match_data[59]", "match_data[60]", "match_data[61]", "match_data[62]", "match_data[63]"]
reason = "bits 63:33 of the match word are zero, as the interface note gives the word"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_table_loader.ack_q"]
reason = "request and acknowledge of the table access handshake, each taken through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the raw core reset reaches only its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "the raw APB reset reaches only its reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write_q", "u_apb.hold_table_q", "u_apb.hold_reg_q", "u_apb.tbl_cmd_q", "u_apb.hold_data_q"]
reason = "the access is held on the pclk side while the request is up, and the loader copies it only once its request synchroniser shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_table_loader.reply_error_q", "u_table_loader.reply_data_q"]
reason = "the reply is held on the core side while the acknowledge is up, and the APB side takes it only once its acknowledge synchroniser shows it"
