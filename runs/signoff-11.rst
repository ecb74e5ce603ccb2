==========
signoff-11
==========

Whole sign-off runs of both levels of rebuild-2 (layouts byte-identical to
release 1.2) with the specification's planned sizes in the limits files and
the size rows of run size-1 in ``signoff/pending``::

  signoff run signoff/zic_zone.toml -j 6     19:24 to 20:50 UTC
  signoff run signoff/zic_top.toml -j 6      20:36 to 21:23 UTC

The zone's run includes the kit's extra DRC rules (drc 5,220 s). The top's
ran beside the zone's last hour and beside drc-extra-5.

.. code-block:: text

   OPEN  size     cells: 24630 cells (at most 24000), buffers and ties aside; 16000 planned [open: ...]
   SIGNOFF OPEN zic_zone (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, levels, faults

   OPEN  size     cells: 22181 cells (at most 18000), buffers and ties aside; 12000 planned [open: ...]
   OPEN  levels   fail zic_zone: build/signoff/zic_zone/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN zic_top (not signed off): 29 passed; open: size, levels; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, the lock comparison and the record
(17 of 17 figures equal ``runs/signoff.csv``) included. The figures equal
release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``zic_zone``
     - ``zic_top``
   * - setup slack (ns)
     - +0.068161
     - +0.29685
   * - hold slack (ns)
     - +0.044978
     - +0.034262
   * - power (mW)
     - 38.577
     - 194.13
   * - synthesized cells
     - 26,579
     - 23,620

The top's ``levels`` check is open because the zone's run is open, and the
command reads it so without a row of its own. The top's power still counts
each zone at the zone's run (194.13 mW as in release 1.2), so an open zone
run serves the power check. ``make power-baseline`` stops all the same, since
its guard takes only zone runs that passed. No level is signed off.
