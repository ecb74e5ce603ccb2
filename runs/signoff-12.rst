==========
signoff-12
==========

Sign-off of the layouts of zone-route-8 and top-route-15, the first of the
mended ring node, with the bench of commit 76c310c. The steps are those of
``make signoff`` (``scripts/signoff_all.sh``), run lane by lane by hand
beside the builds rather than by that script, because the builds had
already been started, and with ``--record`` on the sign-off runs so that
``runs/signoff.csv`` takes the new layouts' figures::

  signoff run signoff/zic_zone.toml -j 6 --record       01:34 to 03:27 UTC
  signoff run signoff/zic_top.toml -j 6 --record        from 02:59 UTC, unfinished at 04:10

Zone
====

.. code-block:: text

   OPEN  size        fail cells: 24648 cells (at most 24000), buffers and ties aside; 16000 planned [open: ...]
   FAIL  electrical  24 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst eco_split_1015881/X 318.1 fF (at most 300), eco_split_1115882/X 310.7 fF (at most 300)
         (the same in shift and mbist)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]
   N/A   record      15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL zic_zone (not signed off): 27 passed; failed: electrical; open: size

The electrical misses were listed in ``signoff/pending`` while the run was
going, after it had read the file, so the run counts them as failed. The
electrical check alone, run afterwards into a folder of its own
(``--only electrical``), reads the four items as open (``SIGNOFF
PARTIAL``, open: electrical). Every other check passed, the lock
comparison, bench (16 of 16), gatesim (24 of 24), LVS and the DRC with the
kit's extra rules included.

A first whole run of the zone, started with the bench of 8ee4043, was
stopped in its DRC after gatesim had failed every run from all ones: the
top node's RTL assertion that a commit is granted only with the channel
idle read the new register ``weight_pending`` at 1 before any reset. The
bench held both resets low from time 0 by their initial values, so in
simulation the asynchronous resets took effect only at the first clock
edge, after that edge. Commit 76c310c asserts both resets with an edge
1 ns into every run, and the rerun above passes gatesim.

.. list-table:: Zone figures
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-11)
     - zone-route-8 (signoff-12)
   * - setup slack, slow (ns)
     - +0.068
     - +0.0009
   * - hold slack, fast (ns)
     - +0.045
     - +0.039
   * - power, full load (mW)
     - 38.58
     - 38.73
   * - IR drop
     - 0.12%
     - 0.10%
   * - logic cells after synthesis (all)
     - 24,630 (26,579)
     - 24,648 (26,592)
   * - coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

Sign-off counts 35,169 placed cells at a utilization of 51.5%. The zone
meets setup by 0.85 ps. The worst path is in the NLMS update
(``u_nlms/op_ref_q[12]`` to ``u_nlms/update_im_q[31]``), and flat timing
gives the same +0.001 ns in all four zones.

Top
===

The top's whole run had not finished when this record was written
(04:10 UTC): its mutants, DRC and LVS were still running, and its levels,
goals and record checks come after them. The checks that had ended::

  PASS  lock, design, structure, equiv, placement, bench (16 of 16),
        crossings (11 of 11), antenna, grid, coverage, routing, power, rtl,
        parasitics, electrical (28 of 28), slack (60 of 60), corners, ir,
        clocks, constrained, sdc, exceptions, macros
  OPEN  size     fail cells: 22135 cells (at most 18000), buffers and ties aside; 12000 planned [open: ...]
  FAIL  gatesim  0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2: %Error: zic_ring_node.sv:509:
        Assertion failed in zic_tb.dut.u_u_zone2.u_ring_node: 'assert' failed.

The gatesim failures all fall on the first ``ring_clk`` edge of each run, in
a zone's RTL ring node: its synchronized ring reset started low from a
random start and so never fell, and the node was clocked once before its
reset. Commit 87d4584 keeps assertions off until both resets have been
asserted for two ``ring_clk`` edges. With that bench, ``signoff run
--only bench,gatesim`` passes at the top (bench 16 of 16, gatesim 24 of 24,
``build/signoff/s16_gatesim_top``), and at the zone bench passes
(16 of 16) and gatesim passes (24 of 24, ``build/signoff/s16_gatesim_zone``). The top's whole run used the
bench of 76c310c.

The top's slack, read from the run's timing reports (``sta.tsv``): setup
+0.068 ns (func and mbist, slow), hold +0.047 ns (fast, every mode), against
+0.297 ns and +0.034 ns on release 1.2's top. The top's power and IR checks
count each zone from its Liberty view alone, because the zone's run ended
FAIL (the check's note says so), so their figures are estimates without
the zones and are not given here.

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-11)
     - top-route-15 (signoff-12)
   * - setup slack, slow (ns)
     - +0.297
     - +0.068
   * - hold slack, fast (ns)
     - +0.034
     - +0.047
   * - logic cells of the top's own after synthesis
     - 22,181
     - 22,135
   * - scan flops
     - 3,458
     - 3,460


Own checks
==========

Each step's command is that of ``scripts/signoff_all.sh``. Its summary
table (``build/signoff-all/steps``)::

  zone-build, top-build  pass   make top-final, then the top again (top-route-15)
  handoff                pass   hand-off views of the top and the chain lists
  handoff-zone           pass
  signoff-zone           FAIL   27 passed; failed: electrical; open: size
  mbist-zone             pass   PARTIAL, power and IR: 41.48 mW, IR 0.10%
  signoff-top            not finished when this record was written
  flat-parasitics        pass
  flat-timing            pass   setup +0.001 ns, hold +0.045 ns; budgets +0.074 ns; SRAM +0.451 ns
  mbist-top              FAIL   see below
  broadcast              pass   every leg 2 flops in the top and 1 in the zone
  hub                    pass   zones' mean paths 491.1 to 536.3 um, spread 8.8%
  scan-sim               pass   25168 bits through 32 chains, 20016 flops in place
  xcheck                 pass   2 passed, 0 failed
  zone-check             pass   FLOORPLAN PASS
  top-check              pass   FLOORPLAN PASS
  top-edge-area          pass   0 misses on 16 zone edges
  top-opening            pass   Metal5: 132 nets cross, 330 tracks over 139.0 um
  handoff-check          pass   38 passed, 0 failed
  bist-faults            pass   36 passed, 0 failed
  antenna-edge           FAIL   into a zone 231.0, inside the top 200.1, inside an SRAM 239.7

The antenna check's stricter copy of the kit's deck finds markers that
release 1.2's layouts did not have (worst into a zone 195.8 then). The
kit's own deck passes at both levels in the command's antenna check. The
miss is listed in ``signoff/pending`` under ``antenna-edge``.

The step mbist-top first ran before the zone's MBIST run existed and
failed on the missing file. Run again after it, it counts each zone only
from its Liberty view (48.87 mW for the top with zones, against 214.25 mW
in power-2, where each zone counted at a whole MBIST run of its own), so
its IR figure is no measurement of the top with its zones. It fails on the
row ``zic_top_mbist:ir:drop/VSS``, under which nothing fails in such a run.
The row stays, because the drop measured with the zones counted (1.016%,
power-2, release 1.2's layout) has not been measured on the new layouts.

