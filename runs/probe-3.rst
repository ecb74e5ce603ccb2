=======
probe-3
=======

Commit 1f803ef gave the top node its own reset synchronizer from the raw
``rst_n`` into ``ring_clk``. A ``W_CMD`` whose status byte is sampled with
``rst_n`` asserted now answers BUSY, and an accepted weight command starts one
``ring_clk`` edge after its status byte instead of at it. This run repeats the
reset and ring measurements of runs probe-1 and probe-2 on that RTL, so that
the figures that *Torpoint-ZIC Interface* takes from them can be checked. It
also measures, for the first time, when the nodes answer after ``ring_rst_n``
alone (M6). Every figure below comes from run probe-3, made with these two
commands (the targets ``make probe-ring`` and ``make probe-resets``)::

  python3 scripts/probe_ring.py
  python3 scripts/probe_resets.py --jobs 2

Both ran with Verilator 5.046 from an empty build folder, two simulations at a
time, beside layout jobs at a load average of about 8. The ring probe took
187 s (build 65 s, 120 simulations 122 s). The reset probe took 13.1 minutes
(788 s, build 27 s) for 160 simulations and 36,800 trials. It was run without
``--bench``, so the signed-off bench's own rise lines were not collected.
Neither runner reported a failure, a finding or a monitor fault.

To tell what the commit moved, the M4b and M6 sweeps were also run on the RTL
of commit e6efe01 (a copy of that tree with this run's probe files, where the
probe watches ``launch_weight`` instead of ``accept_weight``, which that RTL
lacks). That run took 3.7 minutes for 40 simulations and gave probe-1's M4b
figures again.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - record (probe-1, probe-2)
     - probe-3
   * - M5, ``rst_n`` asserted g after the release of ``ring_rst_n``
     - defaults up to g = 80 to 118 ns, written from 82 to 120 ns
     - the same at every phase (2,420 trials)
   * - M6, first answer after ``ring_rst_n`` alone
     - not measured
     - ring copies valid at edge 6, first OK at status edge 8 (281.8 to
       319.8 ns after the release), at every phase and node (3,200 reads)
   * - M0, ``fb_in_ready`` rise after ``rst_n`` alone
     - 576 to 581 cycles
     - 576 to 581 (800 trials)
   * - M1 and M2, both resets
     - 564 to 591 after ``rst_n`` for k below 512, at most 61 after
       ``ring_rst_n`` from k = 512
     - the same (18,040 trials)
   * - M3, top at its defaults with the zones as written
     - 553 trials, 27 or 28 values of k ending 4 cycles before M0's rise
     - the same, with the same values of k at every phase
   * - M4b, ``W_CMD`` 0x01 at node 0, rst_n asserted d before the status edge
     - OK up to d = 119.5 ns, BUSY from 120.5 ns
     - OK up to d = -0.5 ns, BUSY from 0.5 ns (5,600 trials)
   * - M4a, ``MU`` write at node 1
     - OK up to 119.5 ns, BUSY from 120.5 ns, every OK kept
     - the same (5,600 trials)
   * - R1, request of a ``W_CMD`` 0x01
     - open at edges 1 to 6 after the status edge, a following write BUSY up
       to s = 7 and always OK from s = 8
     - open at edges 2 to 7, BUSY up to s = 8 and always OK from s = 9
   * - R1, request of a RW core write
     - edges 1 to 5, BUSY up to s = 6, OK from 7
     - the same
   * - R2 to R6
     - see run probe-2
     - the same

Only the two weight-command figures moved, and both moved as the commit
intends. Everything else, including the reset sweeps that do not send a
``W_CMD``, gave the record's tables again at every phase.

W_CMD against the assertion of rst_n (M4b)
==========================================

The trial is that of probe-1. It writes ``W_ADDR`` and a non-default word,
reads ``W_STATUS``, sends ``W_CMD`` 0x01 with ``rst_n`` asserted d before the
edge at which node 0 samples the status byte, and after the reload reads
``W_STATUS`` twice (at the rise and 16 ``ring_clk`` periods later) and the
weight. The probe now also records whether the ring side accepted the command,
launched its request and whether the request reached the core as ``w_req``.
``W_STATUS`` is given as bits 1 and 0, before the packet, at the rise and
settled (probe-3, 20 phases):

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 30 26

   * - d (ns)
     - answer
     - ``W_STATUS``
     - path
     - weight after the reload
   * - -79.5 to -75.5
     - OK
     - 10, 01, 00
     - accepted and launched, and taken by the core in 12 of the 20 phases
       (34 trials)
     - default
   * - -79.5 to -0.5, the rest
     - OK
     - 10, 01, 00
     - accepted and launched, dropped before the core took it
     - default
   * - 0.5 to 199.5
     - BUSY
     - 10, 11, 10
     - not accepted
     - default

