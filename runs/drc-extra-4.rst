===========
drc-extra-4
===========

The kit's extra DRC deck (``sg13g2_maximal.drc``, unchanged) on windows of
the top's hand-off GDS of release 1.2
(``/var/cache/zic-build/handoff/zic_top/zic_top.gds``, MD5 ad4c6492, the
whole top with its four zones and five SRAMs), instead of one run on the
whole GDS::

  make drc-extra DRC_EXTRA_GDS=/var/cache/zic-build/handoff/zic_top/zic_top.gds \
      DRC_EXTRA_STOP=14400

``scripts/drc_windows.py`` cuts the top's area (4442.4 x 3553.92 um) into
cores of 400 um, 12 x 9 = 108 windows, and clips each core with a halo of
60 um out of the whole layout, every level of hierarchy included
(``Layout.clip``). Each clip is checked by KLayout 0.30.8 with the kit's deck
as it stands in the PDK (``klayout -b -r sg13g2_maximal.drc -rd
run_mode=deep -rd threads=1``), six windows at a time at ``nice -n 19``. No
other switch is passed, as in the sign-off command's run, so the deck's
latch-up, filler and recommended rules are all on. A marker is kept when
its box touches the window's core, and a marker that two windows both keep is
counted once. A window whose deck does not write its closing log line and a
readable report is an error, and so is a window that did not run.

Window size, halo and mode
==========================

Every rule's reach was read from the deck by ``scripts/drc_reach.py``
(``runs/drc-extra-4.reach.txt``): the sum of the distances, sizings and
enlargements along the rule's chain of derived layers. The longest bounded
reaches are these.

.. list-table::
   :header-rows: 1

   * - rule
     - reach (um)
     - check
   * - LBE.e.dfPad, LBE.e.Passiv
     - 50
     - LBE space to dfpad and Passiv
   * - Slt.c (seven metals), LBE.f, Pad.aR, Padc.d
     - 30
     - metal wider than 30 um without a slit (sized by -3, -12 and +15 um)
       and the LBE and pad spacings
   * - Pad.dR
     - 25
     -
   * - LU.a
     - 21.5
     - P+ Activ in NWell more than 20 um from an N tie (an enlargement
       inside NWell in 200 steps of 0.1 um)
   * - Slt.b (seven metals)
     - 20
     - slit edges longer than 20 um

The halo of 60 um is 10 um above the longest of them, so that a cut at the
halo's outer edge cannot change a result inside the core. Every cut shape
gives markers along that edge (min. area of cut pieces, enclosures, widths),
which fall in the halo and are dropped: 1,407 to 4,108 per measured window.
Pad.a1 (a Passiv opening of 150 um) is longer than any halo and is listed
below with the rules that a window cannot hold.

The mode and size were chosen on single windows beside each other (one
thread each) before the run.

.. list-table::
   :header-rows: 1

   * - window (core, um)
     - content
     - mode
     - result
   * - w07_03 (2800-3200, 1200-1600), 400
     - SRAMs and the top's logic
     - deep
     - 1,668 s, 0 markers kept, 4,108 in the halo
   * - w01_01 (400-800, 400-800), 400
     - inside ``u_zone0``
     - deep
     - 1,801 s, 0 kept, 1,685 in the halo
   * - w02_02 (500-750, 500-750), 250
     - inside ``u_zone0``
     - deep
     - 831 s, 0 kept, 1,407 in the halo
   * - w07_03 and w01_01, 400
     -
     - flat
     - stopped after 25 min at lines 2325 and 2322 of the deck, where deep
       mode had reached line 2840 of 3071
   * - w00_01 (0-800, 800-1600), 800
     - ``u_zone0``
     - deep
     - stopped after 11.5 min at line 1964, which the 400 um windows had
       passed after about 8 min

Deep mode was faster than flat mode on both kinds of content. Per unit of core
area the 400 um windows cost 10,400 to 11,300 s/mm2 and the 250 um window
13,300 s/mm2 (more of its clip is halo), while the 800 um window was slower
than its area alone explains. The run therefore uses deep mode and 400 um.
Nearly every 400 um window outside the empty north-east corner of the die
holds 0.6 to 1.8 million contacts, like the measured ones, so about 83
windows cost about 30 min each. At six jobs that is about 7 h of wall time,
and no measured size or mode brings it near 2 h. The run was therefore given
a time limit (``--stop-after 14400``, 4 h) that fits the session, instead
of being stopped at 2 h 15 min and started again with a setting that the
measurements had already shown to be slower.

The windows run in this order: those of the top's own layout (no zone in the
core) first, then those that hold part of a zone, and last the 16 windows
whose clip lies wholly inside one zone (``--later zic_zone``), because the
zone's own sign-off run with the extra rules (drc-extra-1, flat, no marker)
already covers their content. Among equals the larger clip runs first.

In deep mode the report names each cell that holds a marker with one example
placement only. The script therefore places each such marker at every
placement of its cell in the window's own GDS, and a cell variant only at the
placements of its orientation, before it applies the keep rule.

