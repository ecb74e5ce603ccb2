===========
release-1.2
===========

The whole sign-off of release 1.2 from a clean clone with an empty build
folder and the locked limits beside it, with the release bars on both
levels' sign-off runs::

  git clone <repository> rel12 && cd rel12        # build/ did not exist
  SIGNOFF_ARGS=--release make signoff NUM_CORES=8

The clone was made of commit 7fdc510 and not moved during the run. It
started at 17:42 UTC on 2026-12-25 and ended at 23:04 UTC (5 h 22 min), with sign-off
command 1.6d. Beside it the machine carried one CI check (4 threads, from
19:47 to about 20:20) and the top's DRC with the kit's extra rules
(drc-extra-2, at a lower priority, two threads).

Release 1.2 is commit 7fdc510, tagged ``v1.2``. The commit that adds this
record changes only run records, the README, the integration guide and the
wording of a row of ``signoff/pending``; none of them is an input of a
build stage or of a check that the run made.

Both layouts are byte-identical to the flow runs that they repeat: the
zone's ``6_final.odb`` has MD5 32baa31c (zone-route-7, as in releases 1.0
and 1.1), the top's f550d372 (top-route-14).

Summary
=======

``build/signoff-all/summary.txt``::

  step                   result    time  last line
  zone-build             pass    8407s  
  top-build              pass    6866s  
  signoff-zone           pass    3003s  SIGNOFF PASS zic_zone: 30 passed; not applicable: frozen, rebuilt, lev
  mbist-zone             pass     614s  SIGNOFF PARTIAL zic_zone_mbist (not signed off): 2 passed; not run: lo
  handoff-zone           pass     307s  
  handoff                pass     301s  
  signoff-top            pass    3741s  SIGNOFF PASS zic_top: 31 passed; not applicable: frozen, rebuilt, faul
  flat-parasitics        pass     266s  SIGNOFF PARTIAL zic_top (not signed off): 1 passed; not run: lock, des
  flat-timing            pass     672s  flat-timing: PASS
  mbist-top              pass     575s  SIGNOFF PARTIAL zic_top_mbist (not signed off): 2 passed; not run: loc
  broadcast              pass      25s  PASS: every leg to all four zones has 2 flops in the top and 1 in the 
  hub                    pass      26s  hub-report: PASS
  scan-sim               pass    1546s  PASS: 25170 bits through 32 chains, 20014 flops in place
  xcheck                 pass     188s  xcheck: 2 passed, 0 failed
  zone-check             pass      53s  FLOORPLAN PASS
  top-check              pass     141s  FLOORPLAN PASS
  top-edge-area          pass      44s  edge area: 0 misses on 16 zone edges
  top-opening            pass      64s  Opening Metal5: 129 nets cross, 330 tracks over 139.0 um, 280 after th
  handoff-check          pass      84s  handoff_check: 38 passed, 0 failed
  bist-faults            pass     824s  bist_faults: 36 passed, 0 failed, 799 s
  antenna-edge           pass    2835s  antenna-edge: PASS
  0 of 21 steps failed

Sign-off, with the release bars
===============================

Zone: **SIGNOFF PASS** zic_zone, 30 passed (lock compared; frozen, rebuilt,
levels and faults not applicable); record 17 of 17. Figures: setup
+0.068 ns, hold +0.045 ns, 38.58 mW, 30,191 timed endpoints; every check
passed as in release-1.1.

Top: **SIGNOFF PASS** zic_top, 31 passed (lock compared; frozen,
rebuilt and faults not applicable); record 17 of 17, electrical 28 of 28,
slack 60 of 60, lvs 12 of 12, drc 3 of 3 (the kit's main rules; the extra
ones are left out at a release of this size). Figures::

  setup_slack_ns=0.29685 hold_slack_ns=0.034262 power_mw=194.13 cell_area_um2=5.5763e+05
  wire_length_um=2.4119e+06 timed_endpoints=28694 exceptions=61 excepted_endpoints=4254

These equal signoff-10's on the same database. The signoff-top step took
3,741 s.

