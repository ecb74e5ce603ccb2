==================
bench-4, top notes
==================

The top's seven mutant survivors of signoff 1.6d, traced through the reset
cases of the specification, and one new phase at the end of the ``cuts`` run.
The bench was checked with::

  signoff run signoff/zic_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/top4

::

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 260 s
  PASS  coverage     3 of 3 items passed, 377 s
  PASS  mutants      2 of 2 items passed, 1140 s
  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
  figures: bench_finish_cycles=3260 bench_mbist_cycles=10254

The survivors are the same seven as before: 9, 11, 15 and 17 of the general
draw, 91, 103 and 107 of the control draw.

Reset in flight
===============

The ``cuts`` run now ends with ``rst_n`` at its minimum length in mid-traffic.
Frame 0 of the cuts case is complete and being processed, and 60 to 200
inputs of the next frame have been taken. ``fb_out_ready`` is then held low
until an error waits on ``fb_out``, and ``rst_n`` is asserted 1 ns after the
``clk`` edge that takes an input, so samples and beams are in the beamformer
pipeline. It is held for 160 ns and released.

From the assertion until 300 cycles after ``fb_in_ready`` rises (about 1,600
cycles in all), ``fb_out_valid`` must stay 0. Tag 0 is offered in every cycle
from the first one after the release and must not be taken before the
initialization ends. A zone write sent in the first ring cycle after the
release must be answered BUSY. After the reload the core registers must read
as written, ``TAG_ERRORS``, ``LATENCY_LO``, ``LATENCY_HI`` and ``FLAGS`` must
read 0, and every node's ``STATUS`` must read 0x01, which shows that no frame
reached the zones. Frames 0 and 1 of the cuts case then run against the model
(256 errors, ``TAG_ERRORS`` 1, ``FLAGS`` 0xe). The phase adds 89 us of
simulated time to the run (495 to 584 us), about 0.5 s.

The phase was seen to fail in two ways. With a temporary edit that skipped the
assertion of ``rst_n`` and kept only the bench's bookkeeping, the run failed at
once on ``fb_out_valid`` and then on ``fb_in_ready`` and on the accepted tag 0.
The edit was reverted. The mutated top of a full mutants run was rebuilt with
this bench, and ``+test=cuts`` was run for all 150 mutants of its pool. Two
failed only in the new phase: 90 (zone 0's controller reports done in function
mode, ``STATUS`` of node 1 reads 0x05) and 6 (one vote bit stuck at 0,
``FLAGS`` reads 0x0c). Both are caught by other runs as well. The phase
passes with each of the seven survivors, and with seeds 1 to 12.

Survivors
=========

Each survivor was traced through ``rst_n`` and ``ring_rst_n`` alone and
together, at 160 ns, in mid-traffic, from an unknown start and with an access
in the first cycle after the release. A lost reset in signoff 1.6d ties the
flop's reset pin inactive, so the flop keeps loading its input during the
reset. None of the seven changes a port or a ring register in those cases, so
each row below gives an argument, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 6 8 22 18 46

   * - mutant
     - draw
     - change
     - effect at a port
     - test or argument
   * - 9
     - general
     - ``u_zone1.u_ring_node.u_mirror_req_sync.stage`` without reset
       (``zic_sync.sv:14``)
     - none
     - The stage keeps sampling ``mirror_req`` during ``ring_rst_n``. The core
       side drops ``mirror_req`` within three ``clk`` cycles of the reset (one
       in test mode), so after the first ``ring_clk`` edge of a 160 ns reset
       the stage holds 0, its reset value. Outside test mode a capture also
       waits two more ring edges after the release for the node's view of the
       core.
   * - 11
     - general
     - ``u_zone0.u_coef1.u_collar.macro_addr[2]`` inverted
       (``zic_bist_collar.sv:54``)
     - none
     - The March visits a and a XOR 4 in swapped order. Writes and reads
       take the same swap and the checkerboard depends on a[0] only, so a
       fault-free macro returns every expected word and ends with the same
       contents. Only a coupling fault could tell the order, which the kit's
       models do not have, and contents are never visible after BIST.
   * - 15
     - general
     - ``u_zone2.u_core_reset.stage`` stuck at 1 (``zic_reset_sync.sv:14``)
     - none
     - Zone 2 leaves reset one ``clk`` cycle before the top and the other
       zones, while the hub still drives its reset values, so the zone only
       clears and reloads one cycle earlier. ``fb_in_ready`` and ``STATUS``
       bit 0 wait for every zone. Zone 2's own change from BUSY to OK passes
       through the status mirror, about 28 ``clk`` cycles per snapshot, and
       the interface gives no cycle for it.
   * - 17
     - general
     - ``u_zone0.u_mbist.op_valid`` without reset (``zic_mbist.sv:78``)
     - none
     - During ``rst_n`` the flag loads 0, because the start synchronizer and
       ``running`` are reset. At most one read of address 0 is issued at the
       first edge, and its compare lands while ``clear`` holds every fail flag
       at 0. ``clear`` stays 1 until a March starts, at least 4 cycles after
       the release. In function mode the macros ignore their BIST pins.
   * - 91
     - control
     - bit 0 of ``u_zone1.u_mbist.drain_count`` stuck at 1
       (``zic_mbist.sv:102``)
     - none
     - Zone 1's controller reports done 2 cycles early. ``bist_done`` waits
       for zones 0, 2 and 3, which finish as before, so it still rises 10,254
       cycles after ``bist_start``. Zone 1's ``BIST_RESULT`` bit 0 shows the
       change only if a mirror snapshot falls in those 2 cycles, and the
       interface gives no cycle for one controller's finish. A late fail flag
       would need a faulty macro.
   * - 103
     - control
     - ``u_beamformer.stage1_valid`` without reset
       (``zic_beamformer.sv:182``)
     - none
     - Test: ``cuts``, phase "reset in flight", which passes with the mutant.
       The flag copies ``sample_valid``, which ``rst_n`` clears at once, so it
       reads 0 from the first ``clk`` edge of the reset, and the next stage
       stays in reset for two edges after the release. A stale beam would
       need a reset with no ``clk`` edge in it, in test mode, far below
       160 ns.
   * - 107
     - control
     - ``u_zone1.u_ring_node.staged`` stuck at 0 in ``!staged``
       (``zic_ring_node.sv:569``)
     - none
     - The core side takes each request twice, in two cycles before ``ack``
       rises. Both takes capture the same held word, because the ring side
       changes it only after the request completes, and a zone node has no
       weight port, so the second take loads the same configuration again.
       ``cfg``, ``ack`` and the mirror behave as before. In the top's node
       it would repeat a weight access.

Figures
=======

"Before" is the same command on the previous bench (same RTL, same draw).
Wall times come from runs four at a time on a shared machine and vary by a
few tenths of a second between runs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - general draw caught
     - 26 of 30
     - 26 of 30
   * - control draw caught
     - 17 of 20
     - 17 of 20
   * - ``bench_finish_cycles``
     - 3,260
     - 3,260
   * - ``bench_mbist_cycles``
     - 10,254
     - 10,254
   * - lines, branches covered
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - ``cuts`` simulated time
     - 495 us
     - 584 us
   * - twelve runs, simulated time
     - 6,247 us
     - 6,336 us
   * - twelve runs, sum of wall times
     - 29.5 s
     - 29.4 s

The zone's bench (``signoff/zic_zone.toml``, ``--only lock,design,bench``)
passes with the new phase. Not run: the new phase at gate level (gatesim) and
the zone's mutants check.
