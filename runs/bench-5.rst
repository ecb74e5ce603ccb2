=======
bench-5
=======

The bench that judges the power release. A later release gates the clocks
of the zones' datapaths, the SRAMs and the top's pipelines (*Torpoint-ZIC
Specification*, section "Power management"), and the bench stays as it is
now until that release is out. This round adds a run at the nominal frame
rate and short idle, reset and MBIST phases, shows that the bench catches
the clock-gating faults PR-1 to PR-4 of *Torpoint-ZIC Design Review* once
they are made, and runs the bench on the netlists of release 1.2. The RTL,
the constraints, the flow and the layouts of release 1.2 are unchanged.

Results
=======

At both levels, with the sign-off command 1.6d on release 1.2's databases::

  signoff run signoff/zic_zone.toml -j 4 --only lock,design,bench,coverage,mutants,gatesim --out <own folder>
  signoff run signoff/zic_top.toml  -j 4 --only lock,design,bench,coverage,mutants,gatesim --out <own folder>

::

  zone  PASS  lock, design (14 of 14), bench (16 of 16), coverage (3 of 3), mutants (2 of 2), gatesim (24 of 24)
        all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
        lines 99.712 % (693 of 695), branches 99.673 % (305 of 306)
  top   PASS  lock, design (14 of 14), bench (16 of 16), coverage (3 of 3), mutants (2 of 2), gatesim (24 of 24)
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
        lines 99.826 % (1,146 of 1,148), branches 99.781 % (456 of 457)
  figures at both levels: bench_finish_cycles=3260 bench_mbist_cycles=10254

Both runs ended with ``SIGNOFF PARTIAL``, as ``--only`` does. They ran side
by side from 06:46 to 07:50 UTC on a machine at a load average of about 25
(mutants 3,357 s at the top and 3,361 s at the zone). Every one of the
twelve runs passes on the synthesized and the final netlist of each level,
from three random starts and from all ones (``gatesim``), so the reset
phases of bench-4 and the new idle phases hold on the netlists of release
1.2. The command's sum of the twelve runs' simulation time was 31.2 s at the
top and 31.0 s at the zone (``rtl_simulation_s``), against 40 s.

The survivors are those of bench-4: 13, 19, 91, 93, 95, 96 and 99 at the
zone, and 9, 11, 15, 17, 91, 103 and 107 at the top, each with its argument
in the survivor table of bench-4. No new phase catches one. The lines not
reached are still the collar's fail flag (``zic_bist_collar.sv`` lines 91
and 92), which needs a faulty macro. The workload and MBIST runs are
unchanged, so ``bench_finish_cycles`` and ``bench_mbist_cycles`` stay at
3,260 and 10,254.

The nominal-rate run
====================

``+test=nominal`` paces the inputs as the block sees them in use: one input
every 450 ``clk`` cycles, so one frame of 256 inputs every 115,200 cycles
(1 kHz). From power-up it sends frames 0 to 3 of the workload case and
compares every output with the model, as the workload run does. After each
frame it reads ``LATENCY`` over the ring, checks it against 3,168 to 5,000
cycles and against the frames before it since ``rst_n``, and prints it, and
it checks that the frame's last error leaves within 5,000 cycles of the
frame's last input. It then checks the states that clock gating could
break:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - phase
     - what it does
   * - (a)
     - ``fb_out_ready`` low from before frame 3's errors appear, then one
       whole frame period with no input. The first held error must stay on
       ``fb_out`` unchanged. After the release all 128 held errors must
       leave within 1,000 cycles and match, and frame 4 follows.
   * - (b)
     - ``rst_n`` for 160 ns while the zones are idle, the registers read
       back, then frames 0 and 1 at the nominal rate.
   * - (c)
     - both resets into ``bist_mode``, a full March with every
       ``BIST_RESULT`` read over the ring, both resets back to function,
       then frames 0 and 1 at the nominal rate.
   * - (d)
     - ``ring_rst_n`` for 160 ns while the zones are idle, the registers
       read back, then frame 2 at the nominal rate.

The run prints ``FIGURE nominal_from_ns`` at the edge that takes the first
input of frame 1 and ``FIGURE nominal_to_ns`` at the edge that takes the
first input of frame 2, exactly 115,200 periods later. The power
configurations at the nominal rate take their window from these two figures
(run power-2). It does not print ``finish_cycles``, so
``bench_finish_cycles`` still comes from the back-to-back workload run.

