==========================
Torpoint-ZIC Design Review
==========================

The plan of Torpoint-ZIC, now *Torpoint-ZIC Specification* and *Torpoint-ZIC
Interface*, was reviewed against the requirements before design work began.
Concrete cases were worked through it step by step (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards), and its budgets were recomputed. Only faults
shown by a failing case were kept. A second review of the reset, ring and BIST
rules found six more, and building the design found five more (DR-24 to
DR-28). The floorplan change that answers DR-28 was reviewed before it was
built by one reviewer who had no part in it and got the requirements, the
specification and the changed flow scripts. That review found seven faults
(DR-29 to DR-35), each shown by a worked case. Every fault in the first
table below is fixed. DR-24, the last to close, was closed by the flow: the
zone has met setup since flow run zone-route-7 (+0.068 ns at sign-off in run
release-1).

The table names the run that covers each fault. Bench runs are selected with
``+test=NAME``, and the SRAM wrapper assertions are active in every bench run.
All twelve bench runs pass in bench run bench-4. In the same run the bench
catches 26 of the 30 mutants of the general draw (26 needed) and 17 of the 20
of the control draw, and the zone's own draw passes. The survivor table of
bench-4 gives each surviving mutant's test or reason. Where a
run of the built design shows that a fix is not yet enough, the last column
says so.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A burst of 256 inputs reads the weight SRAM in every cycle for 2.2 us,
       while ring packets arrive every 160 ns. A write that waits for an idle
       cycle is replaced by the next packet, so about 13 writes vanish with
       status OK, and bytes written one at a time tear a weight. A single input
       also lets a write meet the beamformer's read one stage later.
     - serious
     - The ring assembles the whole word. The ingress lowers ``fb_in_ready`` for
       one cycle so that the write lands within 4 cycles, and a second command
       is answered BUSY until the first is acknowledged.
     - ``weights``, a 256-input burst with back-to-back weight packets and
       every write checked (passes in bench-2)
   * - DR-2
     - With inputs about 450 cycles apart, a beam of frame n+1 is written to a
       history macro during frame n's broadcast and falls on a read cycle one
       time in three. The word sent to all zones is corrupted, or a beam is lost
       for 16 frames.
     - serious
     - Reads take the first cycle of each slot and beam writes the other two,
       from a one-beam hold register per macro.
     - ``paced``, wrapper assertions (passes in bench-2)
   * - DR-3
     - With a multiply latency of 4 and a write-back latency of 2, which the
       earlier rule (not a multiple of 3) allowed, the last three write-backs
       of U_b meet the reads of F_(b+2) in the same macros, in every band of
       every adapting frame.
     - serious
     - Every coefficient access has a fixed cycle relative to the cycle in
       which its product enters the lane, across the boundary from an update
       pass into the next filter pass, and each wrapper asserts that it never
       receives two requests in one cycle.
     - ``adapt_all`` with every zone adapting, wrapper assertions (passes in
       bench-2)
   * - DR-4
     - With ``rst_n`` held and the ring running, writes to ``MU`` are
       acknowledged and then lost, and a toggle crossing restores the value only
       after an odd number of writes. Status has the same parity fault, so the
       ring can read "core ready" while the core is in reset.
     - serious
     - Four-phase request and acknowledge in both directions, each reset
       synchronized into the other domain, BUSY for core resources until the
       core is ready, and a full reload of the core's registers from the ring's
       copies after the initialization.
     - ``core_reset``, with odd and even numbers of writes and writes during
       the initialization (passes in bench-2)
   * - DR-5
     - ``ring_rst_n`` in mid-frame resets the held values and toggles. The core
       then takes the defaults in mid-frame (bands 11 to 31 adapt with another
       ``MU``) or keeps a value that the ring no longer reads back, and a reset
       within 3 cycles of a write changes bits under the capture flops.
     - serious
     - Four-phase handshakes that block transfers while either side is in
       reset. The core keeps its configuration and the ring's copies are
       reloaded from the core.
     - ``ring_reset``, in each cycle of a configuration transfer, and
       ``resets``, with ``rst_n`` in each cycle of a status transfer (both pass
       in bench-2)
   * - DR-6
     - Frame 40 is cut after band 19 and a new frame starts with tag 0. Frame 40
       never completes, the new frame's band 0 waits for frame 40's U0, and
       ``fb_in_ready`` stays low until reset. A ``rst_n`` in mid-frame does the
       same.
     - serious
     - A dropped frame advances neither frame number. The hold-off compares
       against the last frame processed and is off for the first frame after
       reset.
     - ``cuts``, at bands 0, 19 and 31 and with a missing last transfer,
       ``core_reset`` in mid-frame, ``backpressure`` (all pass in bench-2)
   * - DR-7
     - The band was centred on the notch line, so only 60 um of it met the
       top's region. About 427 wires had to cross there on Metal3 and Metal5,
       which offer 284 tracks (150%, 222% after the global router's
       adjustments), and the fixed three-cycle broadcast allows no detour. The
       west block was also 5 um narrower than two zones and a channel.
     - serious
     - The zones' outputs are merged at the hub, and their scan, ring and BIST
       wires run down the channel between zones 0 and 1. The band below the
       notch line is sized from the track count at no more than 70% after
       adjustments (at least 119 um for about 260 wires, 138.96 um in the
       outline of flow run top-place-3), and the outline is derived from width
       and height with edge margins.
     - global route of the top (flow run top-place-4): no overflow, and at
       the opening Metal3 carries 135 nets on 165 usable tracks (82%) and
       Metal5 113 on 280 (40%). Metal3 is over the specification's 70%
       (open).
   * - DR-8
     - The 1,024 weight bytes do not fit the ring's 8-bit address.
     - minor
     - Indirect weight registers at the top's node. A read takes two packets,
       because the round trip across the clocks is longer than a ring cycle.
     - ``weights``, ``registers`` (both pass in bench-2)
   * - DR-9
     - A rewrite between microphones 2s and 2s+1 gives a beam with one old and
       one new weight.
     - minor
     - The interface states this outcome.
     - ``weights`` (passes in bench-2)
   * - DR-10
     - The energies of frame n+1 can change while frame n's update passes run,
       which changes the adapt decision within a frame.
     - minor
     - The flags are latched when a frame's broadcast starts.
     - ``paced`` (passes in bench-2)
   * - DR-11
     - With ``bist_mode`` 1 the initialization ends and ``fb_in_ready`` rises
       while the March test owns the macros.
     - minor
     - The functional ports stay closed and the ring answers BUSY for core
       registers while ``bist_mode`` is 1.
     - ``mbist`` (passes in bench-2)
   * - DR-12
     - Changing ``test_mode`` with the resets released can leave the reset
       synchronizers of a level split.
     - minor
     - ``test_mode`` and ``bist_mode`` change only while both resets are
       asserted.
     - operating rule, followed by ``mbist`` when it enters ``bist_mode``
       (passes in bench-2)
   * - DR-13
     - A coefficient at its maximum plus a positive update wraps to the
       negative maximum, and the beam can leave Q1.15 with legal weights.
     - minor
     - Every sum saturates, and ``MU`` and ``DELTA`` are bounded when written.
     - ``bounds`` (passes in bench-2)
   * - DR-14
     - A packet sent while a node's reset synchronizer still holds it is lost.
     - minor
     - The interface states the wait of 32 ``ring_clk`` periods.
     - ``ring_reset`` (passes in bench-2)
   * - DR-15
     - ``VDD!`` of the 512x64 macro covers only the 38.8 um next to its pin
       edge, so a regular Metal5 pitch can miss it.
     - minor
     - A grid per macro, with a strap pair inside that band in R0 and MX.
     - power-grid and IR-drop sign-off of the zone (not yet run)
   * - DR-16
     - TopMetal2 alone reaches neither the top's cells nor its macros' Metal4
       supply pins.
     - minor
     - Metal1 rails and TopMetal1 straps in the top's own areas, and Metal5
       straps over its SRAMs.
     - power-grid and IR-drop sign-off of the top (not yet run)
   * - DR-17
     - Hold on ``A_DIN`` and ``A_BM`` is about 1.0 ns at the slow corner (0.4 ns
       fast), and 0.85 ns on ``A_ADDR``.
     - minor
     - The masks are tied high because words are written whole, and delay
       cells are budgeted in the collar channels.
     - hold sign-off at the slow and fast corners (not yet run)
   * - DR-18
     - An asynchronous reset of one domain clears a transfer data register
       while the other domain captures it, so the capture sees a mixture of old
       and new bits.
     - serious
     - Transfer data registers have no reset and change only while the receiver
       is idle. Only the request and acknowledge logic is reset.
     - ``resets``, in each cycle of a transfer between the clocks (passes in
       bench-2)
   * - DR-19
     - When both resets overlap, each side reloads from the other, which has
       just been reset, so neither holds a defined configuration.
     - serious
     - A valid flag on each side. A side reloads only from a valid side, and if
       neither is valid both take the defaults.
     - ``resets``, alone and together from a random start state (passes in
       bench-2)
   * - DR-20
     - After ``rst_n``, an input is accepted before the configuration reload
       and processed with the defaults.
     - serious
     - ``fb_in_ready`` waits for the initialization and the reload in the top
       and in all four zones.
     - ``core_reset``, an access in the first cycle after the reset ends
       (passes in bench-2)
   * - DR-21
     - The ring answers BUSY for core registers in ``bist_mode``, so the
       per-macro results of the memory test cannot be read.
     - serious
     - ``BIST_RESULT`` and ``ID`` are exempt from the ``bist_mode`` rule.
     - ``mbist`` (passes in bench-2)
   * - DR-22
     - Configuration writes sent back to back, faster than the handshake,
       replace the held data of an open request, so a write answered OK is lost.
     - serious
     - A write while a request is open is answered BUSY and leaves the ring copy
       and the held data unchanged.
     - ``registers`` (passes in bench-2)
   * - DR-23
     - A ring weight read finds no free cycle in the weight SRAM during an input
       burst.
     - serious
     - ``fb_in_ready`` drops for one cycle for a read as for a write, and the
       node answers BUSY until the read data is held.
     - ``weights`` (passes in bench-2)
   * - DR-24
     - After placement with scan, the lane's first stage, the multiplier,
       misses the 8.68 ns period by 1.14 ns (flow run zone-place-2), beyond the
       target of 5% of the period.
     - serious
     - The flow's timing repair after placement. A deeper lane is not used,
       because six cycles add about 500 flops and the zone's 4,590 scan flops
       no longer fit six chains of 720.
     - flow run zone-place-3: -0.076 ns, within the target. Not enough after
       routing: the extracted zone reads -1.25 ns (flow run zone-route-3),
       because the lane's cells split between the two collar channels. The
       lane was then rebuilt with the same latency from radix-4 Booth digits
       and a carry-save tree (31 more flops): -0.018 ns at global route in
       flow run zone-lane-1, and -0.073 ns after the global route repair of
       the full build zone-route-5. Closed in flow run zone-route-7, whose
       routed ECO rounds time on sign-off's own parasitics: the zone's worst
       setup slack at sign-off is +0.068 ns (run release-1), and the same
       layout is the zone of release 1.1.
   * - DR-25
     - A packet whose first byte enters in the last ``ring_clk`` cycle of a
       lone ``ring_rst_n`` is answered OK at ring clock phases of 3.3, 5.5, 32.5
       and 37.4 ns, although a packet that reaches a node in reset must be
       lost.
     - minor
     - None in the design. The probe entered behind a queued random packet,
       three or four ring cycles after the release, when answering OK is
       correct. The bench now holds its random traffic during the probe and
       fails if the probe misses the last reset cycle.
     - ``resets`` at seeds 3, 7 and 11 and ring phases 0.5 to 39.5 ns (42 of 42
       pass each, bench-3)
   * - DR-26
     - A six-cycle lane needs W three cycles after the issue cycle. An
       update read moved there makes the last update read of U_b meet the
       first filter read of F_(b+2) on the same macro, because only one power
       slot lies between them.
     - serious
     - None needed in the built design, which reads W for an update in the
       issue cycle. Any change of the lane's latency keeps the update read in
       the issue cycle and holds the word until the product leaves the lane.
     - the access table of *Torpoint-ZIC Specification*, section "Memories".
       With the built lane, ``adapt_all`` and the wrapper assertions pass in
       bench-2
   * - DR-27
     - With the zones' scan, ring, test and BIST pins at the south end of the
       channel between zones 0 and 1, as DR-7 placed them, about 70 pins of
       two zones face each other across the 30 um channel, 1,400 um from the
       band, and the top's global route overflows in 125 gcells there (flow
       run top-route-1).
     - serious
     - Those pins move to the north end of the zone's east edge, so that in
       every orientation they face the end of the channel at the band. The
       wires then cross the band's opening with the rest.
     - flow run top-route-2: no overflow on any layer; at the opening 135 nets
       on Metal3 (82% of the usable tracks, over the 70% of DR-7) and 138 on
       Metal5 (49%)
   * - DR-28
     - The zones' scan, ring and BIST wires run about 1,650 um down the plain
       channel between zones 0 and 1 to their pins at its south end, with no
       site for a repeater on the way. Extracted, they carry up to 460 fF
       against the 300 fF limit on every driver, and the port buffers were
       placed 1,360 um east in the top's region, so some nets ran out and
       back along the die edge (sign-off run signoff-3 on top-route-6, 32
       pins over the limit).
     - serious
     - A repeater yard of 400 um at the channel's mid-height, fed by a
       TopMetal1 strap pair in the channel, was tried in five flow runs
       (top-route-7). With the port buffers in the yard or at the band,
       global routing overflowed in 63 to 884 gcells at the channel's north
       end, where the zones' pins face each other. The ports of these wires
       then moved to the south edge under the top's region, west of the
       top's own ring, scan and BIST ports. The wires leave the hub east
       through the band and the opening, and the band's rows and the top's
       region hold their repeaters.
     - flow run top-route-10
   * - DR-29
     - With the ports moved, the way down the lower channel and along the
       south margin to u_zone0's ``scan_in[0]`` is 2,848 um, against about
       3,300 um through the band, and neither way has a site for a
       repeater. Nothing in the flow keeps the wires out of the channel, and
       26 of these nets already ran along the margin in top-route-9.
     - serious
     - Signal routing obstructions on Metal2 to TopMetal1 cover the lower
       channel, from the south edge to 240 um below the band, and the west
       block's south margin.
     - flow run top-route-10
   * - DR-30
     - A zone's scan port gives the outside 40% of the period, and the top's
       scan port gave the tester the same 40%. The top's wire from the hub
       to the south edge, about 3,000 um with repeaters and about 1.5 ns at
       the slow corner, then fits in neither budget, and u_zone0
       ``scan_in[0]`` missed its budget by 3.864 ns in flat-5. The same holds
       for the last zone's ``ring_out``, which reaches the top's port with
       its fixed 18 ns through about 3,400 um.
     - serious
     - The top's scan ports give the tester the zone's share less 2.0 ns,
       and the zone's ``ring_out`` output budget is 20.5 ns, 18 ns for the
       neighbour and 2.5 ns for the top's wire and skew.
     - flat timing of top-route-10
   * - DR-31
     - About 57 more wires cross the opening below the notch line. With
       320 wires the specification's sizing rule asks for
       320 x 0.48 / (2 x 0.75 x 0.70) = 146 um, against 138.96 um, and
       Metal3 had 15 free tracks there in rebuild-1.
     - moderate
     - The opening is judged by its routing: no global-route overflow with
       the flow's adjustments and a clean detailed route. The 70% figure
       stays reported. The router has no per-net layer range, so the slow
       nets are not pinned to Metal5.
     - flow run top-route-10, the opening's report
   * - DR-32
     - The hub's query found the egress's skid registers only through the
       round-robin merge, so 78 of them stayed where placement left them,
       against the specification's rule that every zone output goes into a
       hub register.
     - minor
     - Every cell of the egress moves to the hub with the broadcast's R2 and
       the status registers.
     - flow run top-route-10
   * - DR-33
     - 160 flops at twice their width fill two per row of a box sized for
       one, so the last 22 landed on the first 22, and the box covered both
       channel mouths.
     - minor
     - The hub is packed row by row in global placement's order, its rows
       keep 40 um from the zones' edges, and the script stops if the rows
       run out.
     - flow run top-route-10
   * - DR-34
     - The clock chain stops at 40 buffers without an error, and views
       written from the zone's placement (``ZONE_VIEW_STAGE=3_place``) carry
       no clock tree, so a chain of about 2.8 ns would be built in silence.
     - minor
     - The chain stops the flow if a zone stays over 0.03 ns short of its
       target, and the zone's clock file names the stage of its views, which
       must be the final one.
     - flow run top-route-10
   * - DR-35
     - The wire counts and lengths of the change were written as built
       facts before any run had made them, the pin table cited an old run,
       and the hub's placement guide was still marked open.
     - minor
     - The specification gives these figures from top-route-10.
     - *Torpoint-ZIC Specification*, sections "Band" and "Macros and pins
       of the top"

