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
