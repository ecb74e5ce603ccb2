=========
signoff-1
=========

The first whole sign-off run of each level, on the databases of
zone-route-4 and top-route-2 (without the ECO)::

  signoff run signoff/zic_zone.toml -j 6
  signoff run signoff/zic_top.toml -j 4
  signoff run signoff/zic_zone_mbist.toml --only power,ir -j 3

Both verdicts were FAIL, because the misses were not yet listed. They now
stand in ``signoff/pending``.

zic_zone
========

::

  SIGNOFF FAIL zic_zone (not signed off): 25 passed; failed: gatesim, slack, electrical, record;
  not applicable: frozen, rebuilt, levels, goals, faults
  figures: die_area_um2=2.0942e+06 core_area_um2=2.0311e+06 cell_area_um2=6.153e+05
  power_mw=40.033 period_ns=8.68 setup_slack_ns=-1.6896 hold_slack_ns=-0.065

Passed: lock, design, size, structure, placement, equiv, crossings,
parasitics, corners, antenna, lvs, grid, clocks, constrained, sdc,
exceptions, power, macros, routing, coverage, ir (0.12%), rtl, bench,
mutants and drc.

* slack: setup -1.690 ns at the slow corner in func and mbist, the lane's
  multiplier stage (171 endpoints); hold -0.066 ns at the fast corner into
  ``u_coef2`` ``A_DIN`` (8 endpoints). Shift meets setup.
* electrical: ``scan_en`` reaches its 4,110 scan flops without a buffer
  (129 ns of slew), because the flow read the constraints' constant on it
  and its repair skips constant nets. Freeing it in the flow let the repair
  build a tree of 766 buffers on the same placement. 97 pins exceed
  300 fF, worst the macros' capture registers that drive the split lane.
* gatesim: from random start seed2, zone 0's second frame differs in five
  runs, on both netlists; seeds 1 and 3 and all ones pass.
* record: ``runs/signoff.csv`` holds no row yet.

In MBIST mode the zone takes 42.3 mW (15.7 mW in its macros) and drops
0.12%, against 40.0 mW in the functional workload.

zic_top
=======

The top is timed on the zone's Liberty views, so its slack leaves out the
paths inside the zones (flat-1 covers them).

Passed: lock, design, size, equiv, structure, routing, placement, antenna,
parasitics, corners, power, coverage, bench, constrained, clocks, sdc and
mutants.
Setup meets in every mode at every corner, worst +0.078 ns at the slow
corner. The antenna check could not judge the nets into the zones, whose
abstract LEF has no ANTENNAGATEAREA; neither antenna cells at the zones'
pins nor a stricter antenna deck on the top's GDS were run.

* crossings: ``rst_n`` and ``ring_rst_n`` reach the zones' reset pins, which
  the reset scheme reads as no flip-flop. The zones synchronize them
  themselves; the configuration needs an entry for those pins.
* grid and lvs: the two north zones' supply pins are cut off. The top's
  TopMetal2 straps do not reach the north half of the west block of the
  L-shaped core. LVS also finds 11 top wires touching ``u_zone1``'s inner
  Metal2 at its east edge (x 2,630.40 um).
* ir: no drop is computed, because the supplies are not in one piece.
* slack: hold -0.560 ns at the slow corner from ``u_zone2/zs_drained`` into
  ``u_broadcast/drained_hub[2]``, and -0.142 ns of output hold on
  ``scan_out[13]``. With the zone's final views the extracted hold moved
  from -0.344 to -0.615 ns against the clock-tree views the top was built
  on.
* electrical: ``scan_en`` unbuffered (480 ns of slew), as in the zone, and
  135 pins over 300 fF, worst two long-wire repeaters at 796 fF.
* exceptions: the run reported five exceptions without a reason and 18
  matching no path, at line numbers of the functional constraints. That
  file was edited while the run was in progress (the ``scan_en`` change),
  so the check read two versions of it. The CI's early run of the top on
  the committed file passes exceptions, 3 of 3.
* macros: the north zones' supply (as grid), and the zone's final LEF
  differs in its Metal1 to Metal5 obstructions from the LEF of the zone's
  clock-tree stage that the top was built on.
* gatesim: every run stops at the start on the SRAM wrapper's one-request
  assertion, checked before the reset acts (gatesim-1).
* rtl: 11 registers of ``u_broadcast`` (``stage1_band``, ``read_address``)
  differ in their next state from the RTL, and 10 RTL registers
  (``u_broadcast.band``) have no partner in the final netlist. In
  ``zic_broadcast.sv`` ``read_address[4:0]`` is loaded with the same value
  as ``band`` in every branch, so synthesis merged the two registers; the
  RTL needs only one. The comparison of the final netlist with the
  synthesized one (equiv) passes.
* mutants pass. The top's DRC had been running for over an hour when this
  record was written and had not finished; drc, levels, goals, faults and
  record were not reached, so the top's DRC is not judged in this run.
