=======
bench-6
=======

A ``W_CMD`` that met the assertion of ``rst_n`` could be answered OK and then
dropped. The ring side of each node sees the core's reset through a two-flop
synchronizer, 2 to 3 ``ring_clk`` edges late, while the core side resets at
once. A ``W_CMD`` answered OK in that lag was launched and cut off when
``core_up`` fell, or, when ``core_up`` fell between the decision and the
status edge, never launched, so ``W_STATUS`` bit 1 kept the previous read's 1
and ``W_RDATA`` returned another weight's word. Commit 1f803ef mends it in the
top's node, and this run adds the bench test that shows the fault and the
mend.

Test
====

The ``core_reset`` run now goes on to a sweep of ``W_CMD`` against the
assertion of ``rst_n`` (``run_command_reset`` in the bench, also selected
alone by ``+test=command_reset``). The sign-off command takes at most 12 bench
runs, so the sweep has no plusargs entry of its own. Node 0 samples the
``W_CMD``'s status byte from 34 ns before to 156 ns after the assertion, in
20 steps of 10 ns (a quarter ``ring_clk`` cycle), and a send slot is skipped
where the reset edge would fall within 0.5 ns of a clock edge. Each step has
two trials:

* a write: ``W_ADDR``, ``W_DATA0`` to ``W_DATA3`` with a word that is not the
  default, then ``W_CMD`` 0x01,
* a read after a finished read of another address: weight x is written and
  read (``W_STATUS`` 0x02 with its word), ``W_ADDR`` is set to y at its
  default, then ``W_CMD`` 0x02.

Each trial checks the answer, reads ``W_STATUS`` and ``W_RDATA0`` to
``W_RDATA3`` while ``rst_n`` is held and again after the reload, and reads
the weight. A status byte sampled after the assertion must be answered BUSY,
or the command must be carried out after the reload, and a BUSY command must
leave ``W_STATUS`` bit 1 and ``W_RDATA`` as they were. An OK must clear bit
1. Six writes of ``MU`` to zone 0, sampled by node 1 from 6 to 106 ns after
the assertion, must be read back from the ring copy after the reload. The
status edges of every trial were compared with the node's status stage in a
scratch build with a bound probe, which is not part of the bench.

Results
=======

``signoff run signoff/zic_top.toml --only bench`` on the bench of commit
8ee4043, with the RTL of e6efe01 copied over the ring node, the top and the
zone, and on the RTL of 1f803ef::

  e6efe01  FAIL bench 15 of 16; run/test=core_reset: command_reset: 46 trials, 24 failed
  1f803ef  PASS bench 16 of 16; command_reset: 46 trials, 0 failed; rtl_simulation_s 23.0

.. list-table:: Trials on the RTL before the mend (e6efe01)
   :header-rows: 1

   * - status byte after ``rst_n``
     - kind
     - answer
     - ``W_STATUS`` before, held, after
     - failure
   * - 6 to 76 ns, 8 steps
     - write
     - OK
     - 02, 00, 00
     - weight at 0x40000000 after the reload, the write was dropped
   * - 6 to 76 ns, 8 steps
     - read
     - OK
     - 02, 00, 00
     - bit 1 never rises after the reload
   * - 86 to 116 ns, 4 steps
     - write
     - OK
     - 02, 02, 02
     - bit 1 not cleared, and the write was dropped
   * - 86 to 116 ns, 4 steps
     - read
     - OK
     - 02, 02, 02
     - reads 0x02 with the earlier word while ``rst_n`` is held

On the old RTL the steps from -34 to -4 ns were answered OK and abandoned,
those from 126 ns answered BUSY, and the six ``MU`` writes were answered OK
and kept. On 1f803ef every step from -34 to -4 ns is answered OK and
abandoned (``W_STATUS`` 0x00 while held and after the reload), every step from
6 ns is answered BUSY with ``W_STATUS`` 0x02 and the earlier word unchanged,
and the six ``MU`` writes are kept. The sweep adds 1.1 to 2.1 s to the run.

Not covered
===========

* The mended RTL answers every late ``W_CMD`` BUSY, so the other allowed
  outcome, OK and carried out after the reload, is never exercised.
* The case of a command that completed before the reset was never hit; at
  -34 ns the read had not finished on either RTL.
* The ``MU`` trials read the ring copy back, not the value that the core
  applied, and they pass on the old RTL too.
* The 10 ns grid with one ``clk`` phase per step does not resolve the edges
  of the old failure window finer than 10 ns; run probe-3 sweeps them in
  1 ns steps over 20 phases.
* ``W_STATUS`` bit 0 is checked about 8 ``ring_clk`` cycles after the
  assertion at the earliest.
* Simulation is zero-delay RTL. A status edge that meets the assertion
  within a flop's setup window is not simulated, and the mend relies on one
  register (the status byte's busy bit) deciding both the answer and the
  launch.
