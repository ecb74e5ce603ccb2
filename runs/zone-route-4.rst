============
zone-route-4
============

The zone from floorplan to detailed route with its ring, scan, test and
BIST pins moved to the north end of the east edge (DR-27), run by
``make zone-eco NUM_CORES=8`` (its route stage), then the ECO stage.

After the tree and its repair, setup holds by 11 ps and hold by 30 ps with
placement parasitics::

  final |  1 |  59 |  34 |  0 |  11 |  +0.0% |  0.011 |  0.0 |  0.0 |  0 | g_lane\[0\].u_lane/im_high_q\[26\]$_DFF_P_/D

The global route has no overflow::

  Metal2          145458         68076           46.80%             0 /  0 /  0
  Metal3          254941         90009           35.31%             0 /  0 /  0
  Total          1190970        277052           23.26%             0 /  0 /  0

With global-route parasitics the lane reads -2.34 ns before the repair and
-1.03 ns after it (zone-route-2 had -1.77 and -0.88 ns). The repair took
1,007 s. Detailed routing converged to no violations and left no antenna
violation; the route stage took 96 minutes in all::

  [INFO DRT-0199]   Number of violations = 0.
  Total number of vias = 233881.
  [INFO ANT-0002] Found 0 net violations.

Extracted, the routed zone reads::

  ECO start
  worst slack max -1.304
  worst slack min -0.073
  tns max -16.870

The lane's multiplier stage is again the only failing setup group, for the
cause found in zone-route-3.

The ECO
=======

The ECO stage first stopped with RSZ-0074 in the setup repair, which builds
buffer trees from the global route. The setup repair now sizes cells only
(no buffering or cloning), and hold repair inserts its buffers as before.

With setup repaired by sizing and pin swaps (58 cells changed), the repair
itself estimated +0.055 ns against its 0.1 ns margin, and hold +0.051 ns.
Because stored wires with a diagonal step at a pin stop the router's ECO
mode (DRT-1010, seen on the top), this run destroyed every wire and routed
the whole zone again from the ECO's global route, in a copy outside the
flow's results. The new route was clean (no violations, no antenna
violation after one repair round), but extracted again it reads::

  ECO end
  worst slack max -1.094
  worst slack min 0.005
  tns max -10.895

so the gain of the sizing was lost to the new wires of the lane's long nets,
while the hold misses were fixed. The flow's final database of this run is
therefore the routed one without the ECO, and the ECO stage is open: it must
keep the stored wires of unchanged nets and repair the diagonal steps, or
the lane must stop needing it (zone-lane-1).
