===========
drc-extra-1
===========

DRC with the kit's extra rules. A sign-off run with ``--release`` leaves them
out for a block of over 10,000 cells, so they are run apart:
``make drc-extra-zone`` and ``make drc-extra-top`` run the sign-off command's
``drc`` check alone from the configurations ``signoff/zic_zone_drc.toml`` and
``signoff/zic_top_drc.toml``, which turn the extra rules on and give the
command's time-outs a patience of 12.

Zone
====

The zone's own configuration runs the extra rules on every run without
``--release``. Its whole sign-off run of 2026-12-24 (16:44 to 19:08 UTC,
``signoff run signoff/zic_zone.toml``, not a release) ran them on the database
of zone-route-7, which is the zone of releases 1.0 and 1.1 (``6_final.odb``
sha256 19e3fbf6..., ``6_final.gds`` sha256 2854272c..., the inputs that its
report lists). The check ran 862 KLayout rules and passed with no marker::

  drc  pass  9114.5 s
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in .../signoff/zic_zone/drc

.. list-table:: Decks of that run (one KLayout process each, one thread)
   :header-rows: 1

   * - deck
     - time (s)
     - markers
   * - main rules, front end
     - 533
     - 0
   * - main rules, back end
     - 531
     - 0
   * - main rules, wells
     - 585
     - 0
   * - extra 0
     - 6,412
     - 0
   * - extra 1
     - 1,077
     - 0
   * - extra 2
     - 1,201
     - 0
   * - extra 3
     - 1,135
     - 0
   * - extra 4
     - 8,100
     - 0
   * - extra 5
     - 752
     - 0

``make drc-extra-zone`` (the configuration of its own) was not run again on
the same database in this session, for the machine's time.

Top
===

``make drc-extra-top NUM_CORES=3`` on top-route-13, whose ``6_final.odb`` is
byte-identical to release 1.1's (MD5 0a4e6c3b...), started at 08:05 UTC on
2026-12-25 beside the release run. The command ran the extra decks first,
three at a time, one thread each. When it was stopped at the end of the
session (11:43 UTC, 3 h 38 min in), it had got this far:

.. list-table::
   :header-rows: 1

   * - deck
     - time (s)
     - markers
   * - extra 1
     - 4,771
     - 0
   * - extra 2
     - 1,712
     - 0
   * - extra 3
     - 2,038
     - 0
   * - extra 5
     - 1,060
     - 1, rule M3.d
   * - extra 0
     - not finished after 3 h 38 min (the zone's took 6,412 s)
     -
   * - extra 4
     - not finished after 3 h 38 min (the zone's took 8,100 s)
     -
   * - main rules (wells, then front and back end)
     - the wells deck had run 32 minutes
     -

The marker of extra 5 is rule M3.d (a Metal3 shape of at least 0.144 um2) on
the polygon (1599.36, 1635.38) to (1599.93, 1635.58) um, 0.114 um2, inside
``u_zone1`` (mirrored MY) near its north edge. Every shape there belongs to
the zone's own layout: that Metal3 rectangle and, overlapping its west end,
the Metal3 of a Via2 and a Via3 stacked at (1599.215 to 1599.505, 1635.38 to
1635.58) um, which the GDS holds twice each. The zone's own run of the same
deck found no marker on the same zone layout, and the other three zones show
none, so the marker depends on the top's copy or on how this deck merges the
rectangle with the via cells' Metal3; its cause was not traced. It is listed
in ``signoff/pending``. The sign-off command's release run judges the main
rules only, and they pass at both levels (release-1.1).
