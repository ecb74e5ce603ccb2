===========
zone-lane-1
===========

An experiment on the lane's multiplier stage, the zone's one failing setup
group after routing (zone-route-3 and zone-route-4). A deeper lane is ruled
out by the scan budget (DR-24), so the lane was rewritten with the same ports,
the same three cycles and bit-exact products. Stage 2 now forms each complex
product with radix-4 Booth digits of b and a carry-save tree (19 rows reduced
in six levels to a sum and a carry word), and stage 3 adds the two words.

Lane alone
==========

Each lane was synthesized alone with the flow's area script and timed with
the slow Liberty at 8.68 ns, without wires:

.. list-table::
   :header-rows: 1

   * - lane
     - cells
     - area (um2)
     - flops
     - stage 2 arrival (ns)
     - stage 3 arrival (ns)
   * - built (two 18x9 halves)
     - 10,201
     - 112,196
     - 257
     - 6.005
     - 5.097
   * - Booth and carry-save
     - 7,563
     - 86,534
     - 288
     - 3.738
     - 3.607

The 31 extra flops leave the zone at about 4,157 scan flops, within the
4,320 of six chains of 720.

Equivalence rests on three parts. SBY (``abc pdr``) proved on the new
lane's own signals that every Booth row holds its multiple of a and that
each tree level keeps the sum of its words; z3 proved that the rows sum to
a x b and that the built lane's partial sums recombine to the exact
product. Joining these into one statement was done by argument, not by a
tool: a direct check of the two lanes against each other ran out of time
and is not a pass. Verilator compared both lanes with a x b over 16 million
vectors without a difference. On a copy of the repository the sign-off
tool's design, bench and mutant checks of the zone passed with the new lane,
and the bench's finish_cycles stayed 3,260.

Zone through global route
=========================

The zone was then built with the new lane through global route in a
separate work folder, with this commit's flow (4 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - built lane
     - new lane
   * - after the tree, with repair
     - +0.011 ns (zone-route-4)
     - +0.011 ns
   * - global route, before repair
     - -2.338 ns, 517 endpoints
     - -1.250 ns, 327 endpoints
   * - global route, after repair
     - -1.034 ns, 53 endpoints
     - -0.018 ns, 1 endpoint
   * - worst endpoint after repair
     - ``g_lane[0].u_lane/im_low_q[27]``
     - ``u_nlms/update_im_q[32]``
   * - global-route usage
     - 23.26%
     - 21.64% (smaller die, from the smaller synthesis)

The lane no longer limits the zone; the NLMS update path does. Detailed
routing, extraction and sign-off of this zone were not run.

The lane's source is kept as ``runs/zone-lane-1.patch`` against the built
``rtl/zic_lane.sv``, until it joins the RTL with a full build of both
levels.
