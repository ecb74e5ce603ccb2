==========
signoff-13
==========

Sign-off of the layouts of zone-route-10 and top-route-16, with the bench of
commit 87d4584 and the sign-off command's version 1.6d, and the own checks
of ``make signoff``. The zone's lane ran in ``scripts/signoff_all.sh``
(``SIGNOFF_ARGS=--record THREADS=8 SIDE_THREADS=5``, from 06:43 UTC on
2026-12-27, commit 7865464 with the zone's four electrical rows removed
from ``signoff/pending`` after an electrical check alone had found nothing
under them). That script's top build stopped in global routing (see
top-route-16), so the top's lanes ran from a copy of the script's lanes 3
and 4 after the top's own build, with the same step commands; the top's
sign-off was started by hand with the same command once the zone's run
was past its timing checks::

  signoff run -j 5 --out build/signoff/zic_zone signoff/zic_zone.toml --record    06:46 to 08:41 UTC
  signoff run -j 8 --out build/signoff/zic_top signoff/zic_top.toml --record      from 08:20 UTC

Zone
====

.. code-block:: text

   OPEN  size        fail cells: 24648 cells (at most 24000), buffers and ties aside; 16000 planned [open: ...]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zic_zone (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the lock comparison, bench (16 of 16), gatesim
(24 of 24), electrical (28 of 28), LVS and the DRC with the kit's extra
rules included. The size check is open at the specification's planned
size, as listed.

.. list-table:: Zone figures
   :header-rows: 1

   * - figure
     - zone-route-8 (signoff-12)
     - zone-route-10 (signoff-13)
   * - setup slack, slow (ns)
     - +0.0009
     - +0.061
   * - hold slack, fast (ns)
     - +0.039
     - +0.065
   * - power, full load (mW)
     - 38.73
     - 38.79
   * - power, mbist (mW, power and IR alone)
     - 41.48
     - 41.51
   * - IR drop
     - 0.10%
     - 0.10%
   * - placed cells (sign-off's count), utilization
     - 35,169, 51.5%
     - 35,359, 51.6%
   * - logic cells after synthesis (all)
     - 24,648 (26,592)
     - 24,648 (26,592)
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The zone's MBIST power and IR ran alone (``--only power,ir``, the
mbist-zone step): both pass.

Top
===

.. code-block:: text

   OPEN  size        fail cells: 22135 cells (at most 18000), buffers and ties aside; 12000 planned [open: ...]
   OPEN  levels      fail zic_zone: build/signoff/zic_zone/report.json says OPEN [open: listed at the block's level]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zic_top (not signed off): 28 passed; open: size, levels; not applicable: frozen, rebuilt, faults, record

Every other check passed, bench (16 of 16), gatesim (24 of 24), electrical
(28 of 28), DRC (main decks; the top's configuration leaves the extra rules
to ``signoff/zic_top_drc.toml``) and LVS (12 of 12) included. The top now
counts each zone with the power of the zone's own run, which ended OPEN
(the check's note: "each zic_zone counts with the 38.79 mW of its own
run"), so its power and IR figures include the zones.

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - top-route-15 (signoff-12)
     - top-route-16 (signoff-13)
   * - setup slack, slow (ns)
     - +0.068
     - +0.414
   * - hold slack, fast (ns)
     - +0.047
     - +0.037
   * - power with the zones, full load (mW)
     - not counted
     - 195.7
   * - IR drop with the zones, func
     - not counted
     - 0.951% (VSS, 11.4 mV at u_zone3), VDD 0.928%
   * - logic cells of the top's own after synthesis (all)
     - 22,135
     - 22,135 (23,563)
   * - placed cells (sign-off's count), utilization
     - not in signoff-12's record
     - 33,177, 60.1%
   * - coverage, lines and branches
     - passed, one branch uncovered
     - 99.8%, 99.8%
   * - mutants caught, all and control
     - not finished
     - 26 of 30, 17 of 20

Own checks
==========

Each step's command is that of ``scripts/signoff_all.sh``. The table
(``build/signoff-all/steps``) joins the zone's lane of that script and the
top's lanes that ran after the top's own build; the step lines of
handoff, broadcast, hub and flat-parasitics were written again from their
logs, since the script's stopped top lane had marked them not run::

  zone-build             pass     196s
  top-build              pass      16s  (make top-final after top-route-16's build)
  signoff-zone           FAIL    6324s  SIGNOFF OPEN zic_zone: 28 passed; open: size
  mbist-zone             pass     550s  power and IR alone: both pass, 41.51 mW
  handoff-zone           pass     259s
  handoff                pass     282s
  signoff-top            FAIL    3014s  SIGNOFF OPEN zic_top: 28 passed; open: size, levels
  flat-parasitics        pass     234s
  flat-timing            pass     784s  flat-timing: PASS
  mbist-top              FAIL     700s  SIGNOFF FAIL zic_top_mbist: 1 passed; failed: ir
  broadcast              pass      20s  every leg to all four zones has 2 flops in the top and 1 in the zone
  hub                    pass      20s  zones' mean paths 487.7 to 553.2 um, spread 12.5%
  scan-sim               pass    2142s  25168 bits through 32 chains, 20016 flops in place
  xcheck                 pass     190s  2 passed, 0 failed
  zone-check             pass      46s  FLOORPLAN PASS
  top-check              pass     119s  FLOORPLAN PASS
  top-edge-area          pass      33s  0 misses on 16 zone edges
  top-opening            pass      54s  Metal5: 138 nets cross, 330 tracks over 139.0 um
  handoff-check          pass      61s  38 passed, 0 failed
  bist-faults            pass     852s  36 passed, 0 failed
  antenna-edge           FAIL    2852s  out of a zone 563.8

Flat timing (``make flat-timing`` on the top's parasitics run and the
zone's run)::

  mode   corner  setup WNS   hold WNS
  func   slow        0.087      0.158
  func   fast        3.245      0.037
  shift  slow        1.226      0.158
  shift  fast        5.835      0.037
  mbist  slow        0.087      0.158
  mbist  fast        3.245      0.037

The worst setup path is the zone's (``u_nlms/op_valid_q[8]`` to
``u_nlms/g_power[28].entry[27]``, +0.087 ns in all four zones). The worst
zone port budget margin is +0.065 ns (``u_zone3``, ``scan_in[5]``, func,
slow), and the worst SRAM setup slack +0.414 ns (``u_history/u_hist2``).

The antenna check's table::

  class           watched    metal     via  markers; worst metal gate
  into a zone         162    166.0    1.65  none; u_broadcast/_1337_ on bc_beams\[109\]
  out of a zone        36    563.8    1.32  Ant.b_Metal3 to Ant.b_TopMetal2, 2 each; u_egress/hold21050 on zo_data\[9\]
  zone to zone          0      <50      <5  none; -
  top port             62    176.0    1.78  none; input2626 on fb_in_tag[7]
  inside the top     2110    199.1    1.78  none
  inside a zone      1598    199.1    1.98  none
  inside an SRAM      214    245.7    0.96  Ant.b_Metal2 2, Ant.b_Metal3 to Ant.b_TopMetal2 6 each; u_history/u_hist3/g_512x32.u_macro

The diodes beside the zones' input ports cleared the markers into the
zones (231.0 on top-route-15). The new marker is on ``u_zone0``'s
``zo_data[9]``: the top's diode for that net (``zone_antenna_211``) was put
beside its load ``u_egress/_1043_`` before global routing, and a later
hold repair put ``u_egress/hold21050`` on the net about 300 um from it, at
(1246.6, 1663.2), with a long Metal3 run that reaches no diffusion on
Metal3. OpenROAD's own check (``check_antennas -net``) reads a ratio of
558.6 on Metal3 and passes it, since it counts the diode's diffusion for
the whole net. It is listed under ``antenna-edge`` in ``signoff/pending``.

The step mbist-top counts each zone from its Liberty view alone, because
the zone's MBIST run of the mbist-zone step ran only its power and IR
checks (a PARTIAL run), and it fails on the row
``zic_top_mbist:ir:drop/VSS``, under which nothing fails in such a run.

MBIST power with the zones counted
==================================

After the runs above, the zone's MBIST configuration was run whole, and
then the top's MBIST power and IR checks alone::

  signoff run signoff/zic_zone_mbist.toml -j 14 --record --out build/signoff/zic_zone_mbist   09:20 to 09:34 UTC
  signoff run signoff/zic_top_mbist.toml -j 14 --only power,ir --out build/signoff/zic_top_mbist   09:34 to 09:43 UTC

The zone's run ends SIGNOFF OPEN (28 passed; open: size) at 41.51 mW. The
top's power check then notes "each zic_zone counts with the 41.51 mW of
its own run", and reads 215.11 mW. Its IR check::

  fail drop/VSS: 1.0174 % (at most 1), 12.2 mV at u_zone3 (2021.6, 2728.18) [open: ...]
  pass drop/VDD: 0.99283 % (at most 1), 11.9 mV at u_zone3 (2015.4, 2727.91)

so the row ``zic_top_mbist:ir:drop/VSS`` holds on these layouts (1.016%
on release 1.2's, power-2), and now gives this figure.
