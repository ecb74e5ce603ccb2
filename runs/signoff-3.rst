=========
signoff-3
=========

``signoff run --record`` of zone-route-7 and top-route-6 on commit 4123951,
each with ``-j 6`` into a folder of its own, and the zone's MBIST power
configuration (``--only power,ir``). The zone's report was copied to
``build/signoff/zic_zone``, where the top's levels check looks for it,
before the top's run reached that check.

zic_zone (zone-route-7)
=======================

::

  SIGNOFF PASS zic_zone: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.068 ns and hold +0.045 ns at every mode and corner; power
38.58 mW; DRC (2,955 s), LVS, IR drop, equivalence, gate-level simulation,
bench, coverage and mutants pass. An earlier run of this database, with the
rows ``zic_zone:slack`` and ``zic_zone:electrical`` still pending, failed
only on "nothing fails under the pending row"; it was stopped, the rows
removed with ``zic_zone:record``, and the run above started afresh.
``runs/signoff.csv`` holds the figures that it recorded.

MBIST power configuration: 41.45 mW, IR drop 0.122% (VDD) and 0.112%
(VSS), within 2.0%.

zic_top (top-route-6)
=====================

Timing on the zone's views, worst over the three modes::

  func   slow  setup +0.155  hold +0.147
  func   fast  setup +2.923  hold +0.034
  shift  slow  setup +0.539

clocks now pass (the clock-slew row was stale and is removed), as do
crossings, antenna, grid, IR, LVS, equivalence, the RTL comparison,
gate-level simulation, bench, coverage and mutants. electrical is open: at
the slow corner 32 pins are over 300 fF, the top's scan_in ports (up to
445.6 fF) and port-side wire buffers (worst ``wire19212/X`` 531.8 fF), since
the ECO leaves nets on ports alone; 13 pins are over the slew limit (the
reset nets into ``u_node``, ``u_core_reset`` and ``u_ring_reset``, worst
3.988 ns against 2.507 ns, and four zone antenna diodes).

DRC of the top was still running when this record was written. Of its nine
deck runs, front, back, wells and extra1, extra2 and extra3 reported
nothing. extra5 reported two Metal3 minimum-area misses (M3.d, 0.144 um2)
at (1700.16, 1916.78) and (1587.84, 1918.04) um. extra0 and extra4 had run
for 107 minutes at 2.2 and 4.4 GB. The top's verdict, levels and record
were therefore not yet known; ``signoff/pending`` carries the DRC row.
