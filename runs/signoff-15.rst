==========
signoff-15
==========

Sign-off of the layouts of zone-route-11 (its antenna stage passed with no
repair) and top-route-18 (6 um TopMetal2 straps, one antenna repair
round), in every configuration of both levels, with the sign-off command's
version 1.6d, and the own checks of ``make signoff``. The zone's layout did
not change, so its runs began while the top was built. The steps ran by
hand, in lanes, with the commands of ``scripts/signoff_all.sh`` at commit
87e5a27 and, for the nominal-rate runs, those that the script has from
commit 047c2e3 on, on 2026-12-27 and 28 (UTC)::

  signoff run -j 4 --out build/signoff/zic_zone signoff/zic_zone.toml --record                          22:16 to 23:23
  signoff run signoff/zic_zone_mbist.toml -j 4 --out build/signoff/zic_zone_mbist --record            23:00 to 23:32
  signoff run signoff/zic_zone_nominal.toml -j 4 --out build/signoff/zic_zone_nominal --record        23:36 to 01:10
  signoff run -j 8 --out build/signoff/zic_top signoff/zic_top.toml --record                            23:52 to 00:33, again 00:34 to 01:15
  signoff run -j 3 --out build/signoff/zic_top_mbist signoff/zic_top_mbist.toml --only power,ir        00:44 to 00:52
  signoff run -j 3 --out build/signoff/zic_top_nominal signoff/zic_top_nominal.toml --only power,ir    01:10 to 01:21

The top's first run (23:52) ended SIGNOFF OPEN like the second, but its
power check noted "each zic_zone counts with the 41.53 mW of its own run":
the top's configuration named no run for the zone, and the command took
the newest zone run under ``build/signoff``, the MBIST one, which had
ended at 23:32. It read 206.79 mW and an IR drop of 0.764% (VSS, 9.16 mV).
Commit e4399d8 names the zone's full-load run in ``signoff/zic_top.toml``
(and ``zic_top_drc.toml``), and the top's run was made again from 00:34;
its lines are those below. ``make signoff`` runs the zone's MBIST
configuration beside the top's build, so it would have met the same.

Zone
====

