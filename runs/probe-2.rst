=======
probe-2
=======

This run measures six ring and port behaviours of the RTL that *Torpoint-ZIC
Interface* states loosely, so that its sentences can be corrected. It is a
measurement, not a bench run. Two probe testbenches of their own drive the
design: ``tb/probe/zic_probe_ring.sv`` around ``zic_top`` and
``tb/probe/zic_probe_zone.sv`` around ``zic_zone`` alone. The answers are read
at the ports. The internal signals of the ring nodes (``req``, ``ack``,
``ack_ring``, ``open``, ``mirror_req``, ``mirror_ack``), the core values and
the zones' ``error_write`` are read by hierarchical reference, to time events
and to check what the core holds. The
RTL is that of commit 3b5e2c4. Every figure in this record comes from run
probe-2, made with this command::

  python3 scripts/probe_ring.py

The runner builds both probes with Verilator 5.046 into ``build/probe_ring/``
(``-j 2``, the bench's options and the kit's SRAM and cell models) and runs 120
simulations, two at a time. ``clk`` runs at 8.68 ns and ``ring_clk`` at 40 ns
with its first rising edge at 1.013, 9.021, 17.029, 25.037 or 33.045 ns (the
bench's ``+ring_phase_ns``). The offset from a ``ring_clk`` edge to the next
``clk`` edge takes 217 values on a 0.04 ns grid in each phase, and the five
grids interleave, so 1,085 offsets can occur. The run took 187 s of wall time
(build 68 s, simulations 118 s) beside other jobs, at a load average of
about 10. No run failed and the probes reported no finding. The runner exits
nonzero on a missing tool, a crash, a time-out or an unparsed line.

In this record, s is the number of ``ring_clk`` cycles from the first
packet's byte 0 to the second packet's byte 0 at ``ring_in``. The status edge
of a packet is the ``ring_clk`` edge at which the addressed node samples its
status byte, which is the edge that commits a write.


Write spacing (R1)
==================

Each trial sends two writes to the same node, the second s cycles after the
first, for s from 4 to 14. Each kind and spacing was tried 30 times per phase
with the core idle and 10 times per phase while frames of random samples ran.
Start cycles were random, so the requests opened at up to 1,077 of the 1,085
offsets.

.. list-table:: Answer of the second write, BUSY/OK trials, idle core (probe-2)
   :header-rows: 1

   * - first, then second
     - s = 4 to 6
     - s = 7
     - s = 8 to 14
   * - top RW core, then RW core
     - 150/0 each
     - 0/150
     - 0/150 each
   * - zone RW core, then RW core
     - 150/0 each
     - 0/150
     - 0/150 each
   * - top ``W_CMD`` 0x01, then RW core
     - 150/0 each
     - 150/0
     - 0/150 each
   * - top RW core, then ``W_CMD`` 0x01
     - 150/0 each
     - 0/150
     - 0/150 each

.. list-table:: Spacing limits over all phases, idle and with frames (probe-2)
   :header-rows: 1

   * - first, then second
     - trials
     - largest s answered BUSY
     - always OK from s
   * - top RW core, then RW core
     - 1,650 idle, 550 with frames
     - 6
     - 7
   * - zone RW core, then RW core
     - 1,650 idle, 550 with frames
     - 6
     - 7
   * - top ``W_CMD`` 0x01, then RW core
     - 1,650 idle, 550 with frames
     - 7
     - 8
   * - top RW core, then ``W_CMD`` 0x01
     - 1,650 idle, 550 with frames
     - 6
     - 7

The request length is counted in ``ring_clk`` edges after the status edge at
which the node still holds the request open, so a write whose data byte is
decided at one of them is answered BUSY. It did not change with the phase,
with the offset or with traffic.

.. list-table:: Request open after the status edge (probe-2)
   :header-rows: 1

   * - request
     - requests, idle
     - requests, with frames
     - edges open
     - offsets seen, idle
   * - RW core write, top
     - 5,550
     - 1,850
     - 5..5
     - 1,077 of 1,085, 0.007..8.679 ns
   * - RW core write, zones
     - 2,850
     - 950
     - 5..5
     - 1,004 of 1,085, 0.015..8.671 ns
   * - ``W_CMD`` 0x01, top
     - 2,850
     - 950
     - 6..6
     - 1,010 of 1,085, 0.007..8.679 ns

After every one of the 8,800 trials, the core value and the ring copy held
exactly the writes answered OK. A BUSY write changed neither.


Age of a status read (R2)
=========================

Each phase ran eight batches after a ``rst_n`` each. In a batch the input
alternates tag 0 with tag 7, so ``TAG_ERRORS`` grows by one every 2 to 8
``clk`` cycles, while reads of the top's ``TAG_ERRORS`` and of one zone's
``STATUS`` follow each other 4 to 7 cycles apart. The age is the time from the
``clk`` edge at which the status mirror took the snapshot to the read's status
edge.

.. list-table:: Age of an RO read, ring_clk cycles (probe-2)
   :header-rows: 1

   * - reads
     - age, min..max
     - ``TAG_ERRORS`` value replaced in the core before the status edge by
     - snapshot gap
   * - 985 of ``TAG_ERRORS``, 985 of zone ``STATUS``
     - 4.35..9.56 in every phase
     - 0.00..9.55 (958 of 985 reads already replaced)
     - 5.64..6.08 (2,778 snapshots a node)

Every ``TAG_ERRORS`` value read equals the core value just before the snapshot
edge, so the age above is the true age of the value. The largest age is 9.56
cycles against the 12 that the document gives.


ring_clk stopped in func mode (R3)
==================================

Each run configures the block with the workload case, sends its first 12
frames back to back and takes ``fb_out`` with a ready pattern fixed by the
cycle number (about 75% of cycles). ``ring_clk`` is held at 0 or at 1 for
20,000 ``clk`` cycles (173.6 us) from about 6,000 cycles after the first
input. The stream (every word, its tag, its first valid cycle and its transfer
cycle) is compared with a reference run of the same phase without the stop. At
the stop point "packet", bytes 0 and 1 of a zone 0 ``MU`` write had entered the
ring. At "request +k", a top ``SILENCE_SHIFT`` write had passed k edges after
its status edge. Eight ring cycles after the restart, every node took a write
of its configured value and read it back.

.. list-table:: Stop while frames run, 5 phases a row (probe-2)
   :header-rows: 1

   * - stop point
     - top node at the stop (req, core ack, ack_ring)
     - stopped packet
     - write and read after restart
     - stream
   * - outside packets
     - 0 0 0
     - none
     - OK at 5 of 5 nodes
     - equal to the reference
   * - packet, after byte 1
     - 0 0 0
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference
   * - request +1
     - 1 1 0
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference
   * - request +2
     - 1 1 1
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference
   * - request +3
     - 0 1 1, or 0 0 1 at level 0 in 3 phases
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference
   * - request +4
     - 0 0 1
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference
   * - request +5
     - 0 0 0
     - OK
     - OK at 5 of 5 nodes
     - equal to the reference

Both levels gave the same answers and streams. A write whose request is open
at the stop is applied by the core during the stop, and the handshake finishes
after the restart. All 70 stopped streams, the five references and five runs with
``fb_out_ready`` at about 3% match the model's words for all 1,536 errors.

When ``ring_clk`` is stopped at the first reload request after ``rst_n``
(549 to 553 ``clk`` cycles after the release), zones 0 to 3 have sent their
reloads and their cores are configured, while the top has not sent its own.
``fb_in_ready`` then stays 0 for the whole stop and rises 25 (level 0) or 27
to 28 (level 1) ``clk`` cycles after the restart, 20,577 to 20,578 cycles after
the release instead of 564 to 588. The 14 core registers read as configured, and
two frames from the start of the case match the model, in all ten runs.


bist_start with bist_mode 0 (R4)
================================

Each phase pulsed ``bist_start`` 20 times at random times while the 12 frames
ran, with widths from 0.30 to 285.8 ns spread evenly in the logarithm and no
relation to either clock. ``bist_done`` and ``bist_fail`` never left 0, and in
all five phases the stream was equal to the reference and matched the model.


W_STATUS bit 1 (R5)
===================

The top node's weight 0x25 was read, then ``W_CMD`` was written with other
values, then with 0x01. Each write is followed on the ring by a ``W_STATUS``
read, and a second ``W_STATUS`` read follows once the write has returned. The
five phases gave the same answers.

.. list-table:: W_STATUS after a completed weight read (probe-2)
   :header-rows: 1

   * - ``W_CMD`` write
     - answer
     - ``W_STATUS``, next packet
     - ``W_STATUS``, after the answer
   * - 0x02
     - OK
     - 0x01
     - 0x02
   * - 0x00, 0x03, 0x80, 0xFF, 0x04, 0x10, each
     - OK
     - 0x02
     - 0x02
   * - 0x01, with the word read
     - OK
     - 0x01
     - 0x00
   * - 0x02, then 0x00 in the next packet
     - OK, then BUSY
     - 
     - 0x02

A ``W_CMD`` value other than 0x01 and 0x02 is answered OK and leaves bit 1 at
1. The next 0x01 or 0x02 clears it. The word of weight 0x25 read 0x40000000
before and after.


Error stream timing (R6)
========================

The zone probe drives ``zic_zone`` alone with frames of 1,056 slots in the
documented order and random beams, and waits for ``zs_drained`` between
frames. Its ``zo_ready`` either follows the hub's two cycles in eight, or is
random, or holds back the word before band b until T+1 to T+25 of band b.
Because a zone shows a word every other cycle, a second sweep first delays the
word before by one cycle so that even distances occur. The same timing was
also read at the top under the real hub, at ``fb_out_ready`` of about 75% and
3%. T is the cycle in which ``bc_valid`` is 1 at the zone's port for the F_b
slot of tap 15.

.. list-table:: First zo_valid of band b's error (probe-2)
   :header-rows: 1

   * - driver
     - word before taken in
     - words
     - first ``zo_valid``
     - cycles after that take
   * - zone alone
     - before T
     - 4,542
     - T+14
     -
   * - zone alone
     - T+0 to T+12 (12 distinct)
     - 624
     - T+14
     - 2..13
   * - zone alone
     - T+13
     - 610
     - T+15
     - 2
   * - zone alone
     - T+14 to T+93 (16 distinct)
     - 624
     - T+16..T+93
     - 2
   * - top, ``fb_out_ready`` about 75%
     - before T
     - 122,880
     - T+14
     -
   * - top, ``fb_out_ready`` about 3%
     - before T
     - 1,574
     - T+14
     -
   * - top, ``fb_out_ready`` about 3%
     - T+0 to T+12 (11 distinct)
     - 232
     - T+14
     - 2..14
   * - top, ``fb_out_ready`` about 3%
     - T+13 or later (1,062 distinct)
     - 5,874
     - T+15..T+1895
     - 2

In every case ``zo_valid`` was 0 in the cycle before, and the error was in the
buffer from T+13. ``zo_valid`` rises at T+14 whenever the word before was
taken by T+12, never later. When it is taken at T+13 or later, in cycle t,
the error first shows at t+2.


What the document should say
============================

* In *Torpoint-ZIC Interface*, section "Writes and reads of core registers",
  a RW core write's request stays open for 5 ``ring_clk`` edges after the
  status edge, and a ``W_CMD`` 0x01 request for 6, where the document gives 6
  for both. A second write is therefore always accepted from s = 7, or from
  s = 8 after ``W_CMD``, where the document gives 12.
* In the same section, the value of an RO read is at most 9.56 ``ring_clk``
  cycles old at the status edge, where the document gives about 12. The
  snapshot every 5.64 to 6.08 cycles agrees with its "about every 6".
* In section "Top node registers", ``W_STATUS`` bit 1 is cleared by the next
  ``W_CMD`` 0x01 or 0x02 answered OK. Other values are also answered OK and
  leave it at 1.
* In section "Error stream", the rule of T+14 holds as written. A take of the
  word before in a cycle t of T+13 or later moves the first ``zo_valid`` to
  t+2.
* The release-to-ready figure of 564 to 588 cycles in section "Resets" holds
  only while ``ring_clk`` runs during the reload.


Not measured
============

* Metastability. In the RTL every synchronizer settles at the first edge
  after a change, even at an offset of 7 ps. On silicon, an edge inside a
  flop's aperture can add one cycle per crossing, which the request length
  and the age above do not include. No gate-level or SDF simulation was run.
* The request length of ``W_CMD`` 0x02, writes to two different nodes, and
  spacing with ``bist_mode`` 1.
* Stops of ``clk``, stops during ``ring_rst_n`` or ``rst_n``, more than one
  stop per run, and a stop during the 512-cycle initialization. The reload
  stop was made at one point only.
* ``bist_start`` pulses during a reset or the initialization.
* The RTL's immediate assertions, which the bench build also leaves off
  (no ``--assert``).

Figures in the documents
========================

*Torpoint-ZIC Interface*, section "Writes and reads of core registers", takes
R1 as a request open for 6 ``ring_clk`` cycles after the status edge, or 7
after a ``W_CMD`` (the largest spacing answered BUSY), and allows 3 cycles more
for synchronizers that resolve late. The request closes only after four
crossings (``req`` into the core, ``ack`` back, and both falling again). On
silicon each of the two crossings into the ring side can take one more
``ring_clk`` cycle, and the two into the core one more ``clk`` cycle each,
17.4 ns together, which can move the close past at most one more ``ring_clk``
edge. A write sent 11 or more cycles after the previous one is therefore
always accepted. The document keeps 12 cycles as the bound on the age of an
RO read (9.56 measured), which leaves the same allowance for the status
mirror's two ring-side crossings.
