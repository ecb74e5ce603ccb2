# Zone partition (four identical instances of zic_zone in zic_top).
# Specification: IHP SG13G2, core clock 115.2 MHz, ring clock 25 MHz
# asynchronous, scan shift 25 MHz, 0.26 ns setup and 50 ps hold uncertainty.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: 16,000 cells per partition, with one lane.
cells = 16000

[limits]
# The 3% static drop of each rail is shared between the levels:
# 2.0% inside the partition, 1.0% in the top's grid above it.
ir_drop_pct = 2.0

[routing]
# Partitions route signals on Metal1 to Metal5; their grid uses Metal5
# and TopMetal1.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the routed zone's cells and its three macros at the
# specification's 52% utilization, 1,302.72 x 1,622.88 um.
[[goal]]
figure = "die_area_um2"
max = 2114159
