==========
signoff-10
==========

The whole sign-off of top-route-14 with the release bars, on the main
line's build (commit 2c72a44; the flow files that built the layout are
those of commit 4c6dd15), 2026-12-25 from 15:28 to 16:49 UTC. The zone is
zone-route-7's database, unchanged since release 1.0; its sign-off with the
release bars is release-1.1's (SIGNOFF PASS, 30 passed, lock compared), and
was not run again here.

How it was run
==============

``make signoff`` from a clean clone of commit 4c6dd15 (the run that a
release takes) was started at 13:45 and stopped at 15:27, during the zone's
ECO, because it could not end within the session: release-1.1 took
5 h 26 min. In its place, the steps of the top's lanes of
``scripts/signoff_all.sh`` were run by hand on the main line's build, where
every stage stamp matched its inputs' content (``make -n top-final`` had
nothing to do), at the same thread counts: the top's sign-off at 8 threads,
beside the top's MBIST power run (3), the antenna check across the zones'
edges (2) and the own checks one after the other::

  signoff run -j 8 --out build/signoff/zic_top signoff/zic_top.toml --release
  signoff run -j 3 --out build/signoff/zic_top_mbist signoff/zic_top_mbist.toml --only power,ir
  make antenna-edge ANTENNA_THREADS=2
  make -o zone-views NUM_CORES=4 handoff-zone; make -o zone-views NUM_CORES=4 handoff-top handoff-lists
  make broadcast-check; make top-hub; make scan-sim; make xcheck; make zone-check; make top-check
  make top-edge-area; make -o zone-views NUM_CORES=4 top-opening; make handoff-check; make bist-faults

Flat timing ran before, on the extraction of top-route-14's own sign-off run
(see top-route-14), not on a parasitics run of its own.

Results
=======

::

  step              result   time   last line
  signoff-top       pass    4850s   SIGNOFF PASS zic_top: 31 passed; not applicable: frozen, rebuilt, faults
  mbist-top         pass     834s   figures: power_mw=202.77 (ir 2 of 2 passed)
  handoff-zone      pass     432s
  handoff           pass     623s
  broadcast         pass      38s   PASS: every leg to all four zones has 2 flops in the top and 1 in the zone, 3 cycles ...
  hub               pass      37s   hub-report: zones' mean paths 485.4 to 555.8 um, spread 13.5%; PASS
  scan-sim          pass    2055s   PASS: 25170 bits through 32 chains, 20014 flops in place
  xcheck            pass     204s   xcheck: 2 passed, 0 failed
  zone-check        pass      66s   FLOORPLAN PASS
  top-check         pass     166s   FLOORPLAN PASS
  top-edge-area     pass      46s   edge area: 0 misses on 16 zone edges
  top-opening       pass      79s   Opening Metal3: 180 nets ... (91%); Metal5: 129 nets ... (46%)
  handoff-check     pass      81s   handoff_check: 38 passed, 0 failed
  bist-faults       pass    1025s   bist_faults: 36 passed, 0 failed
  antenna-edge      pass    3418s   antenna-edge: PASS
  flat-timing       pass    1140s   flat-timing: PASS (top-route-14)

The top's run, in full order of its checks: lock, design, size, structure,
equiv, crossings, placement, bench, coverage, antenna, grid, gatesim,
parasitics, electrical (28 of 28), constrained, clocks, exceptions, sdc,
slack (60 of 60), corners, power, macros, rtl, routing, ir, mutants, lvs
(12 of 12), drc (3 of 3, the kit's main rules; the extra ones are left out
at a release of this size), levels, goals and record (17 of 17) passed. Its
figures::

  setup_slack_ns=0.29685 hold_slack_ns=0.034262 power_mw=194.13 cell_area_um2=5.5763e+05
  wire_length_um=2.4119e+06 timed_endpoints=28694 exceptions=61 excepted_endpoints=4254

IR drop: VSS 0.946%, VDD 0.921% (func); VSS 0.946%, VDD 0.924% (mbist);
limit 1%.

Antennas across the zones' edges (stricter copy of the kit's deck)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         208    195.8    2.94  none; place17624 on bc_beams\[29\]
  out of a zone         4     74.8    0.99  none; hold21193 on ring_link_frame\[2\]
  zone to zone          0      <50      <5  none; -
  top port             73    184.8    1.78  none; hold20191 on fb_in_data[0]
  inside the top     2153    198.0    1.78  none; u_beamformer/beam_data\[25\]$_SDFF_PN1_ on clknet_leaf_179_clk_regs
  inside a zone      1496    199.7    1.40  none; zic_zone/u_nlms/_15400_ on zic_zone/u_nlms/net12359
  inside an SRAM      172    162.6    1.78  none; zic_zone/u_coef0/g_512x64.u_macro on RM_IHPSG13_1P_512x64_c2_bm_bist

What the run says it left out
=============================

The command's own notes, as printed: the zone and the kit's SRAMs are black
boxes to drc and lvs at the top (the zone passed both in its own run), and
drc left out the kit's extra rules and density. The mutants check passed
its bars and names seven survivors: 9, 11, 15 and 17 of the general draw
(reasons in bench-2, now in the survivor table of bench-4), and 91 (``u_zone1.u_mbist.drain_count`` bit 0 stuck
at 1), 103 (``u_beamformer.stage1_valid`` without a reset) and 107
(``u_zone1.u_ring_node.staged`` stuck at 0 in ``take``) of the control
draw, which have no test written against them yet.
