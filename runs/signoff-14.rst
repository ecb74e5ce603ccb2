==========
signoff-14
==========

Sign-off of the layouts of zone-route-11 and top-route-17, with the bench
of commit a8bfe4c (the status mirror test of bench-7) and the sign-off
command's version 1.6d, and the own checks of ``make signoff``, on a
replaced machine. The run started as ``scripts/signoff_all.sh``
(``SIGNOFF_ARGS=--record THREADS=8 SIDE_THREADS=6``, from 18:03 UTC on
2026-12-27, commit afda671). Its top lanes wait for the whole zone lane,
whose sign-off run spent most of its hour in the kit's extra DRC rules, so
after the top's build the script's main process was stopped and the top's
lanes 3 and 4 ran from a copy of the script with the same step commands,
from 19:28, leaving out mbist-top and handoff-check, which need the zone
lane's results. Those two ran by hand after the zone lane::

  signoff run -j 6 --out build/signoff/zic_zone signoff/zic_zone.toml --record    18:30 to 19:28 UTC
  signoff run -j 8 --out build/signoff/zic_top signoff/zic_top.toml --record      19:31 to 20:05 UTC

At 19:58 a dry run of the edited script (``SIGNOFF_ALL_DRY=1``) wrote its
own lines into the same step table and logs, which overwrote the logs and
step lines of the steps that had finished by then. Those steps (broadcast,
hub, xcheck, zone-check, top-check, top-edge-area, top-opening, scan-sim,
flat-parasitics and flat-timing) were run again with the same commands
from 20:03; the lines below are those of the second runs. The lines of the
build and hand-off steps are written from the script's own progress
output. A dry run now keeps its own folder (``build/signoff-all-dry``).

Zone
====

