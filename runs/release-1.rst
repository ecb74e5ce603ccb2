=========
release-1
=========

The whole sign-off of release 1.0, commit 81e91d4, from a clean checkout
with an empty build folder, with the release bars on both levels'
sign-off runs::

  git clone <repository> repo && cd repo          # build/ did not exist
  SIGNOFF_ARGS=--release make signoff NUM_CORES=8

It started at 21:10 UTC and ended at 02:14 UTC (5 h 4 min). The machine has
15 cores; beside this run it also carried, at different times, a CI check
at 2 and 3 threads and the top-route-12 build at 4 threads, so the step
times are longer than on an idle machine. ``scripts/signoff_all.sh`` ran
its steps in lanes: the top's build beside the zone's sign-off, MBIST power
run and hand-off views; the top's sign-off beside flat timing (on a
parasitics run of its own) and the own checks.

Both layouts are byte-identical to the flow runs that they repeat: the
zone's ``6_final.odb`` has MD5 32baa31c (zone-route-7), the top's 5193f6eb
(top-route-11), and so do the top's placement and clock tree databases.
The zone's Liberty views list the same timing groups as top-route-11's in
another order; the GDS differs only in its header's date.

Summary
=======

``build/signoff-all/summary.txt``::

  step                   result    time  last line
  zone-build             pass    7782s  
  top-build              pass    6277s  
  signoff-zone           pass    2741s  SIGNOFF PASS zic_zone: 29 passed; not applicable: lock, frozen, rebuil
  mbist-zone             pass     627s  SIGNOFF PARTIAL zic_zone_mbist (not signed off): 2 passed; not run: lo
  handoff-zone           pass     287s  
  handoff                pass     380s  
  signoff-top            pass    3780s  SIGNOFF PASS zic_top: 30 passed; not applicable: lock, frozen, rebuilt
  flat-parasitics        pass     366s  SIGNOFF PARTIAL zic_top (not signed off): 1 passed; not run: lock, des
  flat-timing            pass     691s  flat-timing: PASS
  mbist-top              pass     504s  SIGNOFF PARTIAL zic_top_mbist (not signed off): 2 passed; not run: loc
  broadcast              pass      29s  PASS: every leg to all four zones has 2 flops in the top and 1 in the 
  hub                    FAIL      31s  hub-report: FAIL 1 problems
  scan-sim               pass    1606s  PASS: 25170 bits through 32 chains, 20014 flops in place
  xcheck                 pass     152s  xcheck: 2 passed, 0 failed
  zone-check             pass      48s  FLOORPLAN PASS
  top-check              pass     140s  FLOORPLAN PASS
  top-edge-area          pass      39s  edge area: 0 misses on 16 zone edges
  top-opening            pass      82s  Opening Metal5: 146 nets cross, 330 tracks over 139.0 um, 280 after th
  handoff-check          pass      66s  handoff_check: 38 passed, 0 failed
  bist-faults            pass     887s  bist_faults: 36 passed, 0 failed, 863 s
  1 of 20 steps failed

Sign-off, with the release bars
===============================

Zone::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (no lock folder beside the clean clone, so nothing was compared)
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  placement    3 of 3 items passed, 648 s
  PASS  crossings    10 of 10 items passed, 661 s
  PASS  antenna      1 of 1 items passed, 689 s
  PASS  routing      6 of 6 items passed, 1199 s
  PASS  lvs          10 of 10 items passed, 1270 s
  PASS  grid         7 of 7 items passed, 1472 s
  PASS  power        4 of 4 items passed, 1501 s
  PASS  bench        16 of 16 items passed, 1700 s
  PASS  coverage     3 of 3 items passed, 1712 s
  PASS  parasitics   3 of 3 items passed, 1787 s
  PASS  electrical   28 of 28 items passed, 1788 s
  PASS  slack        60 of 60 items passed, 1791 s
  PASS  corners      15 of 15 items passed, 1792 s
  PASS  drc          3 of 3 items passed, 1855 s
  PASS  ir           2 of 2 items passed, 1911 s
  PASS  macros       7 of 7 items passed, 2053 s
  PASS  constrained  26 of 26 items passed, 2060 s
  PASS  clocks       24 of 24 items passed, 2060 s
  PASS  sdc          33 of 33 items passed, 2061 s
  PASS  exceptions   3 of 3 items passed, 2061 s
  PASS  rtl          7 of 7 items passed, 2082 s
  PASS  gatesim      24 of 24 items passed, 2417 s
  PASS  mutants      2 of 2 items passed, 2734 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_finish_cycles=3260 bench_mbist_cycles=10254 synth_cells=26579
      die_area_um2=2.1142e+06 core_area_um2=2.0507e+06
      cell_area_um2=6.0372e+05 wire_length_um=1.8288e+06 power_mw=38.577
      period_ns=8.68 setup_slack_ns=0.068161 hold_slack_ns=0.044978
      timed_endpoints=30191 exceptions=49 excepted_endpoints=3874
      max_delays_ns=8.68
  SIGNOFF PASS zic_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock folder beside the clean clone, so nothing was compared)
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 283 s
  PASS  crossings    11 of 11 items passed, 326 s
  PASS  antenna      1 of 1 items passed, 452 s
  PASS  placement    3 of 3 items passed, 468 s
  PASS  bench        16 of 16 items passed, 486 s
  PASS  grid         7 of 7 items passed, 708 s
  PASS  coverage     3 of 3 items passed, 734 s
  PASS  parasitics   3 of 3 items passed, 770 s
  PASS  electrical   28 of 28 items passed, 776 s
  PASS  slack        60 of 60 items passed, 785 s
  PASS  corners      15 of 15 items passed, 801 s
  PASS  power        4 of 4 items passed, 803 s
  PASS  clocks       24 of 24 items passed, 1440 s
  PASS  constrained  26 of 26 items passed, 1440 s
  PASS  gatesim      24 of 24 items passed, 1450 s
  PASS  sdc          33 of 33 items passed, 1453 s
  PASS  exceptions   3 of 3 items passed, 1453 s
  PASS  rtl          7 of 7 items passed, 1469 s
  PASS  macros       15 of 15 items passed, 1579 s
  PASS  routing      6 of 6 items passed, 1634 s
  PASS  ir           2 of 2 items passed, 1760 s
  PASS  mutants      2 of 2 items passed, 2740 s
  PASS  lvs          12 of 12 items passed, 2749 s
  PASS  drc          3 of 3 items passed, 3766 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_finish_cycles=3260 bench_mbist_cycles=10254 synth_cells=23620
      die_area_um2=1.5788e+07 core_area_um2=1.5613e+07
      cell_area_um2=5.5587e+05 wire_length_um=2.494e+06 power_mw=194.59
      period_ns=8.68 setup_slack_ns=0.41184 hold_slack_ns=0.055584
      timed_endpoints=28704 exceptions=61 excepted_endpoints=4274
      max_delays_ns=8.68
  SIGNOFF PASS zic_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clean clone, which has no lock folder
