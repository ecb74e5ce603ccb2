==============
drc-min-area-1
==============

The one marker of drc-extra-1 (rule M3.d, minimum Metal3 area 0.144 um2,
deck "extra 5" of the kit's extra rules on the top of release 1.1), traced
on 2026-12-25 with KLayout's Python on the files of that run.

Where the marker comes from
===========================

The sign-off command's ``drc`` check does not run the deck on the top's
``6_final.gds`` but on a copy that it writes, ``drc/checked.gds`` (200.7 MB,
flat, one cell ``zic_top``). Counted and drawn, that copy holds the top's
own layout and only part of each zone: along ``u_zone1``'s north edge (the
zone spans y 15.12 to 1,638 um), its Metal3 lies from x 1,487.4 to
1,759.8 um and from y 1,635.38 um upwards, its Metal2 from y 1,604.72 um,
and it has no Metal1, Metal2 or Metal3 inside that zone's west edge.

At the marker, the top's GDS holds, in the zone's own cell, a Metal3
rectangle (1,599.36, 1,635.38) to (1,599.93, 1,635.58) um and, over its west
end, a stacked ``VIA_Via2_YX`` and ``VIA_Via3_XY`` whose Metal3 spans
x 1,599.215 to 1,599.505 and y 1,635.375 to 1,635.585 um. Merged, they form
one polygon of 0.1459 um2. In ``checked.gds`` the rectangle is there and
both vias, cuts and Metal3, are not; alone, the rectangle is 0.114 um2, the
marker's area. The zone's own GDS holds each via once, the same as the
top's copy of the zone (204 cells shared by both files, none different), and
the zone's own run of the same deck passes. The marker is therefore the
check's copy, not the layout: it stands in ``signoff/pending`` as a tool
row.

The stand-in check
==================

``scripts/drc_min_area.py`` (``make drc-min-area``) takes every marker of a
minimum-area rule (M1.d to M5.d) from a KLayout report, merges that layer of
the top's own GDS, every cell of the zones included, within 10 um of the
marker, and measures the polygon under the marker against the limit that
the report gives for the rule. Any other marker is "not judged" and fails
the check. The report of drc-extra-1's deck "extra 5" is committed as
``runs/drc-extra-1.extra5.lyrdb`` (written by the sign-off command's drc
check; copied unchanged).

.. list-table::
   :header-rows: 1

   * - GDS
     - result
   * - release 1.1's top (``6_final.gds`` of release-1.1)
     - ``cleared    M3.d  0.1140  0.1459  0.1440``: PASS
   * - top-route-14's top (``make drc-min-area`` on the main line's build)
     - ``cleared    M3.d  0.1140  0.1459  0.1440``: PASS
   * - the check's copy, ``checked.gds`` of drc-extra-1 (must fail)
     - ``confirmed  M3.d  0.1140  0.1140  0.1440``: FAIL, exit 1
   * - CI's drawn case, the rectangle and a via cell (``tests/drc_min_area``)
     - cleared, PASS
   * - CI's drawn case, the rectangle alone (must fail)
     - ``0 cleared, 1 confirmed``: FAIL

What this does not cover
========================

The extra decks were run on release 1.1's top, not on top-route-14's. The
two differ in the ECO's copies of one clock buffer and in the wires that the
ECO routed again; the zone, in which the marker lies, is the same GDS cell
in both. Decks "extra 0" and "extra 4" of the top had
not finished after 3 h 38 min and were not run again. A ``make drc-extra-top``
on top-route-14 was started at 15:01 UTC and stopped at 15:27, before any
deck had finished, to give a release run the machine's cores. The stand-in judges
only minimum-area markers; the copy's cut may hide or make other markers,
which nothing here measures.
