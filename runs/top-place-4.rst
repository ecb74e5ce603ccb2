===========
top-place-4
===========

The top of top-place-3 placed again with the committed lockup exceptions,
then routed globally to read the track use at the band's opening on the
larger outline (``make top-opening``).

::

  [INFO GRT-0096] Final congestion report:
  Metal3          604468        111148           18.39%             0 /  0 /  0
  Metal5         1071807         50088            4.67%             0 /  0 /  0
  Total          3039538        291331            9.58%             0 /  0 /  0
  Opening Metal3: 135 nets cross, 330 tracks over 138.8 um, 165 after the 0.50 adjustment (82%)
  Opening Metal5: 113 nets cross, 330 tracks over 138.8 um, 280 after the 0.15 adjustment (40%)
  Hub cells u_egress/*: 950, mean at (2007.2, 1770.6) um
  Hub cells u_broadcast/bc_*: 272, mean at (2177.8, 1630.9) um

Global routing has no overflow. At the opening, Metal3 carries 82% of the
tracks that the router leaves it, over the specification's 70%, and Metal5
40%, so 248 nets use 55% of the two layers together. The router's 0.50
adjustment on Metal3 is what breaks the layer's share: the wires should move
to Metal5, by a layer assignment for the crossing nets or a smaller
adjustment inside the band (open).

The hub's broadcast and merge registers still sit 650 to 840 um east of the
zones' common corner at x = 1,341 um, pulled towards the top's region. Setup
holds with +0.568 ns and hold with +0.031 ns at the slow corner with ideal
clocks, the same as top-place-3.
