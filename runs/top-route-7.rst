===========
top-route-7
===========

Trials of a repeater yard in the channel between zones 0 and 1 (DR-28), run
by ``make top-route NUM_CORES=8`` on zone-route-7's views with the flow of
commit db806cd and the changes named below. None of them passed global
routing, so the built design keeps the plain channel of top-route-6.

The floorplan left rows 21.6 um wide and 400 um long at the channel's
mid-height (105 row pieces, from y = 626.56 to 1,026.56 um) and fed them from a
TopMetal1 pair in the channel. Global routing stops on any overflow.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
   * - a
     - yard only; placement put 26 port buffers in the top's region,
       1,360 um east of their pins, and 70 cells in the yard
     - not run (placement only)
   * - b
     - port buffers moved into the yard's lower half after global placement
     - 6 overflows, at the yard's south end (Metal2 4, Metal3 1, Metal4 1)
   * - c
     - port buffers spread over the whole yard
     - 117 overflows: 8 at the yard's south end, the rest at the channel's
       north end beside the zones' pins, where the pair's via stacks to the
       band's rails blocked the channel's mouth
   * - d
     - pair narrowed to 1.8 um at 3.8 um pitch; its via stacks outside the
       yard removed after the grid
     - 63 overflows: the channel's north end one track over in two gcells,
       and two nets (``bist_start_hub``, ``clknet_1_0_0_ring_clk``) taken
       over zone 1 through 61 gcells of no capacity
   * - e
     - port buffers at the channel's mouth in the band instead
     - 884 overflows at the channel's north end
   * - f
     - port buffers in the yard, Metal2 reserve 0.2 instead of 0.3
     - 351 overflows at the channel's north end
   * - g
     - as d, with the pair and its TopMetal2 vias cut to the yard's length,
       port buffers in the yard, Metal2 reserve 0.2 (run at 6 threads)
     - 334 overflows, all at the channel's north end (302 of them in gcells
       of no capacity over the zones)

Trial b shows the yard's own cost: its via stacks take Metal2 and Metal4
tracks where every channel wire passes. The other trials point to the
channel's north end itself. Beside the zones' pins, its last 220 um has about
74 tracks on Metal2 and Metal4 for about 80 wires (the global-route note of
the top's flow). In top-route-6 part of the port nets ran 1,360 um east along
the die edge to port buffers in the top's region (26 such nets in trial a's
placement), and so did not climb the channel, and that detour is also why
they broke the 300 fF limit. Every trial that brings these wires into the
channel overflows at its north end, the most where they pass the pins twice
(trial e). This reading comes from the congestion reports' locations and
nets; the track count at the pins was not measured.

The yard's scripts are kept on the branch ``yard-trial`` and are not part of
the built flow. Closing DR-28 needs more tracks beside the zones' pins, for
example a wider channel, the pins spread further along the zone's edge, or
the top's scan ports moved, each of them a change of the specification's
floorplan. Not tried: detailed routing of any trial, since global routing
never ended without overflow.