Run
===

The run started at 05:46 UTC on 2026-12-26 beside other work on the machine
(load average 20 to 28 on 15 cores). Clipping the 108 windows took 93 s,
and the run ended at its limit after 14,401 s. 76 windows finished, 6 were
stopped unfinished at the limit, and 26 did not start. No finished window
kept a marker, and 99,006 markers along the halos' outer edges were dropped.
The finished windows took 79,759 s of KLayout time (22.2 h)::

  windows 108
  time 14401 s
  rules 272
  markers 0
  error: w00_01: stopped at the deadline; the deck did not finish; no report
  error: w05_06: not run before the deadline
  verdict ERROR

.. list-table::
   :header-rows: 1

   * - windows
     - count
     - finished
     - time per window (min)
     - markers kept
   * - top's own layout (no zone in the core)
     - 45
     - 45
     - 8 to 40, and under 4 for 25 empty or nearly empty ones
     - 0
   * - part of a zone
     - 47
     - 31 (6 stopped, 10 not run)
     - 12 to 36
     - 0
   * - wholly inside a zone
     - 16
     - 0 (not run)
     -
     -

Minutes per window over the die (column x / 400 um, row y / 400 um; ``x``
stopped at the limit, ``.`` not run)::

         0    1    2    3    4    5    6    7    8    9   10   11
    8   19    .    x   17    x    .   12    0    0    0    0    0
    7    x    .    .   29    .    .   17    0    0    0    0    0
    6    .    .    .   31    .    .   12    0    0    0    0    0
    5   31    .    .   29    .    .   18    0    0    0    0    0
    4   20   25   34   31   36   35   23   12   10   11    8    2
    3   28   34   31   28   33   35   28   30   29   32   23    4
    2    .    .    .   32    .    .   26   31   35   35   29    3
    1    x    .    .   31    .    .   31   30   32   40   19    3
    0   21    .    x   20    x    .   23   28   23   22   15    3

The top's own layout, its five SRAMs, the channels between the zones and the
zones' edges towards the top's logic (column 6) are checked with no marker,
for every rule that a window holds. The zones' edges along the die's border
are checked only in part. The verdict stays ERROR, since 32 windows
inside the zones were not checked. Their content is the zone's own layout,
which its own run passed (drc-extra-1), but that run is not this check.
No marker was found, so no rule row was added to ``signoff/pending``.

The summary was judged again from the same reports with the script's final
keep rule and rule list (``--reread``), with the same result: 272 rules, no
marker, and the 92 rules that a window cannot hold marked as such.

Boundary case
=============

``make drc-extra-windows-spoiled`` (a CI step, about 30 s) draws a GDS of
20 x 10 um and checks it in two windows of 10 um with the run's halo and
mode. Across the line x = 10 um it holds a Metal3 rectangle of 0.2 x 0.5 um
(0.1 um2, under the 0.144 um2 of M3.d), and a Metal3 stub of 0.4 x 0.2 um
joined to a 1 um square on the other side, which together are clean. Both
windows keep the rectangle's marker, which is counted once, and the stub is
not flagged::

  w00_00  (0,0;10,10)  8  1  0  finished
  w01_00  (10,0;20,10)  9  1  0  finished
  rule M3.d 1
  marker M3.d (9.9,2;10.1,2.5) in w00_00,w01_00: (9.9,2;9.9,2.5;10.1,2.5;10.1,2)
  markers 1
  verdict FAIL
  drc-extra-windows-spoiled: the M3.d violation across two windows failed once

With the halo set to zero (``make drc-extra-windows-spoiled
DRC_SPOIL_HALO=0``) each window sees only its own half, and the test notices
it::

  w00_00  (0,0;10,10)  12  2  0  finished
  w01_00  (10,0;20,10)  14  1  0  finished
  rule M3.d 3
  marker M3.d (10,2;10.1,2.5) in w01_00: (10,2;10,2.5;10.1,2.5;10.1,2)
  marker M3.d (9.6,6;10,6.2) in w00_00: (9.6,6;9.6,6.2;10,6.2;10,6)
  marker M3.d (9.9,2;10,2.5) in w00_00: (9.9,2;9.9,2.5;10,2.5;10,2)
  verdict FAIL
  drc-extra-windows-spoiled: M3.d not reported once

Both halves of the rectangle and the stub alone break M3.d, and the target
fails. The halo was then set back to the run's 60 um.

Rules that a window cannot hold
===============================

