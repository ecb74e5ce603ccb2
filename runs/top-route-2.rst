===========
top-route-2
===========

The top from floorplan to detailed route on zone views written from the
zone's clock tree (zone-route-4's tree stage) with placement parasitics,
after the zone's ring, scan, test and BIST pins moved to the band end of the
channel (DR-27). The stages were run one by one with the flow's own targets
(``do-floorplan``, ``do-place``, ``do-cts``, ``do-5_1_grt``, ``do-5_2_route``),
with the top's configuration and constraints of this commit.

After the tree and its repair, setup holds by 56 ps and hold by 30 ps with
placement parasitics (302 hold buffers). The global route has no overflow
on any layer::

  Metal2          347241         74576           21.48%             0 /  0 /  0
  Metal3          604468        118933           19.68%             0 /  0 /  0
  Metal5         1071807         55005            5.13%             0 /  0 /  0
  TopMetal1         159660          1593            1.00%             0 /  0 /  0
  Total          3039538        309058           10.17%             0 /  0 /  0

Its repair ended at +17 ps of setup and +31 ps of hold with global-route
parasitics. Detailed routing converged to no violations in 44 minutes on six
threads, with no antenna violation left (196,540 vias).

The band's opening (DR-7)
=========================

``flow/zic_top/opening.tcl`` read the stored guides of the global route::

  Overflow Metal3: 0 in 0 gcells (worst 0), 0 at the opening
  Opening Metal3: 135 nets cross, 330 tracks over 138.8 um, 165 after the 0.50 adjustment (82%), over the specification's 70%
  Opening Metal5: 138 nets cross, 330 tracks over 138.8 um, 280 after the 0.15 adjustment (49%), within the specification's 70%

So the route fits, but Metal3 is at 82% of the tracks left by the router's
adjustment, against 70%. The two layers together carry 273 nets on 445
usable tracks (61%).

Extracted
=========

Extracted with the kit's OpenRCX rules, the routed top reads +0.132 ns of
setup and -0.344 ns of hold, at ``u_broadcast/drained_hub[2]``. The ECO
stage's hold repair needs 18 buffers (+0.053 ns after it), but its
detailed route of the changed nets stopped with DRT-1010: wires read back
from the database end in a short diagonal step at some pins, on zone pin
nets, port nets and clock leaves. The ECO now routes every net again from
its guides; that version has not run on the top yet, so the top's final
database is the routed one without the ECO.