The boundary lies between d = -0.5 and 0.5 ns at every phase, so a status
byte sampled after the assertion is answered BUSY and one sampled before it
is answered OK. No trial gave OK with d above 0, and no OK left ``W_STATUS``
bit 1 at 1 (the runner's counts are 0 for both). Every OK command was abandoned
by the reset, with bit 0 back at 0 at the second read. Bit 0 reads 1 at the
first read in every trial because the top's own reload request is still
closing, as in probe-1. A command whose request reached the core still reads
the default weight, because the initialization after ``rst_n`` rewrites every
weight. The first trial of each simulation starts with ``W_STATUS`` 00, since
no weight read came before it.

The same probe on the RTL of commit e6efe01 gave probe-1's answer (OK up to
119.5 ns, BUSY from 120.5 ns). Its 2,400 OK answers with d above 0 include
the 800 of d = 80.5 to 119.5 ns that were never launched and kept
``W_STATUS`` bit 1 at 1::

  OK with the status byte sampled after the assertion (d > 0): 2400; ...
  OK with W_STATUS bit 1 at 1 after the reload: 800; ...

On the current RTL the same line reads::

  OK with the status byte sampled after the assertion (d > 0): 0; BUSY with
  d < 0: 0; OK with W_STATUS bit 1 at 1 after the reload: 0; BUSY that was
  accepted or changed W_STATUS bit 1: 0; W_STATUS bit 0 still 1 at the
  second read: 0

M4a is unchanged: the ``MU`` write is answered OK up to d = 119.5 ns
(2.99 ``ring_clk`` periods) and BUSY from 120.5 ns, and every write answered
OK was kept through the ring copy (``OK answers not kept after the reload:
0``).

First answer after ring_rst_n alone (M6)
========================================

With the block configured and ``rst_n`` high, each trial asserts
``ring_rst_n`` for 160 ns and sends one read whose status byte the addressed
node samples at the j-th rising ``ring_clk`` edge after the release, for j from
1 to 16. Every node was read at ``ID`` and at its first RW core register
(``SILENCE_SHIFT`` at the top, ``MU`` at the zones), each in a trial of its
own. The probe also notes the edge at which the node's ``copies_valid`` rises.
The release fell 1.8 to 39.8 ns before edge 1, depending on the phase. The
answers were the same at all 20 phases and for both registers (probe-3, O OK,
B BUSY, L lost):

======  ===============  ====================  =====================
node    answer by j      ``copies_valid`` at   first OK, ns after
                         edge                  the release
======  ===============  ====================  =====================
top     L1-5 B6-7 O8-16  6                     281.8 to 319.8
zone 0  L1-6 B7 O8-16    6                     281.8 to 319.8
zone 1  L1-7 O8-16       6                     281.8 to 319.8
zone 2  L1-8 O9-16       6                     321.8 to 359.8
zone 3  L1-9 O10-16      6                     361.8 to 399.8
======  ===============  ====================  =====================

Every node's ring copies become valid at edge 6, and the first status byte
answered is that of edge 8, 7 to 8 ``ring_clk`` cycles after the release. The
delay is the ring reset synchronizer (2 edges), the crossing of the ring
reset into ``clk`` and the status mirror's request back into ``ring_clk``,
and the capture and reload check (1 edge each). For zones 1 to 3 the first
packet that is not lost is already answered OK, because a packet for a later
node enters the ring earlier and meets the upstream nodes still in reset.
Every register read answered OK returned the written value. The RTL of commit
e6efe01 gave the same table, so this figure did not move with the commit.
*Torpoint-ZIC Interface*, section "Resets", gives 3 to 4 cycles, which matches
neither edge.

Write spacing and the other ring figures (R1 to R6)
===================================================

The spacing trials of probe-2 were run again. Only the rows that begin with a
``W_CMD`` changed (probe-3, 1,650 trials idle and 550 with frames for each
row):

.. list-table::
   :header-rows: 1

   * - first, then second
     - largest s BUSY, record
     - probe-3
     - always OK from s, record
     - probe-3
   * - top RW core, then RW core
     - 6
     - 6
     - 7
     - 7
   * - zone RW core, then RW core
     - 6
     - 6
     - 7
     - 7
   * - top ``W_CMD`` 0x01, then RW core
     - 7
     - 8
     - 8
     - 9
   * - top RW core, then ``W_CMD`` 0x01
     - 6
     - 6
     - 7
     - 7