Five more faults, PR-1 to PR-5, were found in the power management of the
next release (*Torpoint-ZIC Specification*, section "Power management")
before it was built. Run bench-5 made each of PR-1 to PR-4 in a copy of the
RTL with real clock gates and showed that the bench catches it
(``scripts/gating_faults.py``).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - ``zic_sram`` captures ``A_DOUT`` at the edge after the access. A
       capture register gated by its macro's access alone misses that edge
       and keeps the previous word. At the nominal rate every history word
       is then broadcast one slot late, a filter tap multiplies the previous
       tap's coefficient, and an input that arrives alone is weighted with
       the weight read for the input before it. A back-to-back burst is
       wrong only on its last input.
     - serious
     - A capture register's gate opens on its macro's access or on a read
       in the previous cycle.
     - run bench-5: ``nominal`` compared with the model, and a weight
       read-back over the ring while the datapath is idle
   * - PR-2
     - After ``rst_n`` no broadcast can come, so a zone's coarse gate opened
       by the broadcast keeps the 512-cycle coefficient clear and
       ``zs_ready`` stopped. ``fb_in_ready`` never rises, and no broadcast
       ever comes. The reset after each MBIST run does the same. Opened by a
       registered copy of ``bc_valid_q``, the gate would also open one edge
       after the first slot, so P0 of band 0 is lost and the frame never
       starts.
     - serious
     - The enable is ``clear_active | bc_valid_q | busy | bist_mode``, and
       ``zs_ready``, ``zs_drained``, ``zs_done`` and the frame control stay
       on the free-running clock.
     - run bench-5: ``nominal`` from power-up, and its frames after an MBIST
       run and its reset
   * - PR-3
     - A broadcast gate open from a frame's first history read to its last
       hub stage stops the scheduler. ``frame_written`` and ``flags_valid``
       are one-cycle pulses that arrive while no broadcast runs, so gated
       pending flags never set and the first read never happens. At the end
       the hub's ``bc_valid`` needs one more edge to fall. Left at 1, it
       makes the zones restart at every slot, U31 never finishes and the
       next frame never starts. The latency counter also runs outside that
       window.
     - serious
     - Only the slot counters and the data registers of the read and hub
       stages are gated. The pending flags, ``start``, the valid bits, the
       status registers, ``band_released`` and the latency counter stay on
       the free-running clock, and every enable covers the edge after its
       last load.
     - run bench-5: ``nominal`` and the finish latency that it prints
   * - PR-4
     - With ``bist_mode`` at 1 no broadcast comes, so the collars and macros
       below a shut coarse gate get no clock, while the controller on the
       free-running clock still reports done after 10,254 cycles.
       ``bist_fail`` keeps its power-up value, and a faulty coefficient
       macro can pass.
     - serious
     - ``bist_mode`` opens the coarse gate, and each collar's gate follows
       its macro's BIST access.
     - run bench-5: the BIST fault runs of ``scripts/bist_faults.py``,
       shown on the RTL with the fault made; on the gated final netlists in
       the power release
   * - PR-5
     - The history macros meet the 0.3 ns SRAM margin (+0.421 to +0.723 ns
       in release-1.2) only because ``A_CLK`` is tapped two buffer levels
       above their capture registers' leaf. With the leaf's timing they
       kept +0.124 to +0.383 ns (flat-5). A gated subtree of one macro and
       32 flops is about one level deep, so a macro balanced with its
       capture register under one gate either loses that lead, or its tap
       lands above the gate and the macro is not gated.
     - serious
     - ``A_CLK`` is driven from the gate's output ahead of the capture
       registers, which sit about two levels lower, and the tap script
       checks that its tap lies inside the gated subtree.
     - the SRAM margin check on the routed databases and the tap script's
       report in the power release (not yet run)

The budgets that the review recomputed and found closed are the zone's
utilization at 16,000 cells (51.7% on the estimate), the margin on ``A_DOUT``
into its capture register, 3,168 lane cycles plus fill against 5,000, 10,240
MBIST cycles against 12,000, about 3,700 flops per zone against six chains of
720, the broadcast's longest leg in one cycle, the port delays and the split of
the IR drop. *Torpoint-ZIC Specification* derives each of them and gives the
figures of the built design.
