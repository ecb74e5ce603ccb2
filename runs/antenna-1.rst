=========
antenna-1
=========

Antennas on the nets across the zones' edges, judged on the layout of flow run
top-route-12 (the top built from commit 5d21df7 on the zone of zone-route-7),
before the zone's abstract carried antenna values. Run on 2026-12-25 with the
scripts of commits 5cc0313 and 3086360.

Antenna values in the zone's abstract
=====================================

``scripts/antenna_lef.py`` on the zone's final database (``make zone-views``,
which writes them into ``build/zic_zone/views/zic_zone.lef`` and the table
``zic_zone_antenna.txt`` beside it)::

  antenna_lef: zic_zone: 228 signal pins, 170 inputs (gate area 0.1092 to 3.0324 um2), 58 outputs (diffusion area 0.6772 to 0.7086 um2)
  antenna_lef: 4 inputs carry diffusion area (a diode or a driver inside)

Most inputs reach one hold or input buffer of 0.109 um2 of gate, so a top
wire of about 22 um2 of metal (some 110 um of Metal2) into such a pin is at the
kit's ratio of 200 unless a diode protects it.

OpenROAD's check with the new abstract
======================================

``check_antennas`` in a session of its own, on top-route-12's DEF with the kit's
LEFs and the new zone abstract, found what the top's flow could not see when it
built that layout::

  [INFO ANT-0002] Found 4 net violations.
  [INFO ANT-0001] Found 4 pin violations.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - cumulative ratio (limit 200)
   * - ``u_zone3/bc_beams[0]``
     - Metal2
     - 409.55
   * - ``u_zone0/bc_beams[95]``
     - Metal2
     - 232.87
   * - ``u_zone1/scan_in[4]``
     - Metal4
     - 370.52
   * - ``u_zone2/scan_in[2]``
     - Metal4
     - 379.42

In the flow that follows (commit 5cc0313), the top's global route found 136
antenna violations on the new abstract, repaired them with 23 diodes in three
rounds, and ended with none (``5_1_grt.log`` of the top built on that commit).

The check across the zones' edges
=================================

``scripts/antenna_edge.py`` runs a stricter copy of the kit's antenna deck on
the top's merged GDS, with the zones' and SRAMs' layouts in it: a diffusion
counts for a level only when the net reaches it at that level, and every gate
with a cumulative metal ratio of 50 or a via ratio of 5 is written out with
its ratios. The copy is made at run time under the output folder. Each
marker is then placed on its cell in the databases and classed by its net.
The deck took 2,874 s on three threads on a loaded machine.

On top-route-12 as built (exit 1, FAIL)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         224    457.2    1.42  Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8; u_zone3/hold14494 on bc_beams\[0\]
  out of a zone         2     76.9    0.45  none; _14_ on zone_bist_done\[2\]
  zone to zone          0      <50      <5  none; -
  top port             54    188.4    1.78  none; hold19984 on fb_in_data[0]
  inside the top     2038    201.5    1.78  Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4; u_broadcast/_1481_ on bc_beams\[43\]
  inside a zone      1496    199.7    1.40  none; zic_zone/u_nlms/_15400_ on zic_zone/u_nlms/net12359
  inside an SRAM      192    165.8    1.78  none; u_history/u_hist0/g_512x32.u_macro on RM_IHPSG13_1P_512x32_c2_bm_bist
  fill and tie cells       0      <50      <5  none; -
  antenna-edge: FAIL

A marker is counted once for each metal level from the one where the ratio
first reaches 200, so the 8 on TopMetal2 are 8 gates. The worst, 457 on the
hold buffer behind ``u_zone3/bc_beams[0]``, is the pin that OpenROAD put at
409.55 without the zone's own Metal2. Each of these nets has a diode beside
its zone pin; the stricter deck counts a diode only from the metal level at
which the net reaches it, so on these nets the diode came too late.

On a copy of the same GDS without the 886 diodes that the top's flow puts
beside the zones' pins (``--spoil diodes``, exit 1, FAIL, as it must)::

  into a zone         754    654.1    1.49  Ant.b_Metal2 24, Ant.b_Metal3 40, Ant.b_Metal4 108, Ant.b_Metal5 108, Ant.b_TopMetal1 108, Ant.b_TopMetal2 108; u_zone1/hold14503 on net18332
  out of a zone       149    449.8    0.75  Ant.b_Metal3 39, Ant.b_Metal4 39, Ant.b_Metal5 39, Ant.b_TopMetal1 39, Ant.b_TopMetal2 39; u_egress/_0805_ on zo_band\[12\]
  zone to zone         26    785.6    0.80  Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2; u_zone2/input3701 on ring_link_data\[9\]

(the other classes as above). Without them 108 gates on nets into the zones,
39 on nets out of them and 2 between zones break the rule.

Decision
========

The diodes beside the zones' pins stay: without them 149 gates on nets
across the zones' edges break the rule (against 8 with them). They are not
enough alone, so the zone's abstract now carries its antenna values and the
top's flow repairs the rest. On the layout built so, top-route-13, the same
check passes with no marker in any class (worst 195.8 on a net into a zone).

Noted, not judged by this check: four gates inside the top on the hub's
``bc_beams[43]`` net read 201.5 in the stricter deck (the kit's own deck, which
the sign-off command runs, passes them).
