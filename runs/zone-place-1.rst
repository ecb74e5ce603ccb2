============
zone-place-1
============

The first synthesis and placement of ``zic_zone`` from the full RTL, on the
planned floorplan, with a first constraint set (``make zone-place``). It decided
the lane count, the outline and the zone's power grid.

Synthesis gave 29,147 cells (27,176 without buffers and ties, 4,126 flops)
and 891,274 um2 with the three macros (450,307 um2). The lane alone is about
10,200 cells, because the kit has no full-adder cell and every partial product
is built from simple gates. A quick Yosys synthesis put two lanes at about
1.35 times the zone's size, so one lane stays, as the nearest to the plan's
16,000 cells. The count is within the specification's ceiling of 32,000.

The outline follows from the synthesized area times a growth factor of 1.30,
at 52% and an aspect of 0.8: die 1,257.12 x 1,566.18 um. The three macros
stand against the west edge in MX, R0 and MX, and face collar channels of
469 and 472 um. Placement was legal, with 48.0% utilization before scan.

::

  Startpoint: g_lane[0].u_lane/b_im_q[0]$_DFF_P_
                     8.198   data required time
                    -8.290   data arrival time
  -----------------------------------------------------------------
                    -0.092   slack (VIOLATED)
  worst slack max -0.09
  worst slack min -0.49

The worst path is inside the lane's first multiplier stage, within the 5%
target of -0.43 ns, so the RTL was left alone. The hold figure is before the
clock tree and was not read further.

Metal5 straps across the zone's logic stopped the grid generator::

  [ERROR PDN-0179] Unable to repair all channels.

They block the rails' via stacks up to TopMetal1. The grid is now Metal1 rails
and TopMetal1 straps at a 75.6 um pitch, with Metal5 only over the macros
(a VDD and VSS pair inside the 38.8 um band of ``VDD!`` in R0 and MX). The
static IR-drop check will judge that grid; it has not run yet.

A later check of this database found 5,994 supply pins of placement buffers on
no net, because the repair step adds cells after the grid is connected. The
flow now connects supplies again after detailed placement.

Not run: clock tree, routing, DRC, sign-off timing.

.. image:: images/zic_zone_place.png
