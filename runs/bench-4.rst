=======
bench-4
=======

The bench after two new reset phases, at both levels, with sign-off command
1.6d::

  signoff run signoff/zic_zone.toml -j 4 --only lock,design,bench,coverage,mutants
  signoff run signoff/zic_top.toml  -j 4 --only lock,design,bench,coverage,mutants

::

  zone  PASS  lock, design (14 of 14), bench (16 of 16), coverage (3 of 3), mutants (2 of 2)
        all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
        lines 99.712 % (693 of 695), branches 99.673 % (305 of 306)
  top   PASS  lock, design (14 of 14), bench (16 of 16), coverage (3 of 3), mutants (2 of 2)
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
        lines 99.826 % (1,146 of 1,148), branches 99.781 % (456 of 457)
  figures at both levels: bench_finish_cycles=3260 bench_mbist_cycles=10254

Both runs ended with ``SIGNOFF PARTIAL``, as ``--only`` does, and took
about 20 minutes side by side (mutants 903 s at the zone, 1,204 s at the
top). The survivors are the same as before the change, 13, 19, 91, 93, 95,
96 and 99 at the zone, and 9, 11, 15, 17, 91, 103 and 107 at the top. The
lines not reached are the collar's fail flag (``zic_bist_collar.sv`` lines
91 and 92), which needs a faulty macro.

The twelve runs took 35.3 s of wall time together at the top and 31.9 s at
the zone, against the limit of 40 s, with other runs on the machine. The
new phases add 165 us of simulated time to the twelve runs (about 0.9 s).
CI (``bash .ci/run`` on a clean clone with an empty home, ``THREADS=8``),
which runs this bench with coverage and mutants at both levels beside the
zone's flow, passed 18 of 18 steps in 17 minutes on commit cdb91c6. The
commits after it change run records only.

The RTL, the constraints and the flow are unchanged, and so are the
layouts of release 1.2. The workload and MBIST runs are unchanged, so
``bench_finish_cycles`` and ``bench_mbist_cycles`` stay at 3,260 and 10,254.

New phases
==========

``cuts`` now ends with ``rst_n`` at its minimum length of 160 ns in
mid-traffic. Frame 0 of the cuts case is being processed and 60 to 200
inputs of the next frame have been taken. ``fb_out_ready`` is held low until
an error waits, and ``rst_n`` is asserted 1 ns after the ``clk`` edge that
takes an input, so samples and beams are in the beamformer pipeline. From
the assertion until 300 cycles after ``fb_in_ready`` rises, ``fb_out_valid``
must stay 0. Tag 0 is offered from the first cycle after the release and
must not be taken before the initialization ends, and a zone write in the
first ring cycle after the release must be answered BUSY. After the reload
the core registers must read as written, ``TAG_ERRORS``, ``LATENCY_LO``,
``LATENCY_HI`` and ``FLAGS`` must read 0, and every node's ``STATUS`` must
read 0x01, which shows that no beam reached the zones. Two frames then
match the model. The phase adds 89 us of simulated time.

``ring_reset`` now ends with two writes of zone 0's ``ADAPT_MODE`` cut by
``ring_rst_n``: once 1 ns after the ``ring_clk`` edge at which node 1 commits
the write, so the core never sees it, and once 25 ns after, when the core
has taken it. After each reload the bench reads the ring copy, runs one
frame and checks zone 0's ``STATUS`` bit 1 against the mode in the copy. The
phase adds 76 us.