The ``W_CMD`` request is now first open at edge 2 after the status edge and
last open at edge 7 in all 3,800 requests, where the record gives edges 1 to 6.
Its length is unchanged, but it starts one edge later, so a second write
stays BUSY one packet position longer. RW core requests stay at edges 1 to 5.
After all 8,800 trials the core values and ring copies held exactly the
writes answered OK.

The other items gave probe-2's figures again:

* R2, the age of an RO read is 4.35 to 9.56 ``ring_clk`` cycles in every phase,
  with snapshots 5.64 to 6.08 cycles apart.
* R3, all 70 stopped streams equal the reference and match the model, with
  the same node states at the stop as in the record. The stop at the first
  reload request fell 549 to 553 ``clk`` cycles after the release, and
  ``fb_in_ready`` rose 25 (level 0) or 27 to 28 (level 1) cycles after the
  restart, 20,577 to 20,578 cycles after the release, with 14 of 14 registers
  as configured.
* R4, 100 ``bist_start`` pulses of 0.30 to 285.8 ns left ``bist_done`` and
  ``bist_fail`` at 0 and the streams unchanged.
* R5, the ``W_STATUS`` sequence is that of the record at all five phases.
  The read in the next packet after ``W_CMD`` 0x01 or 0x02 still sees bit 0 at
  1, because the request opens before that read's data byte is decided.
* R6, the first ``zo_valid`` of band b's error is at T+14 whenever the word
  before was taken by T+12, and at t+2 for a take in cycle t of T+13 or later.

Probe changes
=============

* The ring probe counted a request's edges from the first edge after the
  status edge and stopped at the first edge without a request, so it would
  read 0 for a ``W_CMD`` whose request opens one edge late. It now skips one
  leading idle edge, counts up to the last open edge and reports the first open
  edge as well. The runner prints both columns.
* The reset probe's M4b now reads ``W_STATUS`` before the packet and records
  whether the command was accepted, launched and taken by the core, through
  hierarchical references to ``accept_weight``, ``launch_weight`` and
  ``w_req`` of the top node. Its table groups OK and BUSY trials by these
  outcomes, and the runner counts OK answers after the assertion, OK answers
  that leave ``W_STATUS`` bit 1 at 1 and BUSY answers that changed anything.
  The trial still times the packet from its status edge, which is where the
  new answer is decided.
* The reset probe has a new sweep, M6, for the first answer after
  ``ring_rst_n`` alone, and the runner takes ``--probes`` to run a subset of
  the sweeps.

After the run, only a comment and the text of one error message in the reset
probe were changed. The probe was built again and M6 was run at one phase,
with the same answers.

Not measured
============

* Only the RTL was simulated, with zero delays, so every synchronizer
  resolves at a fixed edge. On silicon each crossing can add a cycle, which
  none of the figures above includes. No gate-level run was made.
* M4b sent only ``W_CMD`` 0x01, and only up to 79.5 ns after the status edge.
  ``W_CMD`` 0x02 against the assertion and a command open for longer before
  the assertion were not tried.
* M6 used only reads, one per reset, with ``rst_n`` high and the block idle.
  Writes, a ``W_CMD`` and ``W_STATUS`` after ``ring_rst_n`` alone were not
  tried.
* The signed-off bench's rise lines (``--bench``) were not collected, and the
  remaining limits of runs probe-1 and probe-2 (one ``clk`` period, seed 1,
  ``bist_mode`` and ``test_mode`` at 0) still apply.

Figures for the documents
=========================

*Torpoint-ZIC Interface* states several of these figures, and the following
wording would match this run:

* Section "Configuration ring", rule 3: the node sees the assertion of
  ``rst_n`` up to 3 ``ring_clk`` cycles late for the core registers, while the
  top node answers a ``W_CMD`` BUSY whenever it samples the status byte with
  ``rst_n`` asserted.
* Section "Writes and reads of core registers": the request stays open for 6
  ``ring_clk`` cycles after that edge, or 8 after a ``W_CMD``, whose request
  opens one edge later, and one sent 11 or more cycles later, or 12 or more
  after a ``W_CMD``, is always accepted. This keeps the record's allowance of
  3 cycles for late synchronizers.
* Section "Resets": after ``ring_rst_n`` alone the ring copies are valid
  6 ``ring_clk`` cycles after the release, and a node answers a packet whose
  status byte it samples 8 or more edges after the release. The rise figures
  of ``fb_in_ready`` stand.
* The ``rst_n`` alone table: a weight command open at the assertion is
  abandoned, ``W_STATUS`` bit 0 returns to 0 and bit 1 is 0. During the reset
  and reload, core registers answer BUSY from 3 ``ring_clk`` cycles after the
  assertion and ``W_CMD`` from the assertion.
* Section "Both resets": the 80 ns and 160 ns bounds and the window of 32
  ``clk`` cycles stand.
