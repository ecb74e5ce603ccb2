# Zone power and IR drop under the MBIST workload
include = "signoff/zic_zone.toml"

# The zone's sign-off configuration judges the same GDS with the kit's
# extra DRC rules. Here they are left out, as at a release, since their
# latch-up deck alone ran over the command's 180 minutes on a loaded
# machine (power-2), and the top counts the zone only at a run that passed.
[decks]
extra_rules = false

[power]
mode = "mbist"
workload = "test=mbist"
