=========
antenna-2
=========

The antenna stage's repair tried by hand on a copy of top-route-17's routed
database, before the stage went into the flow (commit 87e5a27), and the
sign-off command's IR script run again on top-route-17 with wider TopMetal2
straps. Run on 2026-12-27 from 22:13 to 22:57 UTC, beside the top's rebuild
of top-route-18.

Plan
====

``scripts/antenna_edge.py --report-only --markers`` read signoff-14's
report of the strict check on top-route-17 again and wrote its 42 failing
markers with their pins and ratios. ``scripts/antenna_plan.py`` on the
copy of ``5_route.odb``::

  u_beamformer/stage2_data\[12\]$_DFF_P_: Metal2 ratio 199.3 (45.2 um2 of Metal2 on the pin's piece)
      -> antenna_fix_1_0 at (2863.20, 453.60) MX under a Metal2 wire of u_beamformer/net20423, 3.9 um from .../SCD
  u_energy/g_seat\[3\].g_group\[0\].entry\[20\]$_DFF_PN0_: Metal3 ratio 186.1 (42.4 um2 of Metal3 on the pin's piece)
      -> antenna_fix_1_1 at (3052.80, 933.66) R0 under a Metal3 wire of u_energy/net20437, 3.9 um from .../SCD
  u_zone0/hold14610: Metal2 ratio 309.2 (55.8 um2 of Metal2 on the pin's piece)
      -> antenna_fix_1_2 at (939.36, 1648.08) MX under a Metal2 wire of net17863, 12.3 um from u_zone0/bc_beams[10]
  u_zone2/hold14610: Metal2 309.2 on net17863, piece already has a planned diode
  4 failing gates, 3 diodes planned, 0 gates without a repair

The two flops' failing gates are their scan inputs (``SCD``): 45.2 um2 of
Metal2 over the pin's 0.2262 um2 of gate is a ratio of 200, which the
marker's 199.3 matches, while the check's table had named the first of the
flops' input nets, a clock net, for both. signoff-14's record calls them
two clock nets; they are the scan nets ``u_beamformer/net20423`` and
``u_energy/net20437``.

Repair and read-back
====================

``flow/common/antenna_repair.tcl`` through the flow's ``run`` target with
``NUM_CORES=3`` (7 min 45 s): three diodes placed, three nets routed again;
the detailed router's iterations ended with 0 violations. The read-back
(``antenna_plan.py --verify``)::

  pass antenna_fix_1_0: joined to u_beamformer/stage2_data\[12\]$_DFF_P_/SCD on u_beamformer/net20423 through Metal2 and below
  pass antenna_fix_1_1: joined to u_energy/g_seat\[3\].g_group\[0\].entry\[20\]$_DFF_PN0_/SCD on u_energy/net20437 through Metal3 and below
  pass antenna_fix_1_2: joined to u_zone0/bc_beams[10] on net17863 through Metal2 and below
  3 diodes, 0 not joined on their level

The same read-back with each diode asked to join through Metal1 alone
failed on all three (exit 1), as the spoiled twin must.

``net17863`` keeps its Metal2 run at x 939.84 um from the pin of
``u_zone0`` to that of ``u_zone2``; the diode sits under it, 12.3 um from
the lower pin, and a via1 joins it.

Strict check on the result
==========================

The flow's final steps on the repaired database, then
``scripts/antenna_edge.py`` on its GDS (1,767 s on three threads)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         176    163.5    1.32  none; u_zone3/hold14603 on net18584
  out of a zone         8     69.8    0.99  none; u_broadcast/hold19947 on zs_drained\[1\]
  zone to zone          0      <50      <5  none; -
  top port             80    182.9    1.32  none; hold20405 on fb_in_data[15]
  inside the top    2157    199.0    1.50  none; u_history/u_hist3/rdata\[8\]$_DFF_P_ on clknet_6_13_0_clk_regs
  inside a zone     1600    199.1    1.98  none; zic_zone/u_nlms/place12676 on zic_zone/u_nlms/net15371
  inside an SRAM     184    197.1    1.08  none; zic_zone/u_coef0/g_512x64.u_macro on RM_IHPSG13_1P_512x64_c2_bm_bist
  antenna-edge: PASS

Wider TopMetal2 straps
======================

The IR script of signoff-14's top MBIST run (``build/signoff/zic_top_mbist/ir/VSS.tcl``,
the command's own script with its cell powers and sources) was run again
on the same database with, after ``read_db``, each horizontal VSS
TopMetal2 strap drawn again 1 um wider on each side (47 straps, 4 to 6 um,
in memory only)::

  Worstcase IR drop: 9.46e-03 V   Percentage drop: 0.79 %     (signoff-14: 1.22e-02 V, 1.02 %)

So the supply's path through the TopMetal2 straps from the west edge's pins
to ``u_zone3`` carries most of that drop, and the top's grid got 6 um straps
(commit 5e25688). The figure is a trial on an edited copy, not the
sign-off of the rebuilt top.
