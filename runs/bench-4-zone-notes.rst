==================
bench-4 zone notes
==================

The zone's mutants check draws its mutants inside ``dut.u_zone0`` and runs the
top's bench. With the bench of bench-3 it left seven survivors. Each was traced
to what the top's ports and the registers of *Torpoint-ZIC Interface* can show
in the cases that the interface specifies. One new phase went into the
``ring_reset`` run. It catches none of the seven, and all seven keep a written
reason, which is an argument and not a proof.

Ring reset at a commit
======================

The ``ring_reset`` run now ends with two writes of zone 0's ``ADAPT_MODE``
that ``ring_rst_n`` cuts. The first reset is asserted 1 ns after the
``ring_clk`` edge at which node 1 commits the write, so the core never sees
the request. The second is asserted 25 ns after that edge, when the core has
already taken it. The bench sends each write in a ring cycle whose commit edge
lies at least 2 ns before a ``clk`` edge. After the reload it reads the ring
copy, sends one frame and compares zone 0's ``STATUS`` bit 1 with the mode in
the copy. Until now the run only read the ring copy after such a cut, and its
resets, which come 25 ns after a rising ``ring_clk`` edge, never left a
request that the core had not taken.

::

  ring_rst_n 1.0 ns after the commit of ADAPT_MODE 1 over 2: answered LOST, ADAPT_MODE reads 2 after the reload
  ring_rst_n 1.0 ns after the commit of ADAPT_MODE 1 over 2: zone 0 STATUS 01 agrees with the ring copy
  ring_rst_n 25.0 ns after the commit of ADAPT_MODE 2 over 1: answered LOST, ADAPT_MODE reads 2 after the reload
  ring_rst_n 25.0 ns after the commit of ADAPT_MODE 2 over 1: zone 0 STATUS 01 agrees with the ring copy

The phase adds 76 us of simulated time to the run (346 us before, 423 us
after). It was seen to fail on two mutants of the zone's mutated build that
lie outside the draw (51 and 148), run with the phase alone. With both the
ring copy of ``ADAPT_MODE`` reads 0 after the reload, and with 51 ``STATUS``
also disagrees with the copy. The ``STATUS`` comparison was also seen to fail
on the unchanged design once, with the expected bit inverted by a temporary
edit that was then reverted.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 6 8 24 30 32

   * - mutant
     - draw
     - change
     - effect at a port
     - test or argument
   * - 13
     - all
     - ``zic_mbist.sv:102``, ``draining`` never falls after the drain
     - none
     - Argument. Before ``done`` rises the logic is unchanged. Afterwards
       ``drain_count`` keeps counting and sets ``done`` again, but ``done``
       is already 1 and only ``rst_n`` clears it, and nothing else reads
       ``draining``.
   * - 19
     - all
     - ``zic_nlms.sv:180``, the own beam is captured in every cycle with tap 0
       except the accepted filter slot
     - none with the hub's broadcast
     - Argument. The hub holds ``bc_beams`` for the three cycles of a slot,
       so the mutant captures the same own beam in the second and third
       cycle of the F_b slot of tap 0. No slot with tap 0 falls between that
       slot and F_b tap 15, where the beam is used. This is why the errors of
       every run match. Only a zone bench that changes ``bc_beams`` inside a
       slot, which the interface rules out, would show it.
   * - 91
     - control
     - ``zic_ring_node.sv:539``, ``reload_sent`` is never set
     - a second reload request with the same copies
     - Argument. It happens only when the reload is launched 3 ring cycles
       after the node's first status capture, so the next snapshot misses
       ``cfg_valid``. That needs a ring reset that ends near the end of the
       core's initialization and a packet for the node in the launch cycle. Core
       register writes are BUSY until the node sees the reload, so the copies
       cannot change in between. The extra request closes at most 3 ring
       cycles after the capture that ends rule 3. You can only know that rule
       3 no longer applies from an OK answer of the same node, and its next
       packet comes 4 cycles later, so every BUSY that the mutant adds falls
       where the interface allows BUSY.
   * - 93
     - control
     - ``zic_ring_node.sv:463``, ``!reload_sent`` reads 1 in
       ``reload_needed``
     - as 91
     - Argument as for 91.
   * - 95
     - control
     - ``zic_nlms.sv:601``, ``saturate_re_q`` is loaded in every cycle
     - none
     - Argument. Its inputs ``scaled_re_q`` and ``divisor_q`` change only at
       the divider start, one cycle before the load, so the value loaded in
       every cycle equals the one loaded at the load and stays equal until
       the next start. Before the first start it holds a value that no
       step uses.
   * - 96
     - control
     - ``zic_mbist.sv:104``, zone 0's ``done`` rises in the first drain cycle
     - zone 0's ``BIST_RESULT`` bit 0 can show done 5 ``clk`` cycles early
     - Argument. ``bist_done`` waits for zones 1 to 3, whose controllers end
       at the normal cycle, so the port and ``mbist_cycles`` do not move. The
       early bit shows only if a status snapshot (one in about 28 ``clk``
       cycles) falls inside those 5 cycles, and the interface gives no cycle
       for one zone's done. With fault-free macros no fail bit changes after
       the early done.
   * - 99
     - control
     - ``zic_ring_node.sv:523``, ``req`` has no reset
     - none
     - The new phase targets it and does not catch it. Argument. The node's
       core-reset view ``core_up`` is reset with the node, so the next-state
       logic clears ``req`` at the first ``ring_clk`` edge of the reset
       instead of at its assertion. The core takes a request only while
       ``ring_up`` is 1, and ``ring_up`` falls through a two-flop
       synchronizer at the same ``clk`` edge at which the lingering request
       could first reach the core, so it is never taken. With the minimum
       reset length of 4 ``ring_clk`` cycles, ``req`` is 0 long before the
       release.

The reload behind 91 and 93 was watched in a copy of the bench that printed
the ring node's internal signals and is not part of the repository. In the 12
runs the reload never met the condition under which 91 and 93 launch again. A
probe with ``ring_rst_n`` released around the end of the core's initialization
met it, and there the extra request had closed before the first write that
could follow an OK answer. Mutants 91, 93 and 99 pass the new phase when it
runs alone.

Results
=======

Both levels were run with this bench::

  signoff run signoff/zic_zone.toml -j 4 --only lock,design,bench,coverage,mutants
  signoff run signoff/zic_top.toml -j 4 --only lock,design,bench,coverage,mutants

::

  zone  PASS  mutants      2 of 2 items passed, 854 s
        all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
  top   PASS  mutants      2 of 2 items passed, 1162 s
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - check
     - zone, bench-3
     - zone, this bench
     - top, this bench
   * - general draw
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - control draw
     - 15 of 20
     - 15 of 20
     - 17 of 20
   * - bench wall time, sum of the runs
     - about 36 s
     - 33.6 s
     - 35.6 s
   * - ``bench_finish_cycles``
     - 3260
     - 3260
     - 3260
   * - ``bench_mbist_cycles``
     - 10254
     - 10254
     - 10254

The wall time of bench-3 is the figure recorded for it before this work,
not measured again. The zone's survivors are the same seven as before. The top keeps the counts
of bench-3, with survivors 9, 11, 15 and 17 in the general draw and 91, 103
and 107 in control logic. Lock, design, bench and coverage pass at both
levels. Gate-level simulation and the other checks were not run.
