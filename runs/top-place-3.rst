===========
top-place-3
===========

The top with its own scan chains, the timing repair after placement, and the
zone views of zone-place-3 (``make zone-views top-place``).

The outline follows the larger zone::

  Outline: zone 1296.48 x 1615.32 um, notch side 1769.28 um (width 1768.64, height 1749.18)
  Outline: die 4423.20 x 3538.56 um, band 138.96 um below and 138.96 um above the notch line

The top's 3,458 scan flops form eight chains of 432 or 433 flops, one of
them through two lockup latches into the ``ring_clk`` flops and back::

  Scan: 8 chains, 3458 flops, 2 lockup latches, 137150 um of chain wire (39.7 um a flop)

The first reading showed the lockup latches' paths at -1.09 ns, because the
top's mode files had no exception for them yet. With the same block as the
zone's::

  worst slack max 0.568
  worst slack min 0.031
  tns max 0.000
  Startpoint: u_zone3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: bist_fail$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)

Setup holds with 0.57 ns at the slow corner with ideal clocks, the worst path
being a zone's ``bist_fail`` arc into the top's flop. The band's opening was
not routed again on this outline; its track use stands as in top-place-1.

Not run: clock tree, routing, DRC.

.. image:: images/zic_top_place.png
