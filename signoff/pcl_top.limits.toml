kind = "block"
kit = "asap7"
cells = 28000                     # twice the top estimate of 14,000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.9                 # top share of 2.4% at peak power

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

# APB CLOCK
[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# HEADER LINK
[[timing.port]]
name = "hdr_*"
modes = ["func", "func_iso", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# MATCH LINK
[[timing.port]]
name = "match_*"
modes = ["func", "func_iso", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# APB
[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_header"
max = 2.0

[[goal]]
figure = "bench_cycles_per_header_two_lanes"
max = 4.0

# OUTLINE
# 365.904 x 440.640 um, the die that gives 54% starting utilization with the lanes counted as macros
[[goal]]
figure = "die_area_um2"
max = 161232
