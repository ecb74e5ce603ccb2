=======
bench-7
=======

Two one-line changes of the ring node's status mirror passed every bench
run although each changes what a read returns at the top's ports:

* the snapshot of ``cfg``, ``cfg_valid`` and the status taken on every
  ``clk`` cycle while ``ring_up`` (``rtl/zic_ring_node.sv``, the snapshot's
  condition with ``|`` for ``&``), so that the ring side captures a bus that
  changes under it,
* ``status_copy`` loaded on every ``ring_clk`` cycle but the capture
  (the capture's condition inverted).

Both let a read return a change of the core's status earlier than the
mirror's handshake allows. No bench run timed a status read against the
change it reports, so neither was seen. Commit a8bfe4c adds that test; the
RTL is unchanged.

Test
====

The ``registers`` run goes on to a test of the status mirror
(``run_mirror``, also selected alone by ``+test=mirror``). The sign-off
command takes at most 12 bench runs, and a thirteenth entry failed its
design check (``bench/runs: 13 runs (at most 12)``), so the test has no
plusargs entry of its own. Node 0 reads ``TAG_ERRORS`` back to back, one
packet every 4 ``ring_clk`` cycles, while 160 frame attempts are dropped at
random phases (a tag 0, then a wrong tag). The bench takes each drop's
``clk`` edge from its ingress model and each read's sampling edge from its
ring driver, and a read fails if it counts a drop before the fourth
``ring_clk`` rising edge after the next ``clk`` edge, or misses a drop older
than 12 ``ring_clk`` cycles. It reads only the ports. *Torpoint-ZIC
Interface*, section "Writes and reads of core registers", now gives the
earliest read.

Results
=======

Verilator builds of the bench with the sign-off command's options, and
``signoff run signoff/zic_top.toml --only bench -j 3``, with each change
applied to a copy of the ring node in turn::

  RTL unchanged   mirror: 609 reads, 160 drops, each first read at ring_clk edge 4 to 12 after the clk edge that follows the drop
                  BENCH PASS
  snapshot        FAIL bench 15 of 16; run/test=registers,ring_phase_ns=17.9: ERROR mirror: TAG_ERRORS reads 9 at 798977.9 ns,
                  so it counts the frame dropped at 798894.2 ns at ring_clk edge 2 after the next clk edge, earlier than edge 4
  status_copy     FAIL bench 15 of 16; run/test=registers,ring_phase_ns=17.9: ERROR mirror: TAG_ERRORS reads 2 at 794817.9 ns,
                  so it counts the frame dropped at 794745.1 ns at ring_clk edge 2 after the next clk edge, earlier than edge 4

.. list-table:: Failing reads
   :header-rows: 1

   * - RTL
     - ``registers`` run
     - ``+test=mirror`` alone
   * - unchanged
     - 0
     - 0
   * - snapshot every cycle
     - 25
     - 15
   * - ``status_copy`` on every cycle
     - 24
     - 26

On the unchanged RTL the test also passed at ``ring_clk`` phases of 13.37,
17.9, 3.1 and 29.5 ns, at 12 further seeds and phases, and at ``clk`` periods
of 7.5, 10 and 12.5 ns. Each change failed at every phase and seed tried
(13 to 33 failing reads). The earliest first read came exactly at edge 4, so
the lower bound is tight. ``signoff run signoff/zic_top.toml --only
lock,design,bench`` on the unchanged RTL passed bench 16 of 16.

Not covered
===========

* The test was not run on the netlists in this run. The top's gatesim
  check of signoff-14 ran the ``registers`` run on the netlists, and it
  passed.
* Zero-delay simulation cannot show a torn capture, so the snapshot change
  is caught only because its value arrives early.
* Only node 0's status is timed. A zone's status cannot be changed at a
  known ``clk`` edge from the ports, so a change of the same kind that only
  the zone's node had would not be seen by this test.
* The late bound is the documented 12 ``ring_clk`` cycles. On the RTL the
  first read came no later than edge 12, so a small extra delay would pass.
* The bench cannot reference names inside the design (the design check
  rejects them), so the rule that the snapshot holds while the handshake is
  open is not asserted directly.
