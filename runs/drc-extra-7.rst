===========
drc-extra-7
===========

The kit's extra DRC deck (``sg13g2_maximal.drc``, unchanged) on windows of
top-route-18's hand-off GDS (``build/handoff/zic_top/zic_top.gds``, the
same file as the final GDS, MD5 38a986f3), with the method of drc-extra-4,
and the sign-off command's own DRC with the extra rules tried again on the
same layout. Run on 2026-12-28 during signoff-15, with other runs beside
them until about 01:50 UTC.

Stand-in by windows
===================

::

  make drc-extra DRC_EXTRA_STOP=8400

from 00:40 to 03:00 UTC, six windows at a time at ``nice -n 19``: 400 um
cores, 60 um halos, deep mode, the windows that hold only the top's own
layout first and those inside the zones last (``--later zic_zone``). The
run ended at its limit (``build/drc_extra/summary.txt``)::

  windows 108
  time 8400 s
  rules 272
  markers 0
  error: w02_07: not run before the deadline
  ...
  verdict ERROR

72 windows finished, none with a marker kept (93,764 markers along the
halos' outer edges were dropped, as the method drops them). 6 were stopped
unfinished at the limit and 30 did not start. The finished windows are
every window of the top's region east of x = 2,400 um (columns w06 to
w11), the channel column between the zones (w03), the band's row (row 04)
and four more windows of the west block (w00_00, w00_08, w01_03 and
w02_03). The 36 windows that did not finish or start all
lie over the zones' interiors and the west block's outer margins:
w00_01 to w00_03, w00_05 to w00_07, w01_00 to w01_02, w01_05 to w01_08,
w02_00 to w02_02, w02_05 to w02_08, w04_00 to w04_03, w04_05 to w04_08,
w05_00 to w05_03 and w05_05 to w05_08. There the top adds its TopMetal2
straps, the margins' TopMetal1 link straps and its supply pins to the
zones' layout, which passes the extra rules in the zone's own sign-off
(signoff-15, ``zic_zone`` and ``zic_zone_nominal``). The verdict is ERROR,
since windows did not run, and the stand-in stays partial.

The sign-off command's DRC with the extra rules
===============================================

::

  make drc-extra-top NUM_CORES=6     (signoff run signoff/zic_top_drc.toml -j 6 --only drc)

from 01:48 UTC. The command's version 1.6d made its copy of the top
(``drc/checked.gds``) by 02:03, as in drc-extra-6, the copy that keeps
only part of each zone, so the M3.d tool row stands. It then ran the
main deck in parts and the extra deck in six parts, each flat on one
thread. By 03:00 these had finished with no marker: the parts that
the command names ``front``, ``back`` and ``wells``, and the extra deck's parts 1
(LU.a, 02:49), 2 (LU.d, 02:16) and 5 (M1.c and 89 other rules, 02:58).
Parts 0 (NW.a and 180 other rules) and 4 (LU.c, LU.c1), both started at
02:03, and part 3 (LU.d1, started 02:52) had not finished.
Part 3 (LU.d1) finished with no marker at 03:10. The run was stopped at
03:26 UTC, 83 minutes after the deck's parts began, with parts 0 and 4
still running, so the command wrote no verdict.

Part 5 holds M3.d. On top-route-14 to top-route-16 the command's copy made
one M3.d marker at the north edge of ``u_zone1``, where the copy cuts a
Via2 and a Via3 away from a Metal3 rectangle that is one polygon with them
in the whole GDS (the tool row ``zic_top_drc:drc:rule/M3.d``). On
top-route-18 part 5 finished with no marker at all (``Number of DRC errors
for maximum rule set: 0``), so that row no longer holds and is removed
from ``signoff/pending``; the row of the deck that does not finish stays.
