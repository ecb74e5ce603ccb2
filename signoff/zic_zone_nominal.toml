# Zone power at the nominal frame rate, over one frame period in steady
# state: from the first input of the bench's second frame to the first
# input of its third, each input 450 clk cycles after the last. The run
# stops after three frames, since a gate-level simulation of the whole
# nominal run passes the power check's 40 minutes.
include = "signoff/zic_zone.toml"

[power]
workload = "+test=nominal +frames=3"
from_ns = "nominal_from_ns"
to_ns = "nominal_to_ns"
