============
top-route-18
============

The top from its floorplan on the zone of zone-route-11, with 6 um
TopMetal2 straps (commit 5e25688), and then its antenna stage (commit
87e5a27). Built with ``make -o zone-views top-final NUM_CORES=8`` from
22:15 to 23:15 UTC on 2026-12-27 and ``make -o zone-views top-antenna
NUM_CORES=8`` from 23:15 to 00:30 UTC, beside the zone's sign-off runs.
The zone's antenna stage (``make zone-antenna``, two threads) ran first,
from 22:29 to 22:40, and passed with no repair round on zone-route-11
(worst 199.1 inside the zone, 197.1 inside an SRAM, 163.5 on a port net),
so the zone's layout and views are those of zone-route-11.

Figures
=======

Stage times (``build/zic_top/times.log``), in seconds, with the zone's
sign-off on four threads beside them; synthesis was not run again, since
its inputs did not change::

  floorplan 8  place 679  cts 210  route 1026  eco 634  final 49  antenna 4379

Global routing ended without overflow, at the same usage as top-route-17
(Metal2 16.15%, Metal3 18.76%, Metal4 3.28%, Metal5 5.68%). Detailed
routing and both ECO reroutes ended with no violation. The ECO read
sign-off's parasitics of each database that it repaired::

  round 1 start (routed)   setup -0.068 ns  hold -0.007 ns
  round 1                  6 output ports buffered, 54 buffers on 35 nets,
                           77 instances changed, 135 nets rerouted
  round 1 end (flow)       setup +0.136 ns  hold +0.041 ns
  round 2 start            setup +0.065 ns  hold +0.031 ns
  round 2                  7 buffers on 8 nets; 1,668 pins checked, 936 with
                           a diode nearby, 399 diodes added; 407 instances
                           changed, 367 nets rerouted
  round 2 end (flow)       setup +0.138 ns  hold +0.039 ns

These are top-route-17's figures but for 0.001 ns at two points, where the
extraction sees the wider straps.

Antenna stage
=============

Round 0, the strict check on the final GDS (1,800 s on three threads),
failed on the same three nets as top-route-17 (42 markers)::

  class           watched    metal     via  markers; worst metal gate
  into a zone         180    313.1    1.32  Ant.b_Metal2 to Ant.b_TopMetal2, 4 each; u_zone2/hold14610 on net17863
  inside the top     2161    202.0    1.50  Ant.b_Metal2 to Ant.b_TopMetal2; u_energy/g_seat[3].g_group[0].entry[20]

The plan and the read-back were those of antenna-2: three diodes, on
``net17863`` under its Metal2 run 12.3 um from the pin of ``u_zone0``
(one diode for the gates behind the pins of ``u_zone0`` and
``u_zone2``), and on the scan inputs ``SCD`` of
``u_beamformer/stage2_data[12]`` (Metal2) and of ``u_energy``'s seat 3
entry 20 flop (Metal3), each 3.9 um from its pin. The repair took 2 min
43 s of routing on eight threads, the router's iterations went from 234
violations to 0, and all three diodes read back joined on their level.

Round 1, the check on the repaired layout after the final stage again
(2,200 s on three threads), passed::

  class           watched    metal     via  markers; worst metal gate
  into a zone         176    163.5    1.32  none; u_zone3/hold14603 on net18584
  out of a zone         8     69.8    0.99  none; u_broadcast/hold19947 on zs_drained[1]
  zone to zone          0      <50      <5  none; -
  top port             80    182.9    1.32  none; hold20405 on fb_in_data[15]
  inside the top     2157    199.0    1.50  none; u_history/u_hist3/rdata[8] on clknet_6_13_0_clk_regs
  inside a zone      1600    199.1    1.98  none; zic_zone/u_nlms/place12676 on zic_zone/u_nlms/net15371
  inside an SRAM      184    197.1    1.08  none; zic_zone/u_coef0/g_512x64.u_macro
  antenna-edge: PASS
  antenna stage: zic_top PASS after 1 repair rounds

This round's check is ``make antenna-edge``'s command on the final GDS
(``build/zic_top/antenna_stage/round-1``).

The final database has 32,484 placed cells of the top's own
(``scripts/cell_count.py``, antenna cells left out), as in top-route-17,
and 1,335 antenna cells; its MD5 is 4799d8dc. Sign-off is run signoff-15.

.. image:: images/zic_top_final.png
   :width: 400
