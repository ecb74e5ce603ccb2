===========
top-place-1
===========

The first placement of ``zic_top`` with the zones as hard macros (their LEF and
one Liberty view per corner from zone-place-1), followed by a global route
(``make top-place top-opening``). It decided the outline and showed where the
band's opening and the hub stand.

The outline is derived from the zone's LEF: the width need (1,716.16 um for
the notch side) is larger than the height need (1,700.04 um), so the box is
4,291.20 x 3,432.96 um with a notch side of 1,716.48 um. OpenROAD takes the
L-shaped die and core as polygons, and pin placement, the grid and the placer
all ran on it. The global placer works on the bounding box, so eight cells
landed in the notch and detailed placement moved them back.

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal3          564654         97986           17.35%             0 /  0 /  0
  Metal5         1007543         44211            4.39%             0 /  0 /  0
  Total          2847257        250295            8.79%             0 /  0 /  0
  Opening Metal3: 149 nets cross, 321 tracks over 135.2 um, 160 after the 0.50 adjustment (93%)
  Opening Metal5: 101 nets cross, 321 tracks over 135.2 um, 273 after the 0.15 adjustment (37%)

Global routing has no overflow. At the band's opening under the notch line
Metal3 is at 93% of its tracks after the adjustment, over the specification's
70%, while Metal5 is at 37%. The router's adjustment takes half of Metal3's
tracks there, where the plan allowed a quarter. The band is high enough in total; the wires need
to move from Metal3 to Metal5 (open).

Inside ``clk`` the worst setup slack is +0.74 ns, from a zone's ``bist_done``
view arc to the top's flop. The reported worst of -1.09 ns came from
``clk``-to-``ring_clk`` paths whose exceptions named the crossing registers
with dots, while the flow's netlist uses ``/``, so they matched nothing. The
constraints were rewritten to match the flow's names.

The hub's R2 and output-merge registers landed 750 to 840 um east of the hub,
towards the opening. A region around the hub made global placement diverge
(GPL-0304), so it was removed. The broadcast still meets timing, but the hub
needs a placement guide (open).

Not run: clock tree, routing, DRC, antenna cells beside the zones' pins.

.. image:: images/zic_top_place.png
