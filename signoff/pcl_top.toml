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

# SCAN PORTS
# Outside shift the scan inputs only reach scan-enable muxes held by case analysis, and the scan
# outputs are test-only, so they are held to a nominal 100 ps.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_iso", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# OTHER PORTS
# In shift every port is timed against the 10 ns period with at least 40% of it outside.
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
reason = "each top chain changes from pclk to core_clk flops through a lock-up latch open while pclk is low"
