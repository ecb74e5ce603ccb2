============
top-route-13
============

The top built to GDS on the main line (commit 5cc0313; the flow is unchanged
up to commit 660af72, the release 1.1 commit) at ``NUM_CORES=8``, on the zone of
zone-route-7 with its views written again, now with antenna values in the
zone's abstract. Built on 2026-12-25 from 05:51 to 07:55 UTC beside other
runs: synthesis 63 s, floorplan 18 s, placement 788 s, clock tree 347 s,
routing 3,261 s, ECO 826 s, final 81 s. ``6_final.odb`` MD5 0a4e6c3b...; the
zone's is 32baa31c..., as in release 1.0.

What changed against top-route-12
=================================

* The zone's abstract carries the gate and diffusion area of every pin
  (``scripts/antenna_lef.py``; see antenna-1). The top's global route found
  136 antenna violations, inserted 23 diodes, and ended with none; the
  detailed route's check found none.
* The ECO repairs hold against the zones' early output budgets
  (``flow/common/eco_budgets.tcl``). Its lines in the first round::

    ECO budgets: u_zone3 clk: 49 outputs from 0.7476 ns after the clock pin (view's earliest 0.9198 ns), 0 already earlier; clock pin 1.0485, mean insertion 0.8005
    ECO budgets: u_zone3 ring_clk: 9 outputs from 0.1487 ns after the clock pin (view's earliest 0.7241 ns), 0 already earlier; clock pin 0.5453, mean insertion 0.1995
    ECO budgets: 232 zone outputs annotated
    ECO budgets: worst hold slack through the annotated zone outputs -0.0042 ns
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO budgets: worst hold slack through the annotated zone outputs 0.0476 ns

  The two were ``u_zone3/ring_in_frame`` (from ``u_zone2``'s ring output)
  and ``u_node/cfg[2]``. The second round found none short (0.0557 ns).
  The same stage on top-route-12's routed database (a trial, not kept)
  found 10 short captures, worst -0.128 ns at ``drained_hub[3]``, and
  inserted 10 buffers.

The early budget of ``u_zone3`` ``zs_drained``
==============================================

Flat timing (``scripts/flat_timing.py --trace``), func mode, fast corner, the
worst hold path through the pin. The budget's margin is the zone's mean
register clock arrival plus the hold uncertainty (0.05 ns) less the earliest
time that the top's capture allows at the zone pin's first load, against a
budget minimum of 0.0 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-12
     - top-route-13
   * - mean clock arrival at ``u_zone3``'s registers (others' range)
     - 1.852 (1.879 to 1.890)
     - 1.871 (1.891 to 1.906)
   * - clock at the zone's ``zs_drained`` register
     - 1.754
     - 1.771
   * - its Q
     - 1.890
     - 1.907
   * - the zone's hold buffer, then output buffer
     - 2.137, 2.291
     - 2.155, 2.237
   * - top: wire to the first load
     - 0.020 (the hub register's D)
     - 0.005 (hold buffer ``u_broadcast/hold19894``, +0.305)
   * - capture clock at ``u_broadcast/drained_hub[3]``
     - 2.005
     - 2.038
   * - library hold time
     - -0.130
     - -0.104
   * - earliest time allowed at the first load
     - 1.925
     - 1.675
   * - hold slack of the path
     - +0.386
     - +0.567
   * - budget margin
     - **-0.023**
     - **+0.246**

The top's share was short: the zone's output changes 0.44 ns after the
zone's mean clock arrival, well within its budget, while the hub's capture register was
clocked 0.153 ns after ``u_zone3``'s mean with 0.020 ns of wire between them.
In top-route-13 the flow's own hold repair at global route put
``hold19894`` in front of that register, because the new layout moved its
clock; the ECO's budget repair then found this capture within the budget and
buffered two others. No budget was changed.

Checks on the result
====================

``make top-hub``::

  hub-report: zones' mean paths 485.4 to 555.8 um, spread 13.5%
  hub-report: PASS

Flat timing on the sign-off command's parasitics of this database
(``signoff run signoff/zic_top.toml --only parasitics``) and the zone's of
2026-12-24, all three checks PASS::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol unconstr
  func   slow        0.087      0.000     0      0.122      0.000     0        1
  func   fast        3.203      0.000     0      0.035      0.000     0        1
  shift  slow        0.594      0.000     0      0.122      0.000     0       11
  shift  fast        5.595      0.000     0      0.035      0.000     0       11
  mbist  slow        0.087      0.000     0      0.122      0.000     0        1
  mbist  fast        3.203      0.000     0      0.035      0.000     0        1

Zone output early margins are +0.174 to +0.246 ns at the four zones (were
-0.023 to +0.040). SRAM setup margins: history +0.422 to +0.722 ns, weights
+1.603 ns, zone macros +0.757 to +1.150 ns. The flat hold slack at the fast
corner is +0.035 ns (release 1.0: +0.051 ns).

``make antenna-edge`` (the stricter copy of the kit's antenna deck on the
merged GDS, 2,477 s on three threads beside other runs), PASS, no marker in
any class::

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

The worst gate on a net into a zone reads 195.8 against the limit of 200, so
the margin is 2%: the flow's antenna repair works to OpenROAD's ratio, which
counts the top's metal only, while this deck also counts the zone's own wire
up to the gate.

``make antenna-edge-spoiled`` on the same GDS without the 886 diodes beside the
zones' pins (3,166 s) fails, as it must::

  into a zone         726    787.2    2.94  Ant.b_Metal2 28, Ant.b_Metal3 42, Ant.b_Metal4 110, Ant.b_Metal5 110, Ant.b_TopMetal1 110, Ant.b_TopMetal2 110; u_zone0/hold14452 on zo_ready\[0\]
  out of a zone       148    549.8    1.32  Ant.b_Metal3 48, Ant.b_Metal4 54, Ant.b_Metal5 54, Ant.b_TopMetal1 54, Ant.b_TopMetal2 54; place17269 on net2715
  zone to zone         24    785.9    0.80  Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2; u_zone2/input3701 on ring_link_data\[9\]
  antenna-edge: FAIL
  antenna-edge-spoiled: the copy without the zone diodes failed

(the other classes as on the layout itself). Without the diodes 166 gates on
nets across the zones' edges break the rule, so the diodes stay.
