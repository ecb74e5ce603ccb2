=======
bench-3
=======

The bench after two changes, both in the testbench alone::

  signoff run signoff/zic_top.toml --only lock,design,bench,coverage,mutants

::

  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_finish_cycles=3260 bench_mbist_cycles=10254

Test mode phase
===============

The ``resets`` run now ends with a phase in test mode. Both resets are
asserted, ``test_mode`` is set while they are held, and both are released,
so the reset synchronizers are bypassed and every clock gate is open. All
four zones get the same settings (MU 16, DELTA 1, ADAPT_MODE 1) and four
frames in which every microphone of a band carries the same sample, with
bands alternating between full scale and near silence. Frame 0 is checked
against the model, frames 1 to 3 zone against zone, because the open gates
let the normalizer leave the model. The phase then leaves test mode under
reset and runs one workload frame against the model.

This catches mutant 4 of bench-2 (one power register of zone 0 clocked on the
falling edge), which shows only while that register's gate is open. The
general draw is now 26 of 30 against 26 needed; control logic stays 17 of 20.
The survivors 8, 11, 15 and 17 keep the reasons given in bench-2. The
current draw numbers them 9, 11, 15 and 17, and the survivor table of
bench-4 gives each one's test or reason.

Coverage, lines and branches:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - zic_top
     - 99.8% (1,141 of 1,143)
     - 99.8% (452 of 453)
   * - zic_zone
     - 99.7% (688 of 690)
     - 99.7% (301 of 302)

Not reached: the collar's fail flag (``zic_bist_collar.sv`` lines 91 and 92),
which needs a faulty macro. The kit's memory models are fault-free and the
bench does not reach inside the design.

Ring reset probe
================

A probe had found that a packet meant to enter in the last ring cycle of a
lone ``ring_rst_n`` was answered OK at ring phases 3.3, 5.5, 32.5 and 37.4 ns.
Waveforms showed that the probe never entered in that cycle. The bench's
random packet thread shared the ring queue with the reset task and was not
stopped for this case, so the probe went in behind a queued packet, three or
four ring cycles after the release, when the node's copies were already
valid. Answering OK was then correct. At 29.5 ns the probe entered alone, was
dropped with the node still in reset, and was lost, as the interface
specifies.

The bench now holds the random thread during the probe's pulse, puts the
probe at the front of the queue, and fails the run if the probe did not enter
in the last reset cycle (seen to fail once with the hold removed). With
seeds 3, 7 and 11 the ``resets`` run passes at every ring phase from 0.5 to
39.5 ns in 1 ns steps and at the four phases above, 42 of 42 each, against
36 or 37 of 42 before.

Still open: in one sweep before the change (seed 11, 3.3 ns), Verilator
updated no ring-clock flop on one ``ring_clk`` edge that fell exactly when a
bench wait woke up (a clock edge plus ``#0.1``). A wait of ``#0.11`` removed
it, so it is a scheduling effect of the bench, not of the RTL, but any run
whose wait lands on a ring edge can hit it.
