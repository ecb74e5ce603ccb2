=========
signoff-9
=========

Sign-off of the rebuilt zone and of top-route-11 (commit 7feaeb9, on a new
machine with an empty build folder)::

  signoff run signoff/zic_zone.toml -j 4 --out build/signoff/zic_zone
  signoff run signoff/zic_top.toml -j 6 --record --out build/signoff/zic_top   (signoff-9)

Zone
====

The zone's database is byte-identical to zone-route-7's. Its run, without
``--record``, gave::

  SIGNOFF PASS zic_zone: 30 passed; not applicable: frozen, rebuilt, levels, faults
  setup_slack_ns=0.068161 power_mw=38.577

the figures of signoff-5, which ``runs/signoff.csv`` holds.

Top
===

At the time of writing, the top's run had finished these checks::

  PASS  lock, design, size, structure, equiv, bench, crossings, placement, antenna,
        power, grid, coverage, parasitics, corners, rtl, routing, gatesim,
        constrained, exceptions, sdc, macros, ir, lvs (12 of 12), mutants
  FAIL  electrical   28 of 29 items passed
        fail pending/*: nothing fails under the pending row zic_top:electrical: remove the row
  FAIL  slack        60 of 61 items passed
        fail pending/*: nothing fails under the pending row zic_top:slack: remove the row
  FAIL  clocks       24 of 25 items passed
        fail pending/*: nothing fails under the pending row zic_top:clocks: remove the row

Every item of the three checks passes on the layout; each fails only
because its pending row, written for top-route-10, now covers nothing. The
three rows were removed from ``signoff/pending`` after the run. The worst
slack that the run's timing files give, on the zone's Liberty views::

  mode   slow setup  fast setup  slow hold  typ hold  fast hold
  func      +0.412      +3.245     +0.205    +0.127    +0.056
  shift     +0.557      +5.570     +0.205    +0.127    +0.056
  mbist     +0.412      +3.245     +0.205    +0.127    +0.056

The ``shift`` paths from ``rst_n`` (-0.054 ns in signoff-8) now keep
+0.557 ns; no driver is over 300 fF and no clock pin over its slew limit.

DRC and the checks after it were still running when this record was first
committed, 78 minutes into the run. The run finished after that commit
(its log, 5,170 s)::

  PASS  lvs          12 of 12 items passed, 3749 s
  PASS  mutants      2 of 2 items passed, 4224 s
  PASS  drc          3 of 3 items passed, 5170 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=5.5587e+05 wire_length_um=2.494e+06 power_mw=194.59
           period_ns=8.68 setup_slack_ns=0.41184 hold_slack_ns=0.055584 ...
  SIGNOFF FAIL zic_top (not signed off): 27 passed; failed: slack, clocks, electrical;
               not applicable: frozen, rebuilt, faults, record

So every check but the three with stale rows passed. Its ``--record`` row
for zic_top is in ``runs/signoff.csv`` since commit 81e91d4. The first
sign-off run of the top after the rows' removal is the whole run of
``make signoff`` (release-1).
