===========
release-1.1
===========

The whole sign-off of release 1.1 from a clean checkout with an empty build
folder and the locked limits beside it, with the release bars on both
levels' sign-off runs::

  git clone <repository> rel11 && cd rel11        # build/ did not exist
  SIGNOFF_ARGS=--release make signoff NUM_CORES=8

It started at 06:30 UTC on 2026-12-25 and ended at 11:56 UTC (5 h 26 min),
on a machine that also carried the top-route-13 build (8 threads, until
07:55), two CI checks, the antenna checks of top-route-13 and
``make drc-extra-top`` (3 threads) beside it.

How the checkout was made. The clone was made of commit 3086360. At 09:05
UTC, while the top was being placed, the checkout was fast-forwarded to
commit 660af72, the release commit. Between the two commits only these
files differ: run records, the integration guide, the flat-timing trace
option (``scripts/flat_timing.py`` and ``.tcl``), ``runs/signoff.csv`` (the
top's figures of top-route-13, which the record check compares) and
``signoff/pending``. None of them is an input of a build stage, and every
step that reads them (the sign-off runs' record checks, flat timing) ran
after 09:05. The fast-forward was needed because the record check compares
the top's figures with ``runs/signoff.csv``, which still held release
1.0's.

Both layouts are byte-identical to the flow runs that they repeat: the
zone's ``6_final.odb`` has MD5 32baa31c (zone-route-7, as in release 1.0),
the top's 0a4e6c3b (top-route-13).

Summary
=======

``build/signoff-all/summary.txt``::

  step                   result    time  last line
  zone-build             pass    7307s  
  top-build              pass    6750s  
  signoff-zone           pass    2607s  SIGNOFF PASS zic_zone: 30 passed; not applicable: frozen, rebuilt, lev
  mbist-zone             pass     755s  SIGNOFF PARTIAL zic_zone_mbist (not signed off): 2 passed; not run: lo
  handoff-zone           pass     332s  
  handoff                pass     496s  
  signoff-top            FAIL    4955s  SIGNOFF FAIL zic_top (not signed off): 30 passed; failed: electrical; 
  flat-parasitics        pass     484s  SIGNOFF PARTIAL zic_top (not signed off): 1 passed; not run: lock, des
  flat-timing            pass    1050s  flat-timing: PASS
  mbist-top              pass     811s  SIGNOFF PARTIAL zic_top_mbist (not signed off): 2 passed; not run: loc
  broadcast              pass      72s  PASS: every leg to all four zones has 2 flops in the top and 1 in the 
  hub                    pass      67s  hub-report: PASS
  scan-sim               pass    2284s  PASS: 25170 bits through 32 chains, 20014 flops in place
  xcheck                 pass     241s  xcheck: 2 passed, 0 failed
  zone-check             pass      78s  FLOORPLAN PASS
  top-check              pass     200s  FLOORPLAN PASS
  top-edge-area          pass      56s  edge area: 0 misses on 16 zone edges
  top-opening            pass      96s  Opening Metal5: 129 nets cross, 330 tracks over 139.0 um, 280 after th
  handoff-check          pass     104s  handoff_check: 38 passed, 0 failed
  bist-faults            pass     931s  bist_faults: 36 passed, 0 failed, 903 s
  antenna-edge           pass    3818s  antenna-edge: PASS
  1 of 21 steps failed
  make: *** [Makefile:387: signoff] Error 1

Sign-off, with the release bars
===============================

Zone: **SIGNOFF PASS** zic_zone, 30 passed (lock compared; frozen, rebuilt,
levels and faults not applicable); record 17 of 17. Figures: setup +0.068 ns,
hold +0.045 ns, 38.58 mW, IR drop 0.121%, lines 99.7%, branches 99.7%.

Top: **SIGNOFF FAIL** zic_top, 30 passed, failed: electrical::

  FAIL  electrical   22 of 28 items passed, 1061 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_13_0_clk_regs/X 335.4 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst clkbuf_6_13_0_clk_regs/X 316.8 fF (at most 300)
        (the same pin in shift and mbist)
  PASS  slack        60 of 60 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 4944 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL zic_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Every other check passed: setup +0.297 ns (func and mbist), +0.594 ns
(shift), hold +0.035 ns at the fast corner, 194.09 mW, IR drop 0.946%,
lines 99.8%, branches 99.8%, mutants 86.7% of the general draw.

The one pin over is the output of the clock buffer ``clkbuf_6_13_0_clk_regs``
(sg13g2_buf_16), whose net, ``clknet_6_13_0_clk_regs``, drives three
buffers, an inverter and four flops with 101.8 fF of pins and 233.6 fF of
wire. The clock tree step had already reported it (``clock nets: left over
the target: clknet_6_13_0_clk_regs 365.3 fF (farthest load 602 um away)``),
and both ECO rounds left it alone by rule (``ECO: clock net
clknet_6_13_0_clk_regs (335.4 fF, pins 101.8 fF) is mostly wire; left
alone``). In release 1.0 the same net had other loads and passed. The
top-route-13 check before the run left ``electrical`` out (it ran size,
placement, routing, power, slack, constrained and exceptions for the
record's figures), so the miss was first seen here. No attempt to fix it
was made within the session; it is listed in ``signoff/pending``.

Flat timing
===========

``make flat-timing`` exits 0, all three checks pass::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol unconstr
  func   slow        0.087      0.000     0      0.122      0.000     0        1
  func   fast        3.203      0.000     0      0.035      0.000     0        1
  shift  slow        0.594      0.000     0      0.122      0.000     0       11
  shift  fast        5.595      0.000     0      0.035      0.000     0       11
  mbist  slow        0.087      0.000     0      0.122      0.000     0        1
  mbist  fast        3.203      0.000     0      0.035      0.000     0        1

Every zone port budget is met at all four instances, worst margin +0.104 ns
(``zo_ready``, input early, ``u_zone0``); the outputs' early margins are
+0.174 ns or more. SRAM setup margin: history +0.702, +0.722, +0.445 and
+0.422 ns, weights +1.603 ns, the zones' macros +0.757 to +1.150 ns.

MBIST power
===========

Zone 41.45 mW with 0.122% static IR drop; top with its four zones 202.74 mW
with 0.946%.

Own checks
==========

All pass: broadcast (2 flops in the top and 1 in each zone on every leg),
hub (mean paths 485.4 to 555.8 um, 13.5% apart against 20%), scan-sim
(25,170 bits through 32 chains, 20,014 flops), xcheck, zone-check and
top-check (channels 29.76 um, plain), top-edge-area (0 misses on 16 edges),
top-opening (no overflow; Metal3 180 nets, 91% of its tracks after the 0.40
adjustment, over the plan's 70% sizing rule, which is reported, not judged;
Metal5 129, 46%), handoff-check (38 views read back), bist-faults (36 runs),
and antenna-edge (the deck took 3,729 s on two threads)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         208    195.8    2.94  none; place17624 on bc_beams\[29\]
  out of a zone         4     74.8    0.99  none; hold21193 on ring_link_frame\[2\]
  zone to zone          0      <50      <5  none; -
  top port             73    184.8    1.78  none; hold20191 on fb_in_data[0]
  inside the top     2163    198.0    1.78  none; u_beamformer/beam_data\[25\]$_SDFF_PN1_ on clknet_leaf_179_clk_regs
  inside a zone      1496    199.7    1.40  none; zic_zone/u_nlms/_15400_ on zic_zone/u_nlms/net12359
  inside an SRAM      172    162.6    1.78  none; zic_zone/u_coef0/g_512x64.u_macro on RM_IHPSG13_1P_512x64_c2_bm_bist
  fill and tie cells       0      <50      <5  none; -
  antenna-edge: PASS

Open
====

The top is not signed off: one clock buffer output is 35.4 fF over the
300 fF limit. The kit's extra DRC rules at the top had not finished within
the session (drc-extra-1), and one of their decks found one M3.d marker
inside ``u_zone1``.
