=========
gatesim-1
=========

The cause of the zone's failing gate-level runs from random start seed2 in
signoff-1 (zone 0's second frame wrong in five runs, on both netlists).

The zone's bench is the top's bench, so the top around the zone is
simulated as RTL. The bench holds ``rst_n`` low from time 0. With seed2 the
top's reset synchronizer output ``u_core_reset.release_n`` starts at 0, so
the core reset is low from the start and never falls. Ordinary flops still
take the reset on their clock edges, but the 32 entries of the seat-energy
table S in ``zic_energy`` (1,024 flops) sit behind their own clock gates,
which stay closed during reset. They see neither a falling reset nor a
clock edge and keep their random start values, against the interface's
rule that S is zero after ``rst_n``. The first write of each entry is a
read-modify-write of that value, so at the end of frame 0 seat 0 counted as
quiet in 4 of 8 groups instead of 8, its silent flag stayed 0, and zone 0
did not adapt in frame 0. Setting ``release_n`` or the S words to 0 at time
0 removed the failure; in silicon the level-sensitive reset clears S.

The fix opens each entry's clock gate while the reset is asserted, so the
existing reset branch clears it on a clock edge; it adds no flop. The zone's
power table in ``zic_nlms`` has the same structure and failed seeds 2 to 5
in a random-start RTL run. With both changes the zone's 48 gate-level runs
(12 runs from four starts) pass on the synthesized and the final netlist,
against 43 of 48 before, and a random-start RTL workload passes from seeds
1 to 8, against 3 of 8. The changes are kept as ``runs/gatesim-1.patch``
until they join the RTL with a full build, because the zone's change alters
its routed netlist.

Also seen: every top-level gate-level run of signoff-1 stops at 4 ns on the
SRAM wrapper's one-request assertion (``zic_sram.sv`` line 56), which is
checked on the first clock edge before the reset has acted, when random
port enables can both be 1. The assertion needs to wait for the reset; this
is not fixed yet.
