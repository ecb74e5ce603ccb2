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
