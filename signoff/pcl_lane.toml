include = "signoff/pcl_lane.limits.toml"
design = "designs/pcl_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcl_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "func_iso"
sdc = ["constraints/pcl_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pcl_lane.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/pcl_lane.sdc"]
vars = { MODE = "mbist" }

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# LANE PORT BENCH
[[extra_bench]]
top = "pcl_lane_tb"
files = ["tb/pcl_lane_tb.sv"]
plusargs = ["+seed=1"]

# LANE PORTS
# Each port has 60% of the period outside the lane, in every mode.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# TEST PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test-only logic: its clock gates and scan flops take scan_en, and test_mode stays a lane pin only for the common test interface"
