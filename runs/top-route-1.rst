===========
top-route-1
===========

The top's first clock tree and global route, on zone views written from the
zone's global route (zone-route-2) with placement parasitics.

Clock tree
==========

With the tree builder's default macro clustering (groups of up to four
within 3,230 um), one leaf buffer drove the clock pins of two zones across
1,600 um, 0.43 pF, and the zones' clock pins saw 1.2 ns of slew. A zone's
``bist_done`` output also drove 0.61 pF to the top's BIST status register
with 3.3 ns of slew, because the zones' abstracts carry no load limit on
their outputs::

  1.221    0.639    2.057 ^ u_zone2/clk (zic_zone)
  3.331    5.235    7.292 ^ u_zone2/bist_done (zic_zone)
                   -0.790   slack (VIOLATED)

Two changes followed. The top's constraints now limit every driver to
0.3 pF (the zones drive their ports with ``sg13g2_buf_1``), and the tree is
built with macro clusters no wider than 100 um. A cluster size of one
crashed the tree builder (signal 11 in ``TritonCTS::writeClockNetsToDb``).
After the tree the worst setup path is the zones' ``scan_in`` in
functional mode, -0.42 ns, and the tree holds 22 delay buffers at its root
to balance the registers against the zones' 2.0 ns of internal insertion.

Global route
============

The route stopped with 130 overflows in gcells of zero capacity::

  Metal2          347241         73850           21.27%             0 /  1 / 48
  Metal3          604468        119398           19.75%             2 /  0 / 75
  Metal5         1071807         53489            4.99%             2 /  0 /  7
  [ERROR GRT-0116] Global routing finished with congestion.

All 125 reported gcells lie within x 1,200 to 1,600 um and y 0 to 200 um,
at the south end of the channel between the two south zones. The zones'
ring, scan, test and BIST pins (about 35 a zone) stood on the east edge
near the south-east corner, so in the south row two zones' pins faced each
other across the 30 um channel, 1,400 um from the band. The zone's pin
script now puts them at the other end of that edge, next to the north-east
corner, where in all four orientations they face the end of the channel at
the band.
