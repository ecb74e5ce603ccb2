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
placement's results depend on it. The change was judged here, at global
route, and detailed routing, the ECO and the final stage were started on
this database at 4 threads.
