============
top-route-12
============

The hub's buffers in front of the zones' pins join its column. Built from
the floorplan of top-route-11 (commit 7feaeb9, the same synthesis and
floorplan databases, copied into a build folder of its own) with the
changed ``flow/zic_top/hub.tcl``, at 4 threads; top-route-11 ran at 8.

Cause
=====

``make top-hub`` on top-route-11 gave mean R2-to-zone-pin paths of 1,191,
737, 1,353 and 784 um for zones 0 to 3 (60.5% apart against 20%). The same
report on each database of top-route-11's placement stage::

  database                 zone 0  zone 1  zone 2  zone 3   spread
  3_3_place_gp (hub move)   1,209     746   1,337     789   57.9%
  3_4_place_resized         1,212     746   1,389     792   62.1%
  3_5_place_dp              1,180     738   1,348     787   60.2%
  3_6_place_repair_timing   1,179     734   1,348     782   60.8%

So the spread is there right after the hub move, before any repair. On
``3_3_place_gp`` the R2 flop of ``bc_beams[17]`` stands at (1,346, 1,678)
um beside the hub (1,332, 1,777), but its four zone pins hang on one
buffer, ``place17637`` (``sg13g2_buf_2``), at (2,737, 1,599) um: timing-driven
global placement inserted it while R2 still stood 700 to 1,400 um east, and
the hub move, which takes flops and their input cells, left it there. The
R2 net itself has three loads: the buffer, R2's hold multiplexer and the
next scan flop.

Change
======

``flow/zic_top/hub.tcl``: a buffer or inverter that drives a zone's
``bc_`` or ``zs_`` input pin (outside the egress) joins the column. 126
buffers join it; the column has 424 cells (298 before).

Result at placement, clock tree and global route
================================================

``make top-hub`` (``scripts/hub_report.py`` with ``HUB_ODB``) on the trial's
databases::

  database                 zone 0  zone 1  zone 2  zone 3   spread
  3_3_place_gp (hub move)     484     554     502     533   13.3%
  3_4_place_resized           486     554     503     534   13.1%
  3_6_place_repair_timing     485     555     501     538   13.5%  PASS

The flow's own figures, top-route-11 against the trial:

.. list-table::
   :header-rows: 1

   * - figure (flow log)
     - top-route-11
     - top-route-12
   * - buffers of the placement's repair_design (3_4)
     - 1,602 in 712 nets
     - 1,537 in 673 nets
   * - setup WNS after the placement's repair_timing (3_6)
     - +0.008 ns
     - +0.011 ns
   * - clock tree: zones' clk pins against the target (4_1)
     - 2.861 to 2.929 ns, target 2.889 ns
     - 2.830 to 2.862 ns, target 2.838 ns; 16 clock repeaters, no net left
       over the load target
   * - global route overflow (5_1)
     - 0
     - 0
   * - global route wire length (5_1)
     - 3,071,253 um
     - 2,984,428 um
   * - repair after global route: setup WNS, hold buffers
     - +0.158 ns, 104
     - +0.165 ns, 83

Part of the differences may come from the thread count (4 against 8):
placement's results depend on it. The change was judged at global route;
detailed routing, the ECO and the final stage then ran on this database at
4 threads, beside other runs (routing 4,466 s, ECO 1,155 s, final 119 s).

Routed result
=============

Detailed routing ended with 0 violations. The ECO's first round started at
+0.042 ns setup and -0.003 ns hold and its second ended at +0.132 and
+0.063 ns; the zones' ``clk`` pins were balanced to 2.701 ns.

``make top-hub`` on ``6_final.odb``::

  zone      pins  mean path um  max path um  mean routed um  repeaters
  u_zone0    144         485.0        752.5          1016.8          2
  u_zone1    144         555.5        896.0          1067.2          2
  u_zone2    144         502.4        719.0          1016.8          2
  u_zone3    144         537.9        796.2           871.2          2
  hub-report: zones' mean paths 485.0 to 555.5 um, spread 13.6%
  hub-report: PASS

``make broadcast-check``: every leg to all four zones has 2 flops in the top
and 1 in the zone, 3 cycles from the history read.

The sign-off command's timing checks alone, on the zone's Liberty views::

  signoff run signoff/zic_top.toml -j 3 --only parasitics,slack,clocks,electrical \
    --out build/signoff/zic_top_timing
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        60 of 60 items passed
  PASS  clocks       24 of 24 items passed
  figures: period_ns=8.68 setup_slack_ns=0.23325 hold_slack_ns=0.05284

  mode   slow setup  fast setup  slow hold  typ hold  fast hold
  func      +0.233      +3.179     +0.210    +0.119    +0.053
  shift     +0.673      +5.628     +0.211    +0.119    +0.053
  mbist     +0.233      +3.179     +0.210    +0.119    +0.053

(top-route-11: setup +0.412 func, +0.557 shift; hold +0.056 fast.) This is
no sign-off: DRC, LVS and the other checks were not run on this layout.

Flat timing (``scripts/flat_timing.py`` on that run's parasitics and the
zone's sign-off folder) exits 1::

  mode   corner  setup WNS  hold WNS
  func   slow        0.087     0.130
  func   fast        3.179     0.050
  shift  slow        0.673     0.130
  shift  fast        5.628     0.050
  mbist  slow        0.087     0.130
  mbist  fast        3.179     0.050
  flat-timing: slack PASS
  flat-timing: budgets FAIL
  flat-timing: sram PASS

  u_zone3  R180   bc_* zo_* zs_* bist_*    output early   -0.023  zs_drained, func, fast  FAIL

One early output budget misses: ``u_zone3``'s ``zs_drained`` reaches its
hub register 0.023 ns sooner than the top's share allows at the fast
corner (top-route-11: every early budget met, worst +0.114 ns). The other
early output margins are +0.015 to +0.040 ns (``zs_ready``). The SRAM
margin holds on all 17 macros (history +0.413 to +0.723 ns, weights
+1.580 ns).

Open
====

The hub fix is in the flow from commit 5d21df7 on, but top-route-12 is not
signed off and misses one early port budget by 0.023 ns; that path was not
traced. The next step is to trace it and, if the top's share is short, a
hold repair in the top's ECO against the zones' early output budgets; then
a whole ``make signoff``.