The run is not among the bench's listed runs. The bench already has twelve,
the command's maximum, and the twelve take 35 to 40 s together against the
command's 40 s, while this run alone is 1,309,999 cycles. ``make
bench-nominal`` builds the bench from the RTL with Verilator (the kit's
SRAM models, and the kit's cell Verilog as a library for the clock gate
cell) and runs it once, and CI runs that target on every landing::

  bench-nominal: 1309999 clk cycles in 71.8 s     (alone on the machine)
  bench-nominal: 1309999 clk cycles in 161.9 s    (on the merged bench, load average 25)
  bench-nominal: PASS

Every input was taken two cycles after it was offered, so the hold-off of
"Hazards between frames" never delayed one and every frame period was
exactly 115,200 cycles. 1,280 outputs matched. ``LATENCY`` read 3,260
cycles after every frame, and each frame's last error left 3,174 cycles
after its last input (frame 3's errors were held on purpose). In phase (a)
the first held error waited 109,630 cycles unchanged and frame 3's errors
drained in 257 cycles. The March of phase (c) took 10,254 cycles.

New phases in the listed runs
=============================

Each phase sits at the end of a run other than ``workload`` and ``mbist``,
whose whole-run activity is the power check's workload.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - run
     - phase
     - cycles added
   * - ``paced``
     - 20,000 cycles with no input and no output pending, with
       ``fb_out_valid`` checked 0 in every cycle and ``fb_in_ready`` 1 at
       the end, then frame 6 back to back against the model
     - 23,511
   * - ``backpressure``
     - ``fb_out_ready`` low from before frame 4 enters until 3,000 cycles
       after its processing ends. The offered word must not change and
       nothing may be taken. After the release all 128 errors must leave
       in band order and match the model.
     - 7,161
   * - ``core_reset``
     - 500 idle cycles, ``rst_n`` with nothing in flight, registers and a
       default weight read back, then frame 0 against the model
     - 7,304
   * - ``ring_reset``
     - 500 idle cycles, ``ring_rst_n`` with no packet in flight, every
       register read back (all ``STATUS`` 0x01, ``TAG_ERRORS``,
       ``LATENCY`` and ``FLAGS`` 0), then frame 0 against the model
     - 8,055
   * - ``cuts``
     - 500 idle cycles, power-up into ``bist_mode``, a full March with the
       mbist run's own checks, back to function, then frame 0 against the
       model
     - 19,493

The phases add 65,524 cycles (8.9%) to the twelve runs, about 2.0 s at the
runs' own speed. The added wall time could not be measured apart from the
machine's load, which moved unchanged runs by up to 1.9 s between
measurements. ``weights`` already reads all 256 weights back over the ring
after its last output, with the datapath idle, so PR-1's read-back needed
no new phase.

Each new phase, and the nominal run as a whole and in each of its phases,
was seen to fail once on a temporary edit, each reverted:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - phase
     - edit
     - first failing line
   * - ``nominal``
     - ``LATENCY`` bound 3,000
     - ``ERROR nominal: LATENCY 3260 after frame 0, expected 3168 to 5000 cycles``
   * - ``nominal`` (a)
     - one more held error expected
     - ``ERROR nominal idle: 1 held errors of frame 3 missing 1000 cycles after fb_out_ready rose``
   * - ``nominal`` (b)
     - one expected word after ``rst_n`` flipped
     - ``ERROR zone 2 frame 1 band 7: expected 0746010e, seen 0746010f at band 7``
   * - ``nominal`` (c)
     - one expected word after the March flipped
     - ``ERROR zone 3 frame 0 band 20: expected ffe902ff, seen ffe902fe at band 20``
   * - ``nominal`` (d)
     - a wrong ``DELTA`` in the register model
     - ``ERROR nominal after ring_rst_n: node 2 addr 03 reads 02, expected 03``
   * - ``paced``
     - one expected word of frame 6 flipped
     - ``ERROR zone 2 frame 6 band 5: expected 010900bc, seen 0109003c at band 5``
   * - ``backpressure``
     - ``fb_out_ready`` driven 1 during the hold
     - ``ERROR backpressure: 128 outputs taken while fb_out_ready was low``
   * - ``core_reset``
     - one expected word after the idle ``rst_n`` flipped
     - ``ERROR zone 2 frame 0 band 5: expected fd6f023b, seen fd6f02bb at band 5``
   * - ``ring_reset``
     - ``STATUS`` compared with 0x03
     - ``ERROR after the idle ring_rst_n: node 0 STATUS reads 01 (OK), expected 01``
       (the message prints the unedited value)
   * - ``cuts``
     - macro 7 expected to fail in the idle March
     - ``ERROR mbist: bist_fail is 0 at bist_done, expected 1``

A scheduler that ignores ``frame_written`` and ``flags_valid`` more than
12,000 cycles after a broadcast, as if its gate closed after an idle time,
failed only the new phase of ``paced`` of all twelve runs (``no progress for
60000 cycles``).

Clock-gating faults
===================

``scripts/gating_faults.py`` makes each fault of PR-1 to PR-4 in a copy of
the project under ``build/gating_faults``, never in the working tree. Each
patch (``runs/bench-5-*.patch``, each with a header that says what it
emulates) clocks the affected registers through ``zic_clock_gate`` with the
faulty enable, so that the fault behaves as the gated design would, with a
zero-delay model of ``sg13g2_slgcp_1`` from its Liberty function. The
script builds the bench for each copy with Verilator and runs the runs named
for the patch. A patch passes the script only when one of its runs fails.
The unpatched copy and a control patch, which gates the zone's datapath
with the whole enable ``clear_active | bc_valid_q | busy | bist_mode``, run
the same runs and must pass::

  python3 scripts/gating_faults.py

::

  case     run           verdict  seconds  first failing line
  clean    nominal       pass        77.0  BENCH PASS
  clean    bist_faults   pass       402.1  bist_faults: 18 passed, 0 failed, 402 s
  pr1      nominal       caught     101.9  [1015881.2 ns, cycle 117037] ERROR zone 0 frame 0 band 0: expected 014a010b, seen 00700031 at...
  pr1      workload      caught      10.7  [50179.1 ns, cycle 5781] ERROR zone 0 frame 1 band 0: expected ffb80108, seen 0b9ef8b6 at band 0
  pr1      weights       caught       8.0  [18114.4 ns, cycle 2087] ERROR read during traffic: weight 09 reads 40000000, expected a55b8ef8
  pr1      registers     caught       7.4  [638518.9 ns, cycle 73562] ERROR default weight: weight 00 reads 00000000, expected 40000000
  pr2a     nominal       caught       2.2  [147394.4 ns, cycle 16981] ERROR power up: the core does not report ready (STATUS 00, BUSY)
  pr2a     workload      caught       2.3  [147394.4 ns, cycle 16981] ERROR power up: the core does not report ready (STATUS 00, BUSY)
  pr2a     mbist         caught       5.6  [528834.4 ns, cycle 60926] ERROR power up: the core does not report ready (STATUS 00, BUSY)
  pr2a     core_reset    caught       1.8  [147394.4 ns, cycle 16981] ERROR power up: the core does not report ready (STATUS 00, BUSY)
  pr2b     nominal       caught      78.2  [1057961.9 ns, cycle 121885] ERROR nominal: frame 0 has 128 errors missing 5000 cycles after ...
  pr2b     workload      caught       9.8  [1417053.5 ns, cycle 163255] ERROR workload: no progress for 60000 cycles, 0 inputs and 4096 ...
  pr2b     core_reset    caught       4.6  [541467.2 ns, cycle 62381] ERROR before the resets: no progress for 60000 cycles, 0 inputs an...
  pr2b     resets        caught       4.4  [601168.2 ns, cycle 69259] ERROR after rst_n alone: no progress for 60000 cycles, 0 inputs an...
  pr3a     nominal       caught       7.6  [1057961.9 ns, cycle 121885] ERROR nominal: frame 0 has 128 errors missing 5000 cycles after ...
  pr3a     workload      caught       5.4  [541467.2 ns, cycle 62381] ERROR workload: no progress for 60000 cycles, 7936 inputs and 4096...
  pr3a     core_reset    caught       3.6  [541467.2 ns, cycle 62381] ERROR before the resets: no progress for 60000 cycles, 0 inputs an...
  pr3a     cuts          caught       1.8  [538585.4 ns, cycle 62049] ERROR cuts: no progress for 60000 cycles, 2527 inputs and 1024 out...
  pr3b     nominal       caught       9.9  [1042802000] %Error: zic_sram.sv:62: Assertion failed in zic_tb.dut.u_zone0.u_coef0: 'assert'...
  pr3b     workload      caught       0.7  [48907000] %Error: zic_sram.sv:62: Assertion failed in zic_tb.dut.u_zone0.u_coef0: 'assert' f...
  pr3b     cuts          caught       5.2  [566830.1 ns, cycle 65303] ERROR cuts: no progress for 60000 cycles, 2263 inputs and 896 outp...
  pr3c     nominal       caught      39.7  [1060754.4 ns, cycle 122207] ERROR nominal: LATENCY 0 after frame 0, expected 3168 to 5000 cy...
  pr3c     workload      caught       6.3  [926994.4 ns, cycle 106797] ERROR LATENCY 0 is below the broadcast length of 3168 cycles
  pr3c     paced         caught       3.0  [231034.4 ns, cycle 26617] ERROR LATENCY 0 is below the broadcast length of 3168 cycles
  pr3c     bounds        caught       3.6  [107914.4 ns, cycle 12433] ERROR LATENCY 0 is below the broadcast length of 3168 cycles
  pr4      bist_faults   caught     316.3  bist_faults: 6 passed, 12 failed, 316 s; rtl fault 5: [199794.4 ns, cycle 23018] ERROR mbist:...
  control  nominal       pass       102.8  BENCH PASS
  control  bist_faults   pass       410.7  bist_faults: 18 passed, 0 failed, 410 s

The unpatched copy passed every run of the table, and the control passed
``nominal``, ``workload``, ``mbist``, ``core_reset``, ``resets`` and the
stuck-at runs (the lines above show its ``nominal`` and ``bist_faults``;
the other clean and control runs passed in 2.5 to 12.3 s). The script
ended ``gating-faults: PASS`` after 9 cases, 41 runs and 6,036 s on a
machine at a load average of about 20, at commit 99d2206. The nominal run
catches every fault of PR-1 to PR-3. A survey of all twelve listed runs on
every patch, before the nominal run existed, found these misses: PR-1 by
``cuts`` (no adaptation and default weights, so a stale word equals the
right one) and ``resets``; PR-2b, PR-3a and PR-3b by ``mbist`` and
``registers``, which send no frame after their resets; PR-3c by every run
that does not check ``LATENCY``.

PR-4 passes every bench run, because a collar that gets no clock and a
clean macro give the same ``bist_fail`` of 0. It shows only in the stuck-at
runs of ``scripts/bist_faults.py`` on the patched RTL, where each of the
twelve coefficient macros goes unflagged while the weight and history
macros, which no zone gate covers, are still flagged. In the power release
those runs are to be repeated on the gated final netlists. In most runs the
stuck ``bc_valid`` of PR-3b is first stopped by the SRAM wrapper's own
assertion (two requests in one cycle), which a netlist does not have; there
``cuts`` fails on the bench's own progress check. PR-3c (a gated latency
counter) is caught only by the runs that check ``LATENCY`` against the
broadcast length. PR-5 is a timing fault, which no simulation shows; the
SRAM margin check and the tap script's report are to cover it in the power
release.

The control gate needed two choices that the section "Power management"
also makes: ``clear_active`` covers the edge that raises ``clear_done``,
and ``zs_ready`` and ``zs_drained`` stay on the free-running clock.

Not run
=======

The faults were made on the RTL with a zero-delay gate model, not on a
netlist, and only the control's enable was simulated as the correct gating.
The correct top-level gates of PR-1 and PR-3 were not made. The nominal
run was not run on a netlist by the bench, and it is outside the command's
coverage and mutant checks. The sign-off command's power check runs its
first three frames on the final netlists (run power-2).

The runs above used the bench of commit e5c9c84. Commit 7ede180 then added
``+frames=N`` to the nominal run, which stops it after its first N frames
for the power check, and changed nothing else. CI (``bash .ci/run`` on a
clean clone with an empty home, ``THREADS=8``), which runs the bench with
coverage and mutants at both levels and ``make bench-nominal``, passed 20
of 20 steps in 1,565 s on commit 7e2dc5e.