.. code-block:: text

   OPEN  size        fail cells: 24648 cells (at most 24000), buffers and ties aside; 16000 planned [open: ...]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zic_zone (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: bench (16 of 16), gatesim (24 of 24), electrical
(28 of 28), antenna, LVS and the DRC with the kit's extra rules included.

.. list-table:: Zone figures
   :header-rows: 1

   * - figure
     - zone-route-10 (signoff-13)
     - zone-route-11 (signoff-14)
   * - setup slack, slow (ns)
     - +0.061
     - +0.059
   * - hold slack, fast (ns)
     - +0.065
     - +0.064
   * - power, full load (mW)
     - 38.79
     - 38.81
   * - IR drop
     - 0.10%
     - 0.10%
   * - placed cells (sign-off's count), utilization
     - 35,359, 51.6%
     - 35,873, 51.7%
   * - logic cells after synthesis (all)
     - 24,648 (26,592)
     - 24,648 (26,592)
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The sign-off command's placed count takes in the 516 diodes that the ECO
added (35,116 without antenna cells by ``scripts/cell_count.py``).

Top
===

.. code-block:: text

   OPEN  size        fail cells: 22135 cells (at most 18000), buffers and ties aside; 12000 planned [open: ...]
   OPEN  levels      fail zic_zone: build/signoff/zic_zone/report.json says OPEN [open: listed at the block's level]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zic_top (not signed off): 28 passed; open: size, levels; not applicable: frozen, rebuilt, faults, record

Every other check passed, bench (16 of 16), gatesim (24 of 24, the
``registers`` run with the status mirror test among them, so that test
passed on the netlists too), electrical (28 of 28), DRC (main decks) and
LVS (12 of 12). The power check notes "each zic_zone counts with the 38.81
mW of its own run".

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - top-route-16 (signoff-13)
     - top-route-17 (signoff-14)
   * - setup slack, slow (ns)
     - +0.414
     - +0.347
   * - hold slack, fast (ns)
     - +0.037
     - +0.0215
   * - power with the zones, full load (mW)
     - 195.7
     - 195.9
   * - IR drop with the zones, func
     - 0.951%
     - 0.951%
   * - logic cells of the top's own after synthesis (all)
     - 22,135 (23,563)
     - 22,135 (23,563)
   * - placed cells (sign-off's count), utilization
     - 33,177, 60.1%
     - 33,816, 60.1%
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Own checks
==========

Each step's command is that of ``scripts/signoff_all.sh`` as it was at
commit afda671 (``build/signoff-all/steps``; the lines marked ``*`` were
written from the script's progress output, see above)::

  zone-build             pass    1660s  *
  top-build              pass    2679s  *
  signoff-zone           FAIL    3460s  * SIGNOFF OPEN zic_zone: 28 passed; open: size
  mbist-zone             pass     373s  * power and IR alone: SIGNOFF PARTIAL, 2 passed
  handoff-zone           pass     149s  *
  handoff                pass     204s  *
  signoff-top            FAIL    2030s  SIGNOFF OPEN zic_top: 28 passed; open: size, levels
  flat-parasitics        pass     177s  SIGNOFF PARTIAL zic_top: 1 passed
  flat-timing            pass     495s  flat-timing: PASS
  mbist-top              pass     354s  SIGNOFF PARTIAL zic_top_mbist: 1 passed; open: ir
  broadcast              pass      16s  every leg to all four zones has 2 flops in the top and 1 in the zone
  hub                    pass      14s  zones' mean paths 493.0 to 560.0 um, spread 12.7%
  scan-sim               pass    1229s  25168 bits through 32 chains, 20016 flops in place
  xcheck                 pass      80s  2 passed, 0 failed
  zone-check             pass      34s  FLOORPLAN PASS
  top-check              pass      77s  FLOORPLAN PASS
  top-edge-area          pass      21s  0 misses on 16 zone edges
  top-opening            pass      33s  Metal5: 139 nets cross, 330 tracks over 139.0 um
  handoff-check          pass      48s  38 passed, 0 failed
  bist-faults            pass     556s  36 passed, 0 failed
  antenna-edge           FAIL    1745s  three nets over 200 (see below)

The step antenna-zone is new in the script; ``make antenna-zone`` ran by
hand on the same databases (see below). The mbist-top line is that of the
run after the zone's whole MBIST run (next section).

Flat timing (``make flat-timing`` on the top's parasitics run and the
zone's run)::

  mode   corner  setup WNS   hold WNS
  func   slow        0.085      0.150
  func   fast        3.151      0.021
  shift  slow        1.177      0.150
  shift  fast        5.783      0.021
  mbist  slow        0.085      0.150
  mbist  fast        3.151      0.021

The worst setup path is the zone's (``u_nlms/op_valid_q[8]`` to
``u_nlms/g_power[28].entry[27]``, +0.085 ns in all four zones). The worst
zone port budget margin is +0.111 ns (``u_zone2``, ``zo_ready``, func,
fast, early), and the worst SRAM setup slack +0.388 ns
(``u_history/u_hist2``).

Antennas
========

``make antenna-zone`` (the zone's own GDS, 507 s on two threads) passes,
and its spoiled copy without the zone's 684 diodes beside its SRAMs' pins
and its input ports fails, as it must::

  class           watched    metal     via  markers; worst metal gate
  into a zone          70    163.5    1.98  none; zic_zone/hold14603 on zic_zone/bc_beams[5]
  inside a zone      1600    199.1    1.98  none; zic_zone/u_nlms/place12676 on zic_zone/u_nlms/net15371
  inside an SRAM       60    197.1    0.90  none; zic_zone/u_coef0/g_512x64.u_macro
  spoiled copy: into a zone 251.6 (Ant.b markers on Metal3 to TopMetal2), inside an SRAM 680.3

``make antenna-edge`` (the top's GDS with the zones' layouts, 1,745 s on
three threads) fails::

  class           watched    metal     via  markers; worst metal gate
  into a zone         180    313.1    1.32  Ant.b_Metal2 to Ant.b_TopMetal2, 4 each; u_zone2/hold14610 on net17863
  out of a zone         8     69.8    0.99  none; u_broadcast/hold19947 on zs_drained[1]
  zone to zone          0      <50      <5  none
  top port             80    182.9    1.32  none; hold20405 on fb_in_data[15]
  inside the top     2161    202.0    1.50  Ant.b_Metal2 to Ant.b_TopMetal2; two clock nets
  inside a zone      1600    199.1    1.98  none
  inside an SRAM      184    197.1    1.08  none

Every net that the check failed on the layouts of signoff-13 now passes,
``zo_data[9]`` of ``u_zone0`` (563.8 before) and ``A_ADDR[7]`` of the
SRAMs among them. Three other nets fail:

* ``net17863``, from ``place17864`` to ``bc_beams[10]`` of ``u_zone0`` and
  ``u_zone2``, at 313.1 (309.2 on Metal2). The net's Metal5 trunk drops to
  a Metal2 run of 270 um at x 939.84 um that joins the two zones' pins.
  The top's diodes beside those pins (``zone_antenna_20`` and
  ``zone_antenna_459``, 9 um from them) are reached through Metal3, so the
  deck counts them from Metal3 on (each level's ratio is 0 from there),
  but the Metal2 ratio is already past the limit and each higher level
  adds to it.
* ``clknet_leaf_364_clk_regs`` at ``u_beamformer/stage2_data[12]``, 201.8
  (199.3 on Metal2).
* the clock net of ``u_energy``, seat 3, group 0, at
  ``entry[20]``, 202.0 (186.1 on Metal3).

``make antenna-edge-spoiled`` (from 20:31, four threads) checks a copy of
the top's GDS without the top's 1,285 diodes beside the zones' and SRAMs'
pins, and fails, as it must: into a zone 550.5, out of a zone 631.0,
inside the top 258.0 and inside an SRAM 230.5 (``u_history/u_hist2``).

The kit's own deck, in the sign-off command's antenna check, passes at
both levels. The row ``antenna-edge`` in ``signoff/pending`` gives these
figures.

MBIST power with the zones counted
==================================

The zone's MBIST configuration was run whole after the zone lane, and
then the top's MBIST power and IR checks alone (the mbist-top step)::

  signoff run signoff/zic_zone_mbist.toml -j 4 --out build/signoff/zic_zone_mbist --record   19:47 to 20:22 UTC
  signoff run -j 6 --out build/signoff/zic_top_mbist signoff/zic_top_mbist.toml --only power,ir   20:22 to 20:28 UTC

The zone's run ends SIGNOFF OPEN (28 passed; open: size) at 41.53 mW. The
top's power check notes "each zic_zone counts with the 41.53 mW of its
own run" and reads 215.18 mW. Its IR check::

  fail drop/VSS: 1.018 % (at most 1), 12.2 mV at u_zone3 (2021.6, 2728.18) [open: ...]
  pass drop/VDD: 0.99283 % (at most 1), 11.9 mV at u_zone3 (2015.4, 2727.91)

The row ``zic_top_mbist:ir:drop/VSS`` holds and now gives this figure. From
this commit on, the mbist-zone step of ``scripts/signoff_all.sh`` runs the
zone's MBIST configuration whole, so that the mbist-top step counts the
zones at their own runs.

Not run
=======

The zone's nominal-rate configuration, and the kit's extra DRC rules at
the top (``signoff/zic_top_drc.toml``), were not run on these layouts.
