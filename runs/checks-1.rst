========
checks-1
========

The project's own checks on the builds of this commit's records. Each has a
``-spoiled`` twin (or option) that was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make zone-check`` (floorplan, utilization, chains)
     - zone ``6_final`` (zone-route-4)
     - 50 items pass, 1 fails: utilization 52.5% against 52%
   * - ``make top-check``
     - top ``6_final`` (top-route-2)
     - 96 items pass: channels 29.76 um and plain; 32 chains on 32
       distinct ports, each zone's 6 of 684 or 685 flops and the top's 8 of
       432 or 433; no chain ends on a synchronizer's first stage
   * - ``make broadcast-check``
     - both levels' ``6_final.v``
     - pass: every one of the 512 beam legs of each zone has 2 flops in the
       top (the collar's capture register and the hub) and 1 in the zone,
       3 cycles from the history read; all 144 ``bc_*`` pins of each zone
       come from one hub flop
   * - ``make xcheck``
     - RTL, and both synthesized netlists
     - pass: no control output unknown after both resets held 160 ns,
       ``fb_in_ready`` rises 584 cycles after the release (564 to 588
       specified); 51,000 checks
   * - ``make scan-sim``
     - placed top and zones before zone-route-4 (the build whose zone pins
       stood at the south end of the channel)
     - pass: 24,974 bits at ``scan_out`` and all 19,890 listed flops held
       their bit after the shift; not rerun on the final databases, which
       take 15 to 19 minutes a run
   * - ``make flat-timing``
     - sign-off's final netlists and parasitics of both levels
     - fails, see flat-1

What these checks leave out is listed in their scripts' reports: the
four-state run covers both resets together at the minimum length in
functional mode only, and the scan simulation has no real delays.
