============
zone-place-2
============

The zone with scan, the constraints that name the flow's registers, and an
outline that allows 45% cell growth (``make zone-place``).

Flops take their scan twins after the floorplan (4,108 flops; the 18
synchronizer flops stay plain and out of every chain), and six chains are
stitched by location after global placement::

  chain 0 scan_in[0] scan_out[0] clk 684
  ...
  Scan: 6 chains, 4108 flops, 2 lockup latches

Chain 5 passes into the ``ring_clk`` flops and back through two lockup
latches. The shift simulation (``make zone-scan-sim``) moves a random stream
through all six chains and passed; with one flop moved between two chains in
a copy of the list it failed on exactly those two chains.

The outline grew to 1,296.48 x 1,615.32 um and the placed utilization is
48.4% (cells 532,341 um2, macros 450,307 um2). The floorplan and scan check
passed all 30 items, and ``signoff run --early`` on this database gave SIGNOFF
PARTIAL with every exception matched.

::

  worst slack max -1.141
  worst slack min -0.376
  tns max -53.613
  Startpoint: g_lane[0].u_lane/a_re_q[1]$_DFF_P_
  Endpoint: g_lane[0].u_lane/re_low_q[23]$_DFF_P_
       2    0.080    1.041    1.021    3.842 ^ g_lane[0].u_lane/_13370_/Y (sg13g2_xnor2_1)
     ...   8.295 data arrival

The lane's multiplier stage misses by 1.14 ns, beyond the 5% target. The path
has about 40 gate levels, since the kit has no full-adder cell. A trial of
the flow's timing repair after placement cut the total negative slack from
-56.0 to -2.4 ns, and what remained was the two lockup latches' paths below,
so the repair joined the flow (zone-place-3).

A first reading of this database's own constraint file showed the two lockup
latches' paths as the worst (-1.22 ns). The file was written before the
latches existed, so their exceptions were missing; the stitch step now reads
the constraints again.