Flat timing
===========

``make flat-timing`` on the run's own parasitics run exits 0, all three
checks pass::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol unconstr
  func   slow        0.087      0.000     0      0.115      0.000     0        1
  func   fast        3.202      0.000     0      0.034      0.000     0        1
  shift  slow        0.593      0.000     0      0.115      0.000     0       11
  shift  fast        5.595      0.000     0      0.034      0.000     0       11
  mbist  slow        0.087      0.000     0      0.115      0.000     0        1
  mbist  fast        3.202      0.000     0      0.034      0.000     0        1

Every zone port budget is met at all four instances, worst margin
+0.105 ns (``zo_ready``, input early, ``u_zone0``, func, fast); the
outputs' early margins are +0.172 ns or more (``zo_band[0]``, ``u_zone3``).
SRAM setup margin in func at the slow corner: history +0.702, +0.723,
+0.445 and +0.421 ns, weights +1.598 ns, the zones' macros +0.757 to
+1.150 ns (limit 0.3 ns). These equal top-route-14's.

MBIST power
===========

With the MBIST workload (``--only power,ir``, not a sign-off): zone
41.45 mW with 0.122% static IR drop; top with its four zones 202.77 mW with
0.946% (limits 2.0% and 1.0%).

Own checks
==========

All pass: broadcast (2 flops in the top and 1 in each zone on every leg,
3 cycles), hub (mean paths 485.4 to 555.8 um, 13.5% apart against 20%),
scan-sim (25,170 bits through 32 chains, 20,014 flops), xcheck (2 of 2),
zone-check and top-check (``FLOORPLAN PASS``), top-edge-area (0 misses on
16 edges), top-opening (Metal3 180 nets, 91% of its tracks after the 0.40
adjustment, over the plan's 70% sizing rule, which is reported, not judged;
Metal5 129 nets, 46%), handoff-check (38 of 38), bist-faults (36 of 36) and
antenna-edge (2,835 s on two threads)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         208    195.8    2.94  none; place17624 on bc_beams\[29\]
  out of a zone         4     74.8    0.99  none; hold21193 on ring_link_frame\[2\]
  zone to zone          0      <50      <5  none; -
  top port             73    184.8    1.78  none; hold20191 on fb_in_data[0]
  inside the top     2153    198.0    1.78  none; u_beamformer/beam_data\[25\]$_SDFF_PN1_ on clknet_leaf_179_clk_regs
  inside a zone      1496    199.7    1.40  none; zic_zone/u_nlms/_15400_ on zic_zone/u_nlms/net12359
  inside an SRAM      172    162.6    1.78  none; zic_zone/u_coef0/g_512x64.u_macro on RM_IHPSG13_1P_512x64_c2_bm_bist
  fill and tie cells       0      <50      <5  none; -
  antenna-edge: PASS

What the runs say they left out
===============================

The top's run treats the zone and the kit's SRAMs as black boxes in drc
and lvs (the zone passed both in its own run), and drc leaves out the
kit's extra rules and density at a release of over 10,000 cells. The
mutants check passes its bars; its survivors are listed under "Open".

Open
====

* The mutants check at the top passes its bars with the seven survivors of
  signoff-10: 9, 11, 15 and 17 of the general draw (reasons in bench-2,
  now in the survivor table of bench-4),
  and 91 (``u_zone1.u_mbist.drain_count`` bit 0 stuck at 1), 103
  (``u_beamformer.stage1_valid`` without a reset) and 107
  (``u_zone1.u_ring_node.staged`` stuck at 0 in ``take``) of the control
  draw, which have no test written against them yet. A test needs a bench
  change, which this layout release did not make.
* The kit's extra DRC rules at the top (``signoff/zic_top_drc.toml``) are
  not part of a release run. On this layout the main-rule decks of that
  configuration are clean and the extra deck did not finish (drc-extra-2);
  the one M3.d marker of drc-extra-1 is a tool row.
* The antenna margin into the zones is 195.8 against 200 on the stricter
  deck.
