# Top level with four zic_zone partitions.
# Specification: IHP SG13G2, core clock 115.2 MHz, ring clock 25 MHz
# asynchronous, scan shift 25 MHz, 0.26 ns setup and 50 ps hold uncertainty.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: 12,000 cells of the top's own logic.
cells = 12000

[limits]
# The 3% static drop of each rail is shared between the levels:
# 1.0% in the top's grid, 2.0% inside each partition.
ir_drop_pct = 1.0

[routing]
# The top routes signals up to TopMetal1; TopMetal2 carries power.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Filter-bank interfaces, timed to clk
[[timing.port]]
name = "fb_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "fb_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Configuration ring, timed to ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

# Frame processing: cycles from a frame's last accepted input to the end of
# the last partition's adaptation, worst frame of the workload run.
[[goal]]
figure = "bench_finish_cycles"
max = 5000

# Memory BIST of all 17 macros in parallel, cycles from start to done.
[[goal]]
figure = "bench_mbist_cycles"
max = 11999

# Outline at RTL freeze: the bounding box of the L that the four 52% zones
# set, W = 1.25 H = 4,442.40 um by 3,553.92 um, notch side H / 2.
[[goal]]
figure = "die_area_um2"
max = 15787935