Each phase was seen to fail. The ``cuts`` phase failed at once on
``fb_out_valid``, ``fb_in_ready`` and the accepted tag 0 with a temporary
edit that skipped the assertion of ``rst_n`` (reverted), and on the top's
mutants 6 and 90 (``FLAGS`` 0x0c, and node 1's ``STATUS`` 0x05), which other
runs catch as well. The ``ring_reset`` phase failed on the zone's mutants 51
and 148, which lie outside the draw (the ring copy of ``ADAPT_MODE`` reads 0
after the reload), and its ``STATUS`` comparison once with the expected bit
inverted by a temporary edit (reverted). Neither phase catches a survivor.

Survivors
=========

This table names each survivor as the current draw numbers it. Runs
bench-2 and bench-3 called the top's mutant 9 by the number 8, from an
earlier draw. A lost reset in version 1.6d ties the flop's reset pin
inactive, so the flop keeps loading its input during the reset. Each row
gives an argument, not a proof: no tool decided these mutants.

.. list-table::
   :header-rows: 1
   :widths: 7 8 25 15 45

   * - level, mutant
     - draw
     - change
     - effect at a port
     - test or argument
   * - top 9
     - general
     - ``u_zone1.u_ring_node.u_mirror_req_sync.stage`` without reset
       (``zic_sync.sv:14``)
     - none
     - The stage keeps sampling ``mirror_req`` during ``ring_rst_n``. The
       core side drops ``mirror_req`` within three ``clk`` cycles of the
       reset, so after the first ``ring_clk`` edge of a 160 ns reset the
       stage holds 0, its reset value.
   * - top 11
     - general
     - ``u_zone0.u_coef1.u_collar.macro_addr[2]`` inverted
       (``zic_bist_collar.sv:54``)
     - none
     - The March visits a and a XOR 4 in swapped order. Writes and reads
       take the same swap and the checkerboard depends on a[0] only, so a
       fault-free macro returns every expected word and ends with the same
       contents. Only a coupling fault could tell the order, which the kit's
       models do not have.
   * - top 15
     - general
     - ``u_zone2.u_core_reset.stage`` stuck at 1 (``zic_reset_sync.sv:14``)
     - none
     - Zone 2 leaves reset one ``clk`` cycle before the other zones while
       the hub still drives its reset values. ``fb_in_ready`` and ``STATUS``
       bit 0 wait for every zone, and zone 2's own change from BUSY to OK
       passes through the status mirror, one snapshot in about 28 ``clk``
       cycles, for which the interface gives no cycle.
   * - top 17
     - general
     - ``u_zone0.u_mbist.op_valid`` without reset (``zic_mbist.sv:78``)
     - none
     - During ``rst_n`` the flag loads 0, because the start synchronizer and
       ``running`` are reset. At most one read of address 0 is issued at the
       first edge, and its compare lands while ``clear`` holds every fail
       flag at 0. In function mode the macros ignore their BIST pins.
   * - top 91
     - control
     - bit 0 of ``u_zone1.u_mbist.drain_count`` stuck at 1
       (``zic_mbist.sv:102``)
     - none
     - Zone 1's controller reports done 2 cycles early. ``bist_done`` waits
       for zones 0, 2 and 3, so it still rises 10,254 cycles after
       ``bist_start``. Zone 1's ``BIST_RESULT`` bit 0 shows the change only
       if a mirror snapshot falls in those 2 cycles. A late fail flag would
       need a faulty macro.
   * - top 103
     - control
     - ``u_beamformer.stage1_valid`` without reset
       (``zic_beamformer.sv:182``)
     - none
     - Test: ``cuts``, the reset in mid-traffic above, which passes with the
       mutant. The flag copies ``sample_valid``, which ``rst_n`` clears at
       once, so it is 0 from the first ``clk`` edge of the reset, and the
       next stage stays in reset for two edges after the release. A stale
       beam would need a reset with no ``clk`` edge in it.
   * - top 107
     - control
     - ``u_zone1.u_ring_node.staged`` stuck at 0 in ``!staged``
       (``zic_ring_node.sv:569``)
     - none
     - The core side takes each request twice before ``ack`` rises. Both
       takes capture the same held word, because the ring side changes it
       only after the request completes, and a zone node has no weight port,
       so the second take loads the same configuration again.
   * - zone 13
     - general
     - ``draining`` never falls after the drain (``zic_mbist.sv:102``)
     - none
     - Before ``done`` rises the logic is unchanged. Afterwards
       ``drain_count`` keeps counting and sets ``done`` again, but ``done``
       is already 1 until ``rst_n``, and nothing else reads ``draining``.
   * - zone 19
     - general
     - the own beam is captured in every tap-0 cycle except the accepted
       filter slot (``zic_nlms.sv:180``)
     - none
     - The hub holds ``bc_beams`` for the three cycles of a slot, so the
       mutant captures the same own beam in the second and third cycle of
       the F_b slot of tap 0, and no tap-0 slot falls between that slot and
       tap 15, where the beam is used. A broadcast that changes
       ``bc_beams`` within a slot, which the interface rules out, would show
       it.
   * - zone 91
     - control
     - ``reload_sent`` is never set (``zic_ring_node.sv:539``)
     - a second reload request with the same copies
     - It happens only when a reload is launched 3 ring cycles after the
       node's first status capture, which needs a ring reset that ends near
       the end of the core's initialization. Core writes are BUSY until the
       node sees the reload, so the copies can't change in between, and
       every extra BUSY falls where the interface allows BUSY.
   * - zone 93
     - control
     - ``!reload_sent`` reads 1 in ``reload_needed``
       (``zic_ring_node.sv:463``)
     - as zone 91
     - As for zone 91.
   * - zone 95
     - control
     - ``saturate_re_q`` is loaded in every cycle (``zic_nlms.sv:601``)
     - none
     - Its inputs change only at the divider start, one cycle before the
       load, so the value loaded in every cycle equals the one loaded at
       the load until the next start.
   * - zone 96
     - control
     - zone 0's ``done`` rises in the first drain cycle
       (``zic_mbist.sv:104``)
     - ``BIST_RESULT`` bit 0 of zone 0 can show done 5 cycles early
     - ``bist_done`` waits for zones 1 to 3, so the port and the MBIST time
       do not move. The early bit shows only if a status snapshot falls in
       those 5 cycles, and the interface gives no cycle for one zone's
       done.
   * - zone 99
     - control
     - ``req`` has no reset (``zic_ring_node.sv:523``)
     - none
     - Test: ``ring_reset``, the cut writes above, which pass with the
       mutant. The next-state logic clears ``req`` at the first
       ``ring_clk`` edge of the reset, and the core takes a request only
       while ``ring_up`` is 1, which falls through a two-flop synchronizer at
       the same ``clk`` edge at which the request could first reach it.

The reload behind zone mutants 91 and 93 was watched in a private copy of
the bench that printed the ring node's internal signals. It is not part of
the repository.

Not run: the new phases at gate level (gatesim), and the other checks.
