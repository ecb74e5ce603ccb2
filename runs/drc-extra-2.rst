===========
drc-extra-2
===========

DRC with the kit's extra rules on the top of top-route-14, the top of
release 1.2 (``6_final.odb`` MD5 f550d372), with the sign-off command's
version 1.6d. The command's guide asks to try each 'tool:' row again with a
new version; the row ``zic_top_drc:drc:rule/M3.d`` (drc-min-area-1) was
made with an earlier one. The run is ``make drc-extra-top`` with its own
output folder and two threads, at a lower priority (``nice 10``) beside the
release run, on the main line's build::

  nice -n 10 signoff run signoff/zic_top_drc.toml --only drc -j 2 \
      --out <own folder>

It started at 17:44 UTC on 2026-12-25.

The command's copy of the top
=============================

The command writes the GDS that it checks, ``drc/checked.gds``, at 18:15.
``scripts/drc_min_area.py`` was run on it with the marker of drc-extra-1
(``runs/drc-extra-1.extra5.lyrdb``)::

  klayout -b -r scripts/drc_min_area.py -rd gds=<own folder>/drc/checked.gds \
      -rd lyrdb=runs/drc-extra-1.extra5.lyrdb -rd top=zic_top

  result     rule       marker     in GDS      limit  marker polygon (um)
  confirmed  M3.d       0.1140     0.1140     0.1440  (1599.36,1635.38;1599.36,1635.58;1599.93,1635.58;1599.93,1635.38)
  0 cleared, 1 confirmed, 0 not judged: FAIL

On the command's new copy the Metal3 rectangle stands alone as in
drc-min-area-1, so version 1.6d still cuts each zone down to a band and
drops the two vias. On the top's own GDS the same marker is cleared
(0.1459 um2, drc-min-area-1). The row stays a tool row; its text now names
this run.

Decks
=====

Version 1.6d runs the kit's main rules as three decks (wells, front end,
and back end on tiles) and the extra rules as one deck, the kit's
``sg13g2_maximal.drc`` in flat mode on one thread.

.. list-table::
   :header-rows: 1

   * - deck
     - from (UTC)
     - to
     - markers
   * - main rules, wells
     - 18:15
     - 18:51
     - 0
   * - main rules, front end
     - 18:51
     - 19:10
     - 0
   * - main rules, back end (tiled)
     - 19:10
     - 19:25
     - 0
   * - extra rules (``sg13g2_maximal.drc``, flat)
     - 18:15
     - stopped at 23:20
     - unfinished

The extra deck had run 5 h 5 min on one thread when it was stopped, at the
end of the session's time, and wrote no report. The main-rule decks'
reports hold no item. No marker of the extra rules on top-route-14 is
known either way; the decks that finished on release 1.1's top in
drc-extra-1 found only the M3.d marker.
