=======
bench-1
=======

The first run of the bench on the whole RTL through the sign-off command::

  signoff run signoff/zic_top.toml --only lock,design,bench,mutants

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 47 s
  FAIL  mutants      1 of 2 items passed, 387 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  figures: bench_finish_cycles=3260 bench_mbist_cycles=10254

All twelve runs pass, and every output of the workload (3,840 words over 30
frames) equals the model's. The worst frame takes 3,260 cycles from its last
input to the last zone's last coefficient write, against the specification's
5,000. MBIST of all 17 macros takes 10,254 cycles against 12,000.

Eight mutants of the general draw survived. Two change the MBIST sequence in
one zone (the March ending after one background, and the zones starting
before ``bist_start``), which the MBIST run could not see because the top's
``bist_done`` waits for every zone. One turns zone 2's adapt mode 2 into mode
0, which no case exercises in that zone. Three are registers without a reset
that matter only when a reset falls in the middle of activity, one inverts a
BIST address bit (which a fault-free March does not notice), and one inverts
a clock gate's clock. The bench gains tests for the first kinds; the control
draw passed.