A rule is held by a window when every shape that can change one of its
markers in the core lies within the halo. Of the deck's 272 rules, 117 have
only bounded steps (booleans, sizings, widths, spaces, enclosures), and all
but Pad.a1 reach less than the halo. The other 155 have a step that keeps,
drops or measures whole polygons somewhere in their chain (``interacting``,
``covering``, ``inside``, ``outside``, ``holes``, ``extents``,
``with_area``, ``with_coincident_edges`` and similar), and such a step reaches
as far as the polygon it acts on. These are the rules that a window cannot
hold in general.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - rules
     - reason
     - judged elsewhere
   * - LU.a
     - An N tie is recognized through the bounding box of each pSD polygon
       (``X2.ext_extents``), and pSD runs along whole standard-cell rows.
     - the zone's own run (drc-extra-1); nowhere for the top's own rows
   * - LU.c, LU.c1, LU.d, LU.d1, pSD.e, pSD.f, pSD.g
     - Abutted ties are selected as whole tie Activ polygons, and the tie
       Activ of the standard cells abuts into strips along whole rows.
     - the zone's own run (drc-extra-1); nowhere for the top's own rows
   * - Pad.a1; the slit rules that leave pads out (Slt.a, Slt.b, Slt.e,
       Slt.f, Slt.h)
     - a Passiv opening of 150 um, and pads found as whole dfpad polygons
     - nowhere: the block has no Passiv, dfpad or slit layer
   * - Seal.e, Seal.f
     - the seal ring is one polygon around the die (``with_holes``)
     - nowhere: the block has no EdgeSeal
   * - MIM.g, MIM.h, LBE.b2
     - the area of a whole MIM or LBE polygon, and MIM covering a TopVia1
     - nowhere: the block has no MIM or LBE
   * - npn*, Rsil.a, Rsil.c to e, Rppd.*, Rhi.b to e, nmosi.b, nmosi.c,
       nmosi.f, nmosi.g, Sdiod.a, Gat.a3, Gat.a4, and through
       their device exclusions NW.c, NW.c1, NW.d1, NW.e, NW.e1, NW.f, the
       three NW.*.dig, pSD.c, pSD.i1, pSD.j, pSD.j1, pSD.m, pSD.n, Cnt.f,
       Cnt.j, CntB.a, CntB.a1, CntB.c, nSDB.c, nSDB.e, PWB.c, NBLB.c, TGO.b,
       TGO.d, AFil.i
     - devices recognized by a label or a ring on a whole polygon (bipolar,
       resistor, varicap, Schottky, ESD, RF and 3.3 V devices)
     - held in this layout (below)
   * - M1.c1 to M5.c1, M2.c to M5.c, M1.d to M5.d, V1.c1 to V4.c1
     - metal polygons that touch the seal ring anywhere are left out
       (``outside(EdgeSeal)``)
     - held in this layout (below)

The other rules with such a step act on contacts and vias (Seal.d), on
gates and GatPoly (Gat.b1, Gat.c, Gat.f), or measure a minimum area or
enclosed area (Act.d, Act.e, Gat.e, pSD.k, pSD.l, M1.d to M5.d, MIM.f). A
polygon that is cut at the halo's edge and still touches the core keeps at
least 60 um times its minimum width, far above every such limit (at most
1.3 um2). Gates and GatPoly are at most 10.3 um long within any cell of this
GDS, and no standard cell has GatPoly at its boundary.

The last two rows of the table are held in this layout, as an argument and
not a proof. The GDS has 39 layers and none of EdgeSeal, Passiv, dfpad, MIM,
LBE, nSD, nSD block, nBuLay, PWell block, ThickGateOx, SalBlock, EXTBlock,
RES, PolyRes, TRANS, EmWind, slits, fill or ESD recognition, and its text
layer holds none of the deck's device labels (``npn*``, ``SVaricap``,
``MVaricap``, ``rfnmos*``, ``rfpmos*``, ``schottky_nw1``, ``scr1``,
``sub!``, ``well`` and the others). The recognized devices and the seal ring
are then empty in every window and in the whole GDS alike, and those steps
change nothing.

The tie rules are not held here. With nSD absent, a cut pSD polygon can only
shrink its bounding box, so a window can recognize fewer N ties than the
whole GDS and report more LU.a markers, not fewer. LU.c, LU.c1, LU.d1,
pSD.e and pSD.f select tie strips by an abutment that can lie outside the
clip, which again gives more markers in a window, not fewer. The LU.c and
LU.d rules also keep a marker polygon only if one of its edges meets the
enlarged contact area, and for a tie strip without a contact over more than
the clip that edge lies outside it. A tie marker of a window must therefore
be checked on the whole layout before it counts, and a window without one
proves nothing for a tie strip that crosses it without a contact. The zone's own flat run checks these rules on the whole
zone and found no marker (drc-extra-1).

Extent
======

These did not run or did not finish: the 16 windows wholly inside a zone,
10 windows along the zones' outer edges (w00_02, w00_06, w01_00, w01_05,
w01_08, w02_05, w04_05, w05_00, w05_05, w05_08) and the 6 stopped at the
limit (w00_01, w00_07, w02_00, w02_08, w04_00, w04_08). A whole run needs
about 7 h at six jobs, longer than the 2 h aimed at, and no window size or
mode that was measured brings it down that far. The tie rules (LU, pSD.e to
pSD.g) are not held by a window, so their clean result here is no proof for
the top's own rows. The sign-off command's own extra-deck run on the top
still does not finish (drc-extra-2), and its row stays a tool row.

No RTL, constraint, flow file or layout was changed.
