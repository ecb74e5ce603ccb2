# The top's sign-off configuration, shared by zic_top.toml (every check,
# the kit's main DRC rules), zic_top_drc.toml (DRC with the extra rules) and
# the power configurations. Each names the zone's views itself, since the
# power configurations count the zones at runs of their own.
include = "signoff/zic_top.limits.toml"
design = "design.json"

# The flow's results; the ECO sets stage to judge the parasitics of a
# routed database before its final stage
[vars]
results = "build/zic_top/flow/results/ihp-sg13g2/zic_top/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zic_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/zic_top_mbist.sdc"]

# Scan shift keeps the functional budgets
[[timing.port]]
name = ["fb_in_*", "fb_out_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# The tester keeps the zones' 40% less 2.0 ns for the wire from the hub
# to the scan ports (specification, section "Timing budgets")
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.47]
output_ns = [0.0, 1.47]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[timing]
max_delay_ns = 8.68

# Raw resets into the top's own reset synchronizers and into each zone
# The zones synchronize both resets themselves
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_zone0.rst_n", "u_zone1.rst_n", "u_zone2.rst_n", "u_zone3.rst_n", "u_zone0.ring_rst_n", "u_zone1.ring_rst_n", "u_zone2.ring_rst_n", "u_zone3.ring_rst_n"]
modes = ["func", "mbist"]
reason = "each zone passes rst_n and ring_rst_n through its own zic_reset_sync in each domain; the zone's sign-off judges those chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each raw reset is asserted asynchronously and released through zic_reset_sync in its own domain"

# Shift mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands each raw reset straight to the registers so that the tester controls it"

# Tester BIST start
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "bist_start is asynchronous and passes the zic_sync two-flop synchronizer u_bist_start_sync"

# Ring node request channel and status mirror handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_node/req", "u_node/ack", "u_node/mirror_req", "u_node/mirror_ack"]
reason = "four-phase request and acknowledge levels, each through a zic_sync two-flop synchronizer"

# Each domain's synchronized reset seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/release_n", "u_ring_reset/release_n"]
reason = "each synchronized reset is synchronized again into the other domain by zic_sync"

# Data held under the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_node/held_kind", "u_node/held_address", "u_node/held_data", "u_node/response", "u_node/snapshot_cfg", "u_node/snapshot_cfg_valid", "u_node/snapshot_status"]
reason = "held request, read word and status snapshot, captured only on the synchronized request or acknowledge"

# Scan, added by the flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"