beside it; CI compares the lock in the development checkout's place.
Neither run compares figures other than ``record`` with
``runs/signoff.csv``: both record checks passed (17 of 17 figures within 2%).

Flat timing
===========

``make flat-timing`` on the top's parasitics-only run
(``build/signoff/zic_top_flat``) and the zone's sign-off folder exits 0::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol
  func   slow        0.087      0.000     0      0.131      0.000     0
  func   fast        3.245      0.000     0      0.051      0.000     0
  shift  slow        0.557      0.000     0      0.131      0.000     0
  shift  fast        5.570      0.000     0      0.051      0.000     0
  mbist  slow        0.087      0.000     0      0.131      0.000     0
  mbist  fast        3.245      0.000     0      0.051      0.000     0
  flat-timing: slack PASS
  flat-timing: budgets PASS
  flat-timing: sram PASS

Every zone port budget is met at all four instances, worst margin +0.114 ns
(``bc_beams[98]``, early, ``u_zone2``). SRAM setup margin against 0.3 ns:
history +0.700, +0.721, +0.453 and +0.412 ns (``u_hist0`` to ``u_hist3``),
weights +1.593 ns, the zones' twelve macros +0.758 to +1.150 ns. These are
flat-8's figures, as the layouts are the same.

Power in MBIST mode
===================

``signoff run ... --only power,ir`` of the MBIST configurations: zone
41.45 mW with 0.122% static IR drop, top with its four zones 203.0 mW with
0.946%; both within their shares (2.0% and 1.0%).

Own checks
==========

Every own step of the table passed but hub:

* flat-timing: above.
* broadcast: every leg to all four zones has 2 flops in the top and 1 in
  the zone, 3 cycles from the history read.
* hub (make top-hub): FAIL, mean paths 737.4 to 1,352.6 um, 60.5%
  apart against 20%.
* scan-sim: 25,170 bits through all 32 chains, 20,014 flops in the order
  of the hand-off chain list (1,412 shift cycles).
* xcheck: the four-state reset simulation passes on the RTL and both
  synthesized netlists.
* zone-check, top-check: FLOORPLAN PASS; top-edge-area: 0 misses
  on 16 zone edges.
* top-opening: no global-route overflow on the placement; at the opening
  Metal3 carries 175 nets (198 tracks after the 0.40 adjustment, 88%) and
  Metal5 146 (280 tracks after 0.15, 52%), reported against the plan's 70%
  sizing rule.
* handoff-check: 38 views and lists read back, among them the top's GDS
  with the four zones, the 32-chain scan list (20,014 flops, 10 lockup
  latches) and the BIST group list (17 macros in one group).
* bist-faults: 36 runs pass: the MBIST run clean and with a stuck bit on
  each of the 17 macros in turn, on the RTL and on the final netlists (kit
  cell functions, zero delay, no SDF); each fault raises only its own
  result bit and bist_fail.

Open
====

``make top-hub`` fails (60.5% against 20%); it is listed in
``signoff/pending`` with its cause. The fix, in the flow from commit
5d21df7, was built as top-route-12 and is not part of this release.
