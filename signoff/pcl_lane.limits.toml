kind = "block"
kit = "asap7"
cells = 52000                     # twice the lane estimate of 26,000

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5                 # lane share of 2.4% at peak power

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func", "func_iso", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# 83.808 x 224.640 um, the die that gives 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18827
