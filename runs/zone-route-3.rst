============
zone-route-3
============

Detailed routing of the zone-route-2 global route, then extraction of the
routed wires at the start of the first ECO run.

The router converged to no violations in 64 iterations or fewer, and the
antenna repair after it left none::

  [INFO DRT-0199]   Number of violations = 0.
  Total number of vias = 235067.
  [INFO ANT-0002] Found 0 net violations.
  Elapsed time: 34:06.90[h:]min:sec.

Extracted with the kit's OpenRCX rules (nominal corner, read for both
timing corners), the lane's multiplier stage is the only failing group::

  ECO start
  worst slack max -1.247
  worst slack min -0.035
  tns max -18.170
  36 endpoints with setup violations

Cause
=====

The worst path, from ``b_im_q[7]`` to ``im_low_q[20]``, passes five
repeaters that each drive 0.24 to 0.36 pF, about 1.5 mm of wire. A count of
the lane's cells in 100 um bins shows why. About 8,300 of them stand in the
north band above the upper coefficient macro, and about 1,700 in the lower
collar channel between the two lower macros, 800 um away. The lane's
coefficient operand comes from all three macros, whose pins face two
channels, so the placer pulled the operand registers and the first partial
products to the lower channel and the rest of the multiplier to the north
band. The stage's logic alone takes about 6 ns at the slow corner, and the
wires across the macro column add the rest.

Global routing had estimated -0.876 ns after its repair (zone-route-2), so
the estimate was 0.37 ns optimistic for these long nets.

What followed
=============

* The first ECO run stopped with RSZ-0074, because the repair built its
  buffer trees from a global route that the extracted wires had replaced.
  The second crashed in a pin swap (signal 11 in
  ``GlobalRouter::addDirtyNet``), because the router had not been started.
  The ECO script now routes globally, sets placement estimates for changed
  nets and then reads the extracted parasitics.
* An experiment with a fence for the lane over the north band failed
  global placement (GPL-0301, the placer counts every fixed instance of the
  core against the fence) and, once the fence was enlarged, detailed
  placement (DPL-0036, port buffers and repair buffers inside the fence).
* A change to the zone's floorplan script for that experiment invalidated
  the zone's stamps, and the next ``make zone-eco`` started again from the
  floorplan and removed this routed database. The figures above are from the
  logs of this run.