All three configurations of the zone end the same way::

  OPEN  size        fail cells: 24648 cells (at most 24000), buffers and ties aside; 16000 planned [open: ...]
  SIGNOFF OPEN zic_zone (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN zic_zone_mbist (not signed off): 28 passed; open: size; ...
  SIGNOFF OPEN zic_zone_nominal (not signed off): 28 passed; open: size; ...

Every other check passed in each, bench (16 of 16), gatesim (24 of 24),
electrical (28 of 28), antenna, LVS and DRC; the full-load and nominal-rate
runs include the kit's extra DRC rules, the MBIST one leaves them out.
The figures are signoff-14's, on the same layout: setup +0.059 ns, hold
+0.064 ns, 35,873 placed cells in the command's count (51.7%), coverage
99.7% of lines and branches, 28 of 30 mutants caught (15 of 20 control).

.. list-table:: Zone power and IR drop
   :header-rows: 1

   * - configuration
     - power (mW)
     - IR drop
   * - full load (``zic_zone``)
     - 38.81
     - 0.10%
   * - MBIST (``zic_zone_mbist``)
     - 41.53
     - 0.10%
   * - nominal rate (``zic_zone_nominal``)
     - 25.49
     - 0.10%

Top
===

.. code-block:: text

   OPEN  size        fail cells: 22135 cells (at most 18000), buffers and ties aside; 12000 planned [open: ...]
   OPEN  levels      fail zic_zone: build/signoff/zic_zone/report.json says OPEN [open: listed at the block's level]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zic_top (not signed off): 28 passed; open: size, levels; not applicable: frozen, rebuilt, faults, record

Every other check passed, bench (16 of 16), gatesim (24 of 24),
electrical (28 of 28), antenna (the kit's deck), DRC (main decks) and LVS
(12 of 12). The power check notes "each zic_zone counts with the 38.81 mW
of its own run". Its IR check reads 8.56 mV (0.71%) on VSS and 8.39 mV
(0.70%) on VDD.

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - top-route-17 (signoff-14)
     - top-route-18 (signoff-15)
   * - setup slack, slow (ns)
     - +0.347
     - +0.347
   * - hold slack, fast (ns)
     - +0.0215
     - +0.0216
   * - power with the zones, full load (mW)
     - 195.9
     - 195.9
   * - IR drop with the zones, full load
     - 0.951%
     - 0.714% (VSS, 8.56 mV), VDD 0.70%
   * - power and IR drop with the zones, MBIST
     - 215.18 mW, 1.018% (VSS)
     - 215.17 mW, 0.764% (VSS, 9.16 mV), VDD 0.75%
   * - power and IR drop with the zones, nominal rate
     - not run
     - 141.99 mW, 0.52% (VSS, 6.24 mV), VDD 0.48%
   * - placed cells (sign-off's count), utilization
     - 33,816, 60.1%
     - 33,819, 60.1%
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The top's MBIST run::

  PASS  power       4 of 4 items passed; note: each zic_zone counts with the 41.53 mW of its own run
  PASS  ir          2 of 2 items passed
  figures: power_mw=215.17
  SIGNOFF PARTIAL zic_top_mbist (not signed off): 2 passed

The ``ir`` item of its pending row failed once, in a run that began
before the row was removed ("nothing fails under the pending row
zic_top_mbist:ir:drop/VSS: remove the row"); the run above began after.
The command's VSS script reads 9.16 mV (0.76%) at the worst node, VDD
8.98 mV (0.75%), both at ``u_zone3``.

Own checks
==========

The steps, with their times (the runs shared the machine, so the times
are longer than on a quiet one) and last lines; the logs stayed outside
the tree. The zone's antenna stage and the top's build and antenna stage
are those of top-route-18; ``antenna-edge`` and
``antenna-zone`` ran again as they stand after the stages, from 01:50::

  zone-antenna           pass     634s  antenna stage: zic_zone PASS after 0 repair rounds
  top-build              pass    3600s  make -o zone-views top-final (floorplan to final)
  top-antenna            pass    4379s  antenna stage: zic_top PASS after 1 repair rounds
  signoff-zone           OPEN    4059s  SIGNOFF OPEN zic_zone: 28 passed; open: size
  mbist-zone             OPEN    1891s  SIGNOFF OPEN zic_zone_mbist: 28 passed; open: size
  nominal-zone           OPEN    5326s  SIGNOFF OPEN zic_zone_nominal: 28 passed; open: size
  handoff                pass     318s  handoff-top handoff-lists
  signoff-top            OPEN    2468s  SIGNOFF OPEN zic_top: 28 passed; open: size, levels (the second run)
  flat-parasitics        pass     205s  SIGNOFF PARTIAL zic_top: 1 passed
  flat-timing            pass     576s  flat-timing: PASS
  mbist-top              pass     461s  SIGNOFF PARTIAL zic_top_mbist: 2 passed
  nominal-top            pass     648s  SIGNOFF PARTIAL zic_top_nominal: 2 passed
  antenna-verify         pass      19s  3 diodes, 0 not joined on their level
  antenna-verify-spoiled pass      20s  the diodes asked to join through Metal1 alone failed (3 of 3)
  broadcast              pass      19s  every leg to all four zones has 2 flops in the top and 1 in the zone
  hub                    pass      22s  zones' mean paths 493.0 to 560.0 um, spread 12.7%
  scan-sim               pass    1615s  25168 bits through 32 chains, 20016 flops in place
  xcheck                 pass     134s  2 passed, 0 failed
  zone-check             pass      35s  FLOORPLAN PASS (51 items)
  top-check              pass     101s  FLOORPLAN PASS (96 items)
  top-edge-area          pass      27s  0 misses on 16 zone edges
  top-opening            pass      46s  Metal5: 139 nets cross, 330 tracks over 139.0 um (50% after adjustment)
  handoff-check          pass      50s  38 passed, 0 failed
  bist-faults            pass     824s  36 passed, 0 failed
  antenna-zone-spoiled   pass     666s  the copy without the zone's diodes failed
  antenna-edge-spoiled   pass    2500s  the copy without the zones' and SRAMs' diodes failed
  antenna-edge           pass    1939s  antenna-edge: PASS (deck 1,939 s on three threads)
  antenna-zone           pass     784s  antenna-edge: PASS (deck 784 s on three threads)

Flat timing (``make flat-timing`` on the top's parasitics run and the
zone's run)::

  mode   corner  setup WNS   hold WNS
  func   slow        0.085      0.151
  func   fast        3.151      0.022
  shift  slow        1.176      0.151
  shift  fast        5.783      0.022
  mbist  slow        0.085      0.151
  mbist  fast        3.151      0.022

The worst setup path is the zone's (``u_nlms/op_valid_q[8]`` to
``u_nlms/g_power[28].entry[27]``, +0.085 ns). The worst zone port budget
margin is +0.111 ns (``u_zone2``, ``zo_ready``, func, fast, early), and
the worst SRAM setup slack +0.388 ns (``u_history/u_hist2``).

Antennas
========

The strict check on both levels' final GDS, in the last round of each
level's antenna stage (top-route-18) and again in ``make antenna-zone``
and ``make antenna-edge`` as they stand, with the same tables: the zone passes alone (worst 199.1
inside the zone, 197.1 inside an SRAM) and the top passes with the
zones' layouts (worst 199.0 inside the top, 163.5 into a zone, 69.8 out
of a zone, 182.9 on a port net, 197.1 inside an SRAM). Their spoiled
twins still fail:

.. code-block:: text

   make antenna-zone-spoiled (zone GDS without its 684 diodes beside SRAM pins and input ports)
     into a zone     251.6  Ant.b_Metal3 to Ant.b_TopMetal2
     inside an SRAM  680.3  Ant.b_Metal3 to Ant.b_TopMetal2 (u_coef2)
   make antenna-edge-spoiled (top GDS without its 1,285 diodes beside zone and SRAM pins)
     into a zone     550.5  (u_zone1/hold14680 on net19138)
     out of a zone   631.0  (place17451 on net2738)
     inside the top  258.0
     inside an SRAM  230.5  (u_history/u_hist2)

The top's copy keeps the three diodes of its antenna stage. Its report,
read again with ``--report-only --markers``, holds 361 failing markers,
none of them on the three nets that those diodes serve.

``make antenna-verify`` read the three diodes of the top's repair back
joined on their levels, and ``make antenna-verify-spoiled`` failed on all
three, asked to join through Metal1 alone.

Extra DRC rules at the top
==========================

Run drc-extra-7 holds both: the stand-in ``make drc-extra`` on the
hand-off GDS (72 of 108 windows finished with no marker in its 8,400 s
limit; the 36 left lie over the zones' interiors and the west block's
margins) and the sign-off command's own DRC with the extra rules, tried
again and stopped unfinished. Its two tool rows stay in
``signoff/pending``.
