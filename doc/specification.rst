==========================
Torpoint-ZIC Specification
==========================

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP SG13G2,
clocked at 115.2 MHz (8.68 ns), which is 2,400 times the 48 kHz audio rate. It
serves every seat of a four-seat cabin audio processor. The neighbouring filter
bank delivers subband samples of eight microphones, two per seat, in 32 bands at
a frame rate of 1 kHz. The top level, ``zic_top``, forms one fixed beam per seat
and band, keeps 16 frames of beam history, flags the seats that are silent and
broadcasts the history to four identical hardened zones, ``zic_zone``. Each zone
removes the speech of the other three seats from its own seat's beam with a
three-reference subband NLMS filter, and adapts only while its own seat is
silent. The four error streams leave through one output port.

The exact behaviour at the ports and registers, including the bit-exact
arithmetic, is given in *Torpoint-ZIC Interface*. This document gives the plan
behind it, with its floorplan and clocking, and derives the main sizes and
margins.


Data flow and units
===================

A frame is 256 input transfers, bands 0 to 31 in order and microphones 0 to 7
within each band. Microphones 2s and 2s+1 belong to seat s, so every band of a
frame yields four beams, one per seat. At the nominal frame rate a frame spans
115,200 clk cycles and one input arrives on average every 450 cycles.

Each accepted input is multiplied by its weight as it arrives. When the second
microphone of a seat has been accepted, the beam of that seat and band is
complete. It is written into the seat's history macro and its energy is added to
the seat's energy sum. When the 256th transfer has been accepted the frame is
complete, the silent flags are computed, and the frame's broadcast can start.
The broadcast reads the history and sends each word, the four seats' beams of one
band and one tap, to all four zones at once. Each zone computes its errors in
band order and holds them in a 32-word error buffer until the output port takes
them.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - level
     - function
   * - ``zic_ingress``
     - top
     - input register, tag check, frame count, ``fb_in_ready``
   * - ``zic_beamformer``
     - top
     - one complex multiply-accumulate per input, weights from the 256x32 SRAM
   * - ``zic_history``
     - top
     - four 512x32 SRAMs, one per seat, with their write hold registers
   * - ``zic_energy``
     - top
     - smoothed energy per seat and band group, silent flags
   * - ``zic_broadcast``
     - top
     - frame scheduler, history reads, broadcast stages R1 and R2
   * - ``zic_egress``
     - top
     - round-robin merge of the four error streams onto ``fb_out``
   * - ``zic_ring_node``
     - both
     - ring stage, register map, request channel, status mirror, reload
   * - ``zic_mbist``, ``zic_bist_collar``
     - both
     - March C- controller and one collar per macro
   * - ``zic_sram``
     - both
     - macro wrapper with two request ports and a capture register
   * - ``zic_sync``, ``zic_reset_sync``, ``zic_clock_gate``
     - both
     - two-flop synchronizer, reset release, clock gate
   * - ``zic_lane``
     - zone
     - complex 18x18 multiply lane: radix-4 Booth digits and a carry-save
       tree in its second cycle, the final addition in its third
   * - ``zic_nlms``
     - zone
     - pass sequencer, coefficient read-modify-write, power normalizer, step
       divider, error buffer
   * - ``zic_zone``
     - zone
     - port registers and the zone's assembly

The specification plans 16,000 cells per zone and 12,000 in the top's own
logic, which gives 28,000 unique and 76,000 placed cells. A synthesized netlist
may hold at most 1.5 times its level's planned cells, buffers and ties aside
(24,000 per zone and 18,000 at the top). Both levels exceed this limit, and the
miss is open. The kit has no full-adder cell, so every partial product of a
multiplier is built from simple gates. The lane alone is about 7,600 cells
(radix-4 Booth digits and a carry-save tree; the first lane, built from two
18x9 halves, took 10,200 and missed the period after routing). At the top,
the five 16x16 multipliers of the beamformer and the energy unit and the
1,024 flops of the smoothed energies account for most of the excess.

.. list-table:: Cell counts
   :header-rows: 1

   * - level
     - plan
     - limit after synthesis
     - after synthesis
     - flops
     - placed
   * - ``zic_zone``
     - 16,000
     - 24,000
     - 24,630 (26,579 with buffers and ties)
     - 4,157
     - 34,941
   * - top's own logic
     - 12,000
     - 18,000
     - 22,181 (23,620 with buffers and ties)
     - 3,476
     - 32,812
   * - design
     - 76,000
     -
     -
     -
     - 172,576

The synthesized counts are those of the sign-off command's size check, and
the placed counts are every standard cell of the final databases but fill,
decap and antenna cells, buffers and ties included, and the design's is four
zones and the top's own cells (run size-1). The zone's
synthesized area is 891,274 um2, of which 450,307 um2 are macros (flow run
zone-synth-1).


Arithmetic
==========

All arithmetic is fixed point and bit-exact with the reference model. Samples,
weights and beams are complex Q1.15. The beamformer sums the two weighted
microphones of a seat exactly and saturates the result to 16 bits. Each zone
filters the other three seats' beams with 16 taps per band and reference. Its
coefficients are 28-bit complex values scaled by 2^-24, and they enter the
multiplier as their top 18 bits. The error is the zone's own beam minus the
filter output, saturated to 16 bits. The step of each band divides the step size
``mu`` times the error by the band's smoothed reference power plus a
regularization term set by ``delta``, and the coefficient update saturates to 28
bits. Every right shift rounds towards minus infinity, ``mu`` is bounded at 32
and ``delta`` at 1 from below when written. The smoothed energies and powers are
unsigned 32-bit recursive averages whose fixed points stay below 2^31, so they
never wrap. The exact rules, to the bit, are in *Torpoint-ZIC Interface*,
section "Arithmetic".


Schedule and throughput
=======================

One complex multiply lane per zone computes every product: filter products, the
update products ``g * conj(x)`` and the power products ``x * conj(x)``. Processing
of frame n is paced by its broadcast, which is a sequence of 3-cycle slots sent
back to back::

   P0 F0 P1 F1 U0 P2 F2 U1 ... P31 F31 U30 U31

P_b is one slot that carries tap 0 of band b for the power normalizer, F_b is the
16 slots of the filter pass of band b (taps 0 to 15), and U_b is the 16 slots of
the update pass of band b. Each slot carries one word of four beams, and the zone
uses it over three lane cycles, reference r in the slot's cycle r.

.. list-table:: Broadcast length of one frame
   :header-rows: 1

   * - part
     - slots per band
     - lane cycles per band
   * - power slot P_b
     - 1
     - 3
   * - filter pass F_b
     - 16
     - 48
   * - update pass U_b
     - 16
     - 48
   * - one band
     - 33
     - 99
   * - one frame, 32 bands
     - 1,056
     - 3,168

The update pass of band b runs one band late because its step needs the error of
band b, which is known only after F_b has drained through the lane, and the
step's divide is iterative. The 17 slots of P_(b+1) and F_(b+1), 51 cycles, give
the divider its time. For band 31 the 16 slots of U30, 48 cycles, do the same.

A frame therefore needs 3,168 lane cycles, and the lane is busy in every cycle of
the broadcast. The latency is counted from the cycle A in which a frame's last
input is accepted to the last zone's ``zs_done``. The fill around the broadcast
comes from the RTL as follows. The silent flags take 64 cycles because the vote
runs through the seats and band groups one step per cycle.

.. list-table:: Cycles of one frame after its last input
   :header-rows: 1

   * - event
     - cycle
   * - last beam written
     - A+9
   * - silent flags computed
     - A+78
   * - broadcast starts
     - A+79
   * - first history read
     - A+80
   * - first ``bc_valid`` at the zones
     - A+83
   * - last ``bc_valid``
     - A+3,248
   * - last zone's ``zs_done``
     - A+3,260

A frame finishes 3,260 cycles after its last input (bench run bench-2), against
the specification's 5,000, which leaves 1,740 cycles (35%). With inputs sent
back to back, one frame is processed every 3,254 cycles (bench run bench-1,
+test=workload).

Inside a zone, T is the cycle in which ``bc_valid`` is 1 at its port. The error
of band b is in the error buffer at T+13 for the F_b slot of tap 15, and the
step divider starts in the same cycle. The step is ready about 21 cycles later,
at least 17 cycles before the first product of U_b needs it.

At the nominal frame rate the broadcast occupies 2.8% of a frame. Inputs that
arrive faster are throttled by the hold-off described under "Hazards between
frames".

The zone is built with one lane. ``zic_zone`` has a parameter ``LANES`` (1 or
2, not overridden at instantiation). With two lanes the update products get a
lane of their own on the same schedule, so the cycle counts above hold for both.
Two lanes would make the zone about 1.35 times larger (about 28,800 mapped
cells against 20,900 for one lane in a quick Yosys synthesis, recorded with
flow run zone-synth-1), so ``LANES`` stays 1, the nearest to the plan's 16,000
cells.


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 18 8 8 36

   * - macro
     - size (um)
     - count
     - level
     - use, address, word
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - top
     - beam weights, ``{seat, band, mic[0]}``, ``{w_re, w_im}``
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 4
     - top
     - beam history of one seat, ``{slot, band}``, ``{re, im}``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 3 per zone
     - zone
     - coefficients of one reference, ``{band, tap}``, ``{0, W_re, W_im}``

Every macro sits behind ``zic_sram``. The wrapper merges two request ports, port
a first, and asserts that both never request in the same cycle. Read data goes
straight from ``A_DOUT`` into one capture register beside the pin edge, which
the function and the BIST collar share. ``A_DLY`` is tied to 1, and ``A_BM`` and
``A_BIST_BM`` are tied high because every word is written whole.

The slow-corner clock-to-output of the 512-word macros is 6.4 to 6.6 ns of the
8.68 ns period in the macro's timing model, so no logic may stand between
``A_DOUT`` and the capture register. After 5% OCV, the setup of the capture flop
and a short wire, about 1.2 ns remain before clock skew (estimate), against the
specification's margin of 0.3 ns on functional SRAM paths. Input hold at the
slow corner is about 1.0 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR``, so every driven input needs about 0.6 ns of delay cells, which are
placed in the collar channels.

After ``rst_n`` is released, the top clears the history macros and writes the
default weights while each zone clears its coefficients, all in 512 cycles.
Memory contents are never assumed after reset, scan or MBIST.

Access rules
------------

Each macro has its own rule for requests that meet.

Weights
   The beamformer reads a weight for every accepted input. A ring command
   carries a whole 32-bit word. When a command raises the weight request in
   cycle t, the ingress holds ``fb_in_ready`` low in t+1, the access takes the
   SRAM in t+2 and the command is done in t+4. A second command is answered
   BUSY while the first is open.

History
   The broadcast reads all four macros in the first cycle of each slot. Beam
   writes use the other two cycles from a one-beam hold register per macro. A
   seat forms at most one beam in eight input cycles, so one hold register is
   enough.

Coefficients
   A filter pass reads W one cycle before its product enters the lane, while
   an update pass needs W at the adder after the multiply, so a write-back
   latency that merely avoids a multiple of 3 is not enough. Every read of macro
   r happens at the same phase, modulo 3, of the schedule in both pass types,
   and every write-back at a different phase. The cycle of each access is fixed
   relative to the cycle in which its product enters the lane, across the
   boundary from an update pass into the next filter pass, so no macro receives
   two requests in one cycle. The table below gives the access cycles.

BIST
   ``bist_mode`` selects the BIST port of every macro, and functional requests
   are closed while it is 1.

The ring's 8-bit address has no room for the 1,024 weight bytes, so the weights
are reached through indirect registers at the top's node.

The coefficient accesses of a zone follow from its RTL. T is the cycle in which
``bc_valid`` is 1 at the zone's port, and the port register holds the slot in
T+1. Reference r of the slot is issued to the lane in cycle I = T+5+r, and its
product is ready in I+3.

.. list-table:: Coefficient SRAM accesses of reference r
   :header-rows: 1

   * - access
     - wrapper port
     - cycle
     - phase modulo 3
   * - filter read
     - a
     - I-3 = T+2+r
     - T+2+r
   * - update read
     - a
     - I = T+5+r
     - T+2+r
   * - update write-back
     - b
     - I+5 = T+10+r
     - T+1+r
   * - power slot
     - none
     -
     -
   * - clear after ``rst_n``
     - b, all three macros
     - cycles 1 to 512 after the core reset ends
     -

A write-back comes 5 cycles after its read, which is never a multiple of 3, and
slots follow each other every 3 cycles, so a write-back never meets a read.
The update read is made in the issue cycle, and it must stay there if the
lane's latency ever changes. A read 3 cycles later, where a longer lane would
need W, meets the filter read of the first F_(b+2) slot, because that slot
follows the last U_b slot after a single power slot.
Because reads use port a and writes port b, the wrapper's assertion that both
ports never request in one cycle checks this table in every bench run. Between
frames the phase can change, so a zone keeps ``zs_drained`` at 0 from a frame's
P0 slot until one cycle after its last write-back, and the next frame cannot
start before that write-back whatever the gap between frames.


Broadcast and hub
=================

The history read of a slot is launched at a clock edge E0. The word is captured
in the collar's capture register R1 at E1, in the hub register R2 at E2, and in
each zone's port register at E3. All four zones see exactly three cycles, and no
stage may be added. R2 drives the zones' inputs with no logic after it, and the
hub holds the broadcast fields for the three cycles of each slot.

The hub sits where the four zones' port corners meet, so every zone sees the
same wire lengths. The longest leg of the broadcast, from the history collar
channel to R2, is at most about 2 mm (estimate) and is routed with repeaters on
Metal5 within one cycle. The zones' outputs are registered at the hub by the
egress, which also drives each zone's ``zo_ready`` from a flop.

Global placement puts the hub's R2 and egress registers 650 to 840 um east
of the hub, towards the rest of their logic (flow run top-place-1). The flow
therefore moves them after global placement (``flow/zic_top/hub.tcl``): the
flops on the zones' ``bc_*`` and ``zs_*`` nets, with each cell that drives
one of them alone (the hold multiplexers) and one level further, and each
buffer that drives a zone's ``bc_*`` or ``zs_*`` pin, stand in a column
between the zone columns, from x = 1,229 to 1,436 um (424 cells), and the
egress's 872 cells east of it, up to x = 1,655 um, each in global
placement's order and with their tie cells beside them (flow run
top-route-12). The buffers matter: timing-driven global placement buffers
each R2 net while R2 still stands east, and one buffer then drives the same
pin of all four zones; left where it was placed, up to 1,400 um east, it
made the paths from R2 through its repeaters to the zones' pins average
1,191, 737, 1,353 and 784 um for zones 0 to 3 (``make top-hub``,
top-route-11), 60.5% apart against the check's 20%. With the buffers in
the column they average 485, 555, 501 and 538 um after placement (13.5%
apart, top-route-12). On top-route-11 the broadcast meets timing, and its
three cycles hold.


Hazards between frames
======================

Frame n+1 writes slot (n+1) mod 16, which still holds frame n's tap 15. An input
of frame n+1 for band b is therefore held off with ``fb_in_ready`` low until
frame n's U_b slots have been read from history. The hold-off compares against
the last frame actually processed, and it is off for the first frame after
``rst_n``.

Frame n's broadcast starts when all of these hold:

* frame n is complete and its last beam is written,
* its silent flags are computed,
* frame n-1's broadcast has ended,
* every zone reports ``zs_drained`` and ``zs_ready``.

Because the broadcast waits for every zone's error buffer to drain, a slow
consumer on ``fb_out`` throttles the input through the hold-off and nothing is
dropped.

A transfer with an unexpected tag drops the rest of the frame, counts one error
and resynchronizes on the next tag 0. A dropped frame advances neither the input
frame number nor the processed frame number, so the next attempt reuses its
slot. The energy updates of the band groups that the dropped frame completed are
kept.

The energies of frame n+1 can change while frame n's update passes run, so the
flags of frame n are latched when its broadcast starts. Each zone latches
``MU``, ``DELTA``, ``ADAPT_MODE`` and ``bc_adapt`` at the frame's P0 slot, so a
frame uses one set of settings and a register change takes effect at the next
frame. While ``bist_mode`` is 1,
``fb_in_ready`` and ``fb_out_valid`` stay low and the ring answers BUSY for the
core registers.


Clocks, resets and modes
========================

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - case analysis
   * - ``func``
     - 8.68 ns
     - 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - 8.68 ns
     - 40 ns
     - ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0

The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold in every mode.
``clk`` and ``ring_clk`` are asynchronous, and neither is divided or generated
inside the design. Clock gates are ``sg13g2_slgcp_1`` behind ``zic_clock_gate``,
with the test enable driven by ``test_mode`` or ``scan_en`` so that every gate is
open during shift.

``clk`` enters on the notch's west edge beside the band. The top's clock tree
serves the hub, the top's own region and the ``clk`` pins of the four zones.
Each zone builds its own tree from its pin. The target is that the zones'
registers and the top's own registers see the edge at the same mean time at
every corner, so each zone's ``clk`` pin must be reached earlier than the
top's mean register arrival by the zone's own mean insertion delay. The
zone's views record that delay for each corner (1.693 ns slow, 1.122 ns
typical and 0.801 ns fast, zone-route-7). After the tree is built, a chain of
buffers before each zone's pin delays it to this target on placement
estimates, and the ECO adds or removes chain buffers on sign-off's
extraction. In flow run top-route-11 the ECO's second round found the
zones' pins at 2.681 to 2.782 ns against a target of 2.739 ns at the slow
corner, with the top's registers at 4.431 ns on average, and added one
chain buffer to ``u_zone2`` (expected 2.784 ns). The history and
weight SRAMs take their clock two levels above the register tree's nearest
leaf, about 0.3 ns before their read-data registers, which moves slack from
their write paths to their read paths.
In the top's flow the SRAMs' read delay is derated late by 1.10 instead of
1.05, about 0.32 ns more on a 6.4 ns read at the slow corner, so that the
repair keeps every read path the 0.3 ns SRAM margin ahead; the flat check
measures the margin with the common derate. Clock nets whose load would pass
the 300 fF limit are repeated in the tree after it is built
(``flow/zic_top/clock_nets.tcl``): where the wire outweighs the pins, the
far loads go behind one buffer halfway to them; where the pins outweigh the
wire, the loads are split into two halves behind a buffer each. Each new net
is treated alike until every clock net is within 250 fF with a 45% margin on
its wire, and the zones' chains are balanced afterwards.
``ring_clk`` enters on the south edge and serves the ring side of the five
nodes.

The two domains meet only in the ring nodes and in the reset synchronizers.
Single bits cross through ``zic_sync``. Configuration, weight commands and read
data cross as held registers under a four-phase request and acknowledge, and the
status mirror crosses the other way alike. Held data is stable before its
request toggles and changes only while the receiver is idle, so the held-data
paths are bounded with a maximum delay of one ``clk`` period rather than left
unconstrained.

``rst_n`` resets the core (``clk`` domain) and ``ring_rst_n`` the ring side.
Each is asserted asynchronously and released through ``zic_reset_sync`` in its
own domain at each level, and each domain's synchronized reset is synchronized
into the other domain. The top's node also passes the raw ``rst_n`` through a
``zic_reset_sync`` of its own in ``ring_clk``, so that it sees the assertion at
once and answers a ``W_CMD`` BUSY from then on. A weight command starts one
``ring_clk`` edge after its status byte, from the busy bit that went out, so
the answer and the command agree even when ``rst_n`` falls at the status edge.
Under ``test_mode`` the synchronizers are bypassed. The
minimum assertion of each reset is 4 ``ring_clk`` periods (160 ns). A two-flop
synchronizer needs up to three periods of its clock to see a reset, and the
slowest clock is 40 ns, so four periods reach every synchronizer, pipeline and
handshake with one period to spare. After ``ring_rst_n`` is released, the ring
nodes need their synchronizers and a reload of their copies from the core
through about two turns of the status mirror, so the first packet waits 32
``ring_clk`` periods. ``ring_clk`` can stop at any time outside a reset and the
reload that follows it. The ring then pauses, and the data path goes on.
``bist_mode`` and ``test_mode`` change only while both resets are asserted. The
outcome of each reset alone and of both together is given in *Torpoint-ZIC
Interface*, section "Resets".


Configuration ring
==================

The ring carries 8-bit data and a frame bit that marks the first byte of a
4-byte packet (command, address, data, status). It passes, in this order, the
top's node (node 0) and zones 0 to 3 (nodes 1 to 4, taken from ``zone_id``).
Each node delays the ring by exactly one ``ring_clk`` cycle, so a byte leaves
``ring_out`` 5 cycles after it entered ``ring_in``.

The ring side of each node holds a copy of every configuration register of its
core. A write updates the copy and opens a request to the core. Status reaches
the ring side through a status mirror, a continuous four-phase loop that
carries a complete snapshot about every 6 ``ring_clk`` cycles. After a reset of
one side, the other side's values are reloaded, so neither a core reset nor a
ring reset loses the configuration. A reload is one request that carries a
node's whole configuration word, so after both resets each node's
configuration is either entirely as written or entirely its default.
The register maps, packet rules and BUSY rules are in *Torpoint-ZIC Interface*,
section "Configuration ring".


Test
====

Scan uses at most 32 chains of at most 720 flops. The chains of a zone are
identical in all four instances, and a chain does not mix clock domains without
a lockup latch.

.. list-table:: Scan chain budget
   :header-rows: 1

   * - level
     - chains
     - capacity (flops)
     - scan flops
     - flops per chain
     - lockup latches
   * - each zone
     - 6
     - 4,320
     - 4,139
     - 689 or 690
     - 2
   * - top
     - 8
     - 5,760
     - 3,460
     - 432 or 433
     - 2
   * - design
     - 32
     - 23,040
     - 20,016
     -
     - 10

The figures are those of the layouts of zone-route-10 and top-route-16, from
the flow's chain lists. At flow run zone-place-3 the zone had 4,108 scan flops; the
lane's rebuild for DR-24 (*Torpoint-ZIC Design Review*) added 31. The design has 32 chains, 24 in the zones and 8 at the top, and
none is longer than 720 flops. The flops take their scan versions after the
floorplan, and the chains are stitched by location after global placement.
The synchronizer flops, 18 in a zone and 20 at the top, stay plain and
belong to no chain.
One chain at each level (chain 5 of a zone, chain 7 of the top) passes through
a lockup latch into the ``ring_clk`` flops and through a second one back into
the ``clk`` flops.

The plan estimated about 3,700 flops per zone. Six chains of 720 flops hold
4,320, which leaves 181 flops (4.2%) of room in each zone. This room decided
the lane's depth. A six-cycle lane would have added about 500 flops and taken
the zone to 4,590 scan flops, and a seventh chain per zone would take the design
to 28 zone chains plus at least 5 for the top's 3,460 scan flops, over the 32
allowed (flow run zone-place-3). The top's eight chains have ample room.

MBIST runs March C- with two data backgrounds, solid and then checkerboard, on
all 17 macros in parallel through their BIST ports, at one operation per ``clk``
cycle. March C- makes 10 operations per address, so one background of a
512-word macro takes 5,120 cycles and both take 20 x 512 = 10,240 cycles. The
256-word macro skips addresses 256 to 511 and finishes with the others. Setup
adds the start synchronizer, the compare pipeline of the collars and the
combination of the five controllers' done flags. The top's ``bist_done`` rises
10,254 cycles after ``bist_start`` (bench run bench-2, +test=mbist), against
the specification's 12,000, a margin of 1,746 cycles. The MBIST run checks
each node's start and end. It waits 12,500 cycles before ``bist_start`` and
requires that no node reports done in that time, polls every node's
``BIST_RESULT`` during the March, and requires ``bist_done`` between 10,240 and
12,000 cycles after the start. It also cuts a March with ``rst_n`` and then
runs a whole one of the same length. ``bist_done`` and
``bist_fail`` summarize the test, and the per-macro results are read over the
ring.


Power
=====

The design has one supply pair, VDD and VSS, and each macro's ``VDDARRAY!`` is
tied to VDD. The static IR drop limit of 3% per rail, in ``func`` and in
``mbist``, is divided between the levels because their drops add.

.. list-table:: Power grid by level
   :header-rows: 1
   :widths: 10 22 50 18

   * - level
     - signal layers
     - grid
     - IR drop share
   * - zone
     - Metal1 to Metal5
     - Metal1 rails and TopMetal1 straps at a 75.6 um pitch, with the TopMetal1
       straps as block pins, and Metal5 straps only over the macros
     - 2.0%
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails and TopMetal1 straps in its own areas, TopMetal2 straps over
       the whole die joined to the zones' TopMetal1 pins, and Metal5 straps only
       over the SRAMs
     - 1.0%

The supply pins of the macros are on Metal4. The ``VDD!`` pins of the 512x64
macro cover only the 38.8 um next to its pin edge, so a regular Metal5 pitch can
miss them. Each macro therefore gets its own Metal5 straps across its Metal4
pins, with a VDD and VSS pair inside that band in both R0 and MX. The ``mbist``
drop is measured with the ``mbist`` workload, in which all 17 macros work in
every cycle.

The built grid deviates from the plan, which also had Metal5 straps across the
logic at both levels. Those straps blocked the via stacks from the Metal1 rails
to TopMetal1, and the grid generator stopped with PDN-0179 (flow run
zone-place-1), so they were removed in the zone and in the top's own areas. The
static IR-drop check judged the zone's grid without them: 0.12% in ``func`` and
in ``mbist`` (signoff-1).

The top's TopMetal1 straps stop at the zones' edges. On the routed top of
flow run top-route-2 the TopMetal2 straps over the north row of zones met
nothing but the zones' own pins, so the two north zones had no path to the
rest of the grid. One TopMetal1 strap in each outer margin of the west block
now joins the rows, VSS in the west margin and VDD in the east one, 2 um from
the zones' edges. The margins hold no zone pins, since every zone turns its
pin edge to the channel. A pair in the channel was tried first; its via stacks
to the rails stood beside the zones' pins. Row pieces under 20 um that the
zones' halos leave at the ends of rows are dropped, since no strap reaches
their rails.


Power management
================

At the nominal frame rate the broadcast occupies 2.8% of a frame and an input
arrives about every 450 cycles, so the zones' datapaths, the beamformer and
the broadcast unit hold their state in most cycles. Their clocks are therefore
gated. Every gate is a ``zic_clock_gate``, the kit's ``sg13g2_slgcp_1``, whose
enable is latched while ``clk`` is low and whose ``SCE`` is driven by
``scan_en`` or ``test_mode``. Release 1.2 gates only the 32 entries of the
energy table in ``zic_energy`` and, in each zone, the 32 bands of the error
buffer and of the power normalizer in ``zic_nlms``. The other gates below are
added by the power release.

Gates
-----

Gates cover wide data registers, pipelines and macros. Each zone has one
coarse gate for its datapath, and below it fine gates for the lane and for
banks of 16 bits or more that load in a few percent of the cycles and share
one enable. The kit has no enable flip-flop, so a bank whose load condition
becomes its gate's enable loses its hold multiplexers.

Two terms of the coarse gate's enable are not RTL signals of release 1.2:

``busy``
   A new register of ``zic_nlms``. It is set by the edge that accepts a
   frame's first slot (P0 of band 0). It falls only after the frame's last
   coefficient write-back has been written into its macro, the error of band
   31 has been loaded into the error buffer and every error word has been
   taken at the output port (``count_q`` back at 0).

``clear_active``
   It is 1 from the core reset until the last write of the coefficient
   clear has been written into the macros, one edge after
   ``clear_active_q`` falls. It equals ``!clear_done_q``.

In ``func`` every gate follows its enable. Whenever ``test_mode`` or
``scan_en`` is 1, and so in ``shift``, every gate is open through ``SCE``,
and the scan chains are clocked as without gating. The table gives the
state of each gate in ``mbist`` and while ``rst_n`` is asserted.

.. list-table:: Clock gates (r: reference, s: seat, g: band group, b: band)
   :header-rows: 1
   :widths: 13 8 25 15 23 8 8

   * - gate
     - level
     - registers and macros
     - enable
     - enable from
     - ``mbist``
     - during ``rst_n``
   * - zone datapath
     - zone, coarse
     - the data registers of the passes and the step divider in
       ``u_nlms``, the lane, the three coefficient SRAMs, and every zone
       gate below
     - ``clear_active | bc_valid_q | busy | bist_mode``
     - ``u_nlms/clear_done_q``, the port register ``bc_valid_q``,
       ``u_nlms/busy``, the mode input ``bist_mode``
     - open
     - open
   * - lane and accumulators
     - zone, fine
     - ``g_lane[0].u_lane``, ``accumulator_re_q``, ``accumulator_im_q``
     - an operation in the lane
     - ``op_valid_q[4]`` to ``op_valid_q[7]``
     - shut
     - shut
   * - pass and divider banks, one gate each
     - zone, fine
     - ``own_capture_q``, ``own_use_q``, ``power_sum_q``, ``g_use_re_q``
       with ``g_use_im_q``, ``error_last_q`` with ``divide_band_q``, the
       divider's operands (``negative_*_q``, ``scaled_*_q``,
       ``divisor_q``) and its step (``g_re_q``, ``g_im_q``)
     - the bank's load condition
     - the accepted slot (``bc_valid_q``, ``bc_kind_q``, ``bc_tap_q``),
       the loading stage's ``op_valid_q``, ``op_kind_q``, ``op_tap_q`` and
       ``op_ref_q``, ``divide_start_q``, ``divide_finish_q``
     - shut
     - shut
   * - coefficient SRAM r
     - zone, fine
     - ``u_coef``\ r: the macro's clock pins, its capture register
       ``rdata`` and its collar
     - an access, a read in the previous cycle, the March, or the core
       reset
     - ``coef_read_en[r]``, ``coef_write_en[r]``, a new read register in
       ``zic_sram``, ``running`` and ``draining`` of ``u_mbist``,
       ``core_rst_n``
     - open during the March
     - open
   * - error buffer b (1.2)
     - zone, fine
     - ``g_error[b]``, one 32-bit entry
     - ``error_write`` of band b
     - ``op_valid_q[9]``, ``op_kind_q[9]``, ``op_tap_q[9]``,
       ``op_ref_q[9]``, ``op_band_q[9]``
     - shut
     - shut
   * - power normalizer b (1.2)
     - zone, fine
     - ``g_power[b]``, one 32-bit entry
     - ``power_update`` of band b, or the core reset
     - ``op_valid_q[8]``, ``op_kind_q[8]``, ``op_ref_q[8]``,
       ``op_band_q[8]``, ``core_rst_n``
     - shut
     - open
   * - beamformer stage, one gate each
     - top
     - the data registers of ``u_beamformer``'s stages (``stage1_*`` to
       ``stage5_*``, ``product_*``, ``sum_*``, ``partial_*``, ``total_*``)
       and the beam (``beam_data`` and its fields)
     - the valid bit of the stage that loads them
     - ``sample_valid`` of ``u_ingress``, ``stage1_valid`` to
       ``stage5_valid``
     - shut
     - shut
   * - weight SRAM
     - top
     - ``u_beamformer/u_weights``: the macro's clock pins, ``rdata`` and
       the collar
     - an access, a read in the previous cycle, the March, or the core
       reset
     - ``sample_valid``, ``init_count`` of ``u_history``, ``pending`` of
       ``u_beamformer``, the new read register, ``running`` and
       ``draining`` of ``u_mbist``, ``core_rst_n``
     - open during the March
     - open
   * - history SRAM s
     - top
     - ``u_history/u_hist``\ s: the macro's clock pins, ``rdata`` (R1) and
       the collar
     - an access, a read in the previous cycle, the March, or the core
       reset
     - ``read_enable`` of ``u_broadcast``, ``init_count`` and
       ``hold_valid``, the new read register, ``running`` and ``draining`` of
       ``u_mbist``, ``core_rst_n``
     - open during the March
     - open
   * - slot counters
     - top
     - ``u_broadcast``: ``phase``, ``kind``, ``band``, ``tap``, ``group``,
       ``read_frame``
     - ``start | active``
     - ``active``, and through ``start`` the pending flags and the hub's
       zone-status registers
     - shut
     - shut
   * - read and hub stage, one gate each
     - top
     - ``u_broadcast``: ``stage1_kind``, ``stage1_band``, ``stage1_tap``,
       the ``stage2_*`` fields, and R2 (``bc_beams``, ``bc_kind``,
       ``bc_band``, ``bc_tap``, ``bc_adapt``)
     - the valid bit of the stage that loads them
     - ``read_enable``, ``stage1_valid``, ``stage2_valid``
     - shut
     - shut
   * - energy table entry (1.2)
     - top
     - ``g_seat[s].g_group[g]`` of ``u_energy``, one 32-bit entry
     - an update of that seat and group, or the core reset
     - ``group_valid``, ``group_seat``, ``group_band``, ``core_rst_n``
     - shut
     - open

In ``mbist`` the coarse gates are open through ``bist_mode``, while the fine
gates of the NLMS and the lane stay shut on their own enables. Each SRAM's
gate follows the March of its controller from the first operation to the last
compare in its collar. Registers with an asynchronous reset are cleared
without a clock. A gate whose registers need a clock edge to clear is open
during ``rst_n``, as the gates of the energy table and the power normalizer
already are. The collars' fail flags are such registers. The power
normalizer's gates also need the coarse gate above them open, which
``clear_active`` provides. ``ring_rst_n`` resets only registers on
``ring_clk``, which has no gate, so while it alone is asserted every gate
follows its enable.

Everything that no gate in the table names stays on the free-running clock.
This includes the state machines, valid bits, pending flags, handshakes,
status registers and counters that run between frames, because their events (a
frame written, flags ready, a start, a ready, an output taken) arrive while
the datapath is idle. In a zone these are the broadcast and output port
registers (``bc_*_q``, ``zo_ready_q``, ``zo_valid_q``, ``zo_wait_q``,
``zo_data_q``, ``zo_band_q``, ``count_q``, ``read_pointer_q``), ``zs_ready``,
``zs_drained`` and ``zs_done``, the frame control (``frame_active_q`` and the
settings that it latches from the configuration at P0), the coefficient clear,
the valid bits of the passes and the divider (``slot_phase_q``,
``op_valid_q``, ``coef_read_en``, ``coef_write_en`` and the ``divide_*``
controls), ``busy``, the ring node's core side with its status mirror, the
reset synchronizers and the MBIST controller. At the top, ``u_ingress``,
``u_node``, ``u_egress`` and ``u_energy`` keep the clocking of release 1.2. In
``u_broadcast`` the pending flags, the registers behind ``start``, the valid
bits, the hub's zone-status registers, ``band_released`` and the latency
counter stay on the free-running clock.

Clock tree
----------

Each gate stands at the root of its subtree, so that the buffers below it
stop too. A zone's fine gates and per-band gates sit in its coarse gate's
subtree. A macro's clock pins (``A_CLK`` and ``A_BIST_CLK``) are driven from
its gate's output ahead of its capture register, which sits about two buffer
levels lower. The read path then keeps the lead that the 0.3 ns SRAM margin
needs, as the top's SRAMs do in release 1.2 with their tap two levels above
the nearest register leaf (section "Clocks, resets and modes"). The script
that moves an SRAM's clock pin (``flow/zic_top/post_cts.tcl`` in release
1.2) taps inside the macro's gated subtree and fails if the tap it finds
lies above the gate.

Timing rules
------------

The gates add these rules to the timing budgets:

* Every enable is formed from registers, never from a port. The one input
  in an enable is ``bist_mode``, which is constant in each mode.
* An enable covers the edge after the last load that it serves, so that a
  valid bit can return to 0 and a capture register can take the word of the
  previous cycle's read.
* The setup and hold of every enable at its gate are timed in every mode and
  at every corner and must be met like a register's.
* The lane's registers and the accumulators share one gate, so that the
  launch and capture clocks of the zone's worst setup paths (+0.068 ns at
  sign-off) keep a common path through it. Separate gates would leave about
  1 ns of tree unshared, which costs about 0.1 ns at 5% OCV. The
  accumulators keep their load condition as a multiplexer, because the
  gate's enable is the lane's.

Every other target of this specification must hold with the gates, among them
the 0.3 ns SRAM margin, the port budgets, the 3,260 cycles of a frame, the
10,254 cycles of MBIST, the broadcast's three equal cycles, the scan chains of
at most 720 flops and the static IR drop shares.


Floorplan
=========

The outline is L-shaped. The filter-bank block holds the notch, which takes the
north-east 40% of the width and half the height of a bounding box W by H with
W = 1.25 H. With H = 2s the notch is a square of side s, and the west block that
remains beside it is 1.5 s wide.

Zone size
---------

The plan estimated a zone at 16,000 cells, about 390,000 um2 after scan, clock
tree and repair, with three 512x64 macros of 784.48 x 191.34 um, 450,307 um2 in
all, and laid it out as 1,140 by 1,425 um. The zone was first sized from its
synthesis. Its core area was

   (cell area after synthesis, without buffers, x g + 450,307) / 0.52,

where g is the growth of the cells through scan, clock tree and repair, and
0.52 is the specification's utilization. The first outline used g = 1.30
(flow run zone-place-1). Scan and the placement repair alone then grew the
cells by a factor of 1.24 (flow run zone-place-2), and the clock tree and the
repairs after it add more, so g is 1.45. With 416,717 um2 of synthesized cells
and an aspect of 0.8 this gives a die of 1,296.48 x 1,615.32 um. The floorplan
snaps the core's lower edge to the row grid, which leaves 421 rows and a core
of 1,276.32 x 1,591.38 um (flow run zone-place-3).

After placement with scan and the timing repair, the utilization is 48.4%
(flow run zone-place-3), with 532,341 um2 of cells (flow run zone-place-2).
The routed zone holds 615,299 um2 of cells, buffers, clock tree, hold cells
and ties included and fillers left out, so it reaches 52.5% (flow run
zone-route-4), half a point over the specification.

Outline for 52%
---------------

The routed zone gives the growth that the outline needs. Its cells are 1.477
times the synthesized 416,717 um2, so g = 1.48. The core is then

   (615,299 + 450,307) / 0.52 = 2,049,242 um2.

At the aspect of 0.8 this is 1,600.5 um high. Rounded up to whole rows of
3.78 um (424 rows) and to sites of 0.48 um, the core is 1,282.56 x 1,602.72 um,
and the routed cells fill 51.8% of it. With the 10.08 um margins the zone's
die is 1,302.72 x 1,622.88 um, 2,114,158 um2.

The top follows from the zone by the rules in the next section. The width
need is 1.5 s = 15 + 1,302.72 + 30 + 1,302.72 + 15 = 2,665.44 um, so
s = 1,776.96 um, which already falls on the grid. The height need,
15 + 1,622.88 + 118.86 = 1,756.74 um, is smaller. The bounding box is then
4,442.40 x 3,553.92 um, and the die area is 15,787,934 - 3,157,587 =
12,630,347 um2. These two die areas are the goals for the specification's
``die_area_um2`` of each level. The built outline, from g = 1.45, is
19,928 um2 smaller for the zone and 108,940 um2 smaller for the top, which is
why the routed zone is at 52.5%.

The Booth lane made the synthesized cells smaller (390,880 um2) and their
growth larger (1.54 to 598,712 um2 routed), so the rule g = 1.45 gave a die of
1,272.48 x 1,585.08 um and 53.7% (flow run zone-route-5). The zone's outline
is therefore no longer sized from synthesis: it is this section's core of
424 rows and 2,672 sites, fixed in the flow. The floorplan keeps 423 rows of
it (1,282.56 x 1,598.94 um, 2,050,736 um2), and the routed zone fills 51.2%
(flow run zone-route-6).

Inside a zone (R0 view) the three macros stand in a column against the west
edge. The lowest, ``u_coef0``, is in MX with its pins facing up, and
``u_coef1`` above it is in R0 with its pins facing down, so the two face one
collar channel. The top one, ``u_coef2``, is in MX with its pins facing up into
a second channel under the north edge. The free height is split equally, so
both channels are 493.7 um (flow run zone-place-3). Macros are placed in R0 or
MX only. Halos are 15 um, and 20 um along pin edges. The functional ports
lie on the north edge, 20 to 400 um from the north-east corner, which is the
zone's port corner. The ring, scan, test and BIST ports lie on the east edge,
from 20 to 220 um below the north-east corner. In every orientation they then
face the end of the channel between zones at the band. At the far end of the
channel, 1,400 um from the band, the pins of two zones faced each other
across the 30 um channel and the top's global route overflowed there (flow
run top-route-1).

Outline
-------

The west block holds the four zones in a 2 by 2 array around a horizontal band
of top logic, with 15 um margins at the die edges and plain channels of 30 um
between zones 0 and 1 and between zones 2 and 3. The side s is the larger of
the width need and the height need. From the zone of the previous section
(1,302.72 x 1,622.88 um) the width need is

   1.5 s = 15 + 1,302.72 + 30 + 1,302.72 + 15 = 2,665.44 um, so s = 1,776.96 um.

The height need is one zone, its margin and the band below the notch line
(see below), s = 15 + 1,622.88 + 118.86 = 1,756.74 um. The width sets s, which
already falls on the site grid. The bounding box is W = 2.5 s = 4,442.40 um by
H = 2 s = 3,553.92 um, and the die area is 15.788 - 3.158 = 12.630 mm2. The die
and its core are polygons. Snapped to the grid, the margins are 14.88 and
15.12 um and the channel is 29.76 um.

The zones are placed by rule from the zone's size and the die. The west
column starts at the west margin and the east column one zone width and one
channel further east. The south row starts at the south margin, and the north
row ends at the north margin.

.. list-table:: Zone placement (die origin at the south-west corner)
   :header-rows: 1

   * - instance
     - place
     - orientation
     - lower-left corner (um)
     - port corner
   * - ``u_zone0``
     - south-west
     - R0
     - (14.88, 15.12)
     - north-east
   * - ``u_zone1``
     - south, east of zone 0
     - MY
     - (1,347.36, 15.12)
     - north-west
   * - ``u_zone2``
     - north-west
     - MX
     - (14.88, 1,916.04)
     - south-east
   * - ``u_zone3``
     - north, east of zone 2
     - R180
     - (1,347.36, 1,916.04)
     - south-west

These are the places of the built top (flow runs top-route-8 and later). The
four orientations bring every port corner to one point at the middle of the
band, where the hub sits. The top's main region is the square under the notch,
from x = 2,665.44 to 4,442.40 um and y = 0 to 1,776.96 um.

Band
----

The band runs from y = 1,638.00 to 1,916.04 um across the west block and holds
the hub's R2 registers, the merge of the four error streams, ring hops and
repeaters. It meets the top's region only below the notch line
(y = 1,776.96 um), because above that line it ends against the notch. The
outline gives the band 138.96 um below the notch line and 139.08 um above it.
Every wire between the hub and the top's region crosses this
opening horizontally on Metal3 or Metal5.

.. list-table:: Wires that cross the opening (estimate)
   :header-rows: 1

   * - group
     - wires
   * - history words, R1 to R2
     - 128
   * - broadcast control (valid, kind, band, tap) and adapt flags
     - 16
   * - merged output (``fb_out`` valid, data, tag, ready)
     - 41
   * - ``fb_in`` from its pins on the band to the ingress (valid, ready, data, tag)
     - 42
   * - zone status (``zs_ready``, ``zs_drained``, ``zs_done`` of four zones)
     - 12
   * - ring link from the top's node to zone 0, clocks, resets, mode inputs
     - about 20
   * - zones' scan chains (``scan_in``, ``scan_out`` 0 to 23) and ``ring_out``
     - 57
   * - total
     - about 320

The zones' outputs are merged at the hub, so only the 41 output wires go east.
The zones' scan chains and the ring's return leave the hub east through the
band and the opening to their pins on the south edge under the top's region,
beside the top's own ring, scan and BIST pins. Each of these wires is about
3,000 um long and is cut by repeaters in the band's rows and in the top's
region. Until flow run top-route-9 they ran down the plain channel between
zones 0 and 1 to pins at its south end, about 1,650 um with no site for a
repeater, and 29 of them carried over 300 fF extracted (DR-28 in *Torpoint-ZIC
Design Review*). The channel stays plain.

The plan counted a quarter of the tracks of Metal3 and Metal5 as taken by
the global router's adjustment and by the hub's own cells and repeaters, and
kept the crossing wires at no more than 70% of the rest. With a track pitch
of 0.48 um and the first estimate of 260 wires, the part of the band below
the notch line had to be

   h = 260 x 0.48 / (2 x 0.75 x 0.70) = 119 um,

and the outline gives it 138.96 um. With the zones' scan and ring wires the
estimate is 320 wires, for which the same rule asks 146 um. The rule sized
the band, but the opening is judged by its routing: global routing with the
flow's adjustments must leave no overflow there, and detailed routing must be
clean. The track use against 70% is still reported.

.. list-table:: Opening after global routing (flow run top-route-10, on its placement)
   :header-rows: 1

   * - layer
     - tracks over 139.0 um
     - usable after adjustment
     - nets that cross
     - use
   * - Metal3
     - 330
     - 198
     - 181
     - 91%
   * - Metal5
     - 330
     - 280
     - 147
     - 52%
   * - both
     - 660
     - 478
     - 328
     - 69%

Global routing has no overflow on any layer. The router's adjustment takes
40% of the Metal3 tracks at the top and 15% of Metal5, so the two layers
together are at 69% while Metal3 alone is at 91%. The router has no range of
layers for a single net, so the slow scan and ring wires are not kept to
Metal5. Before the zones' scan and ring wires moved to the band (flow run
top-route-9) Metal3 carried 150 nets on 165 usable tracks and Metal5 133 on
280.

Macros and pins of the top
--------------------------

The notch's square is larger than the top's logic needs, and after placement
the top's cells fill 12.5% of its own areas (flow run top-place-1), so the top's
macros get wide pin channels. The four history macros stand near the band's
entrance in two rows of two, 200 um east of the notch's west edge, 40 um apart,
with the upper row 40 um below the notch line. The lower row is in MX at
y = 1,226.82 um and the upper in R0 at y = 1,538.04 um, with their lower-left
corners at x = 2,854.08 and 3,310.56 um (flow run top-place-3). All four pin
edges face one collar channel of 120 um that holds the R1 registers and leads
west to the opening. The weight macro is in MX 150 um below the lower row, at
(2,854.08, 958.02) um, close to the ingress and beside the path from the
``fb_in`` pins.

.. list-table:: Pin edges of the top (flow run top-place-1)
   :header-rows: 1

   * - pins
     - edge
     - count
   * - ``clk``, ``rst_n``, ``fb_in_*``
     - notch west edge, just above the notch line, on the band
     - 44
   * - ``fb_out_*``
     - notch south edge, which is the north edge of the top's region
     - 41
   * - ``ring_clk``, ``ring_rst_n``, the top's own ring, scan and BIST pins
     - south edge of the top's region, east of the zones' pins
     - 30
   * - scan, ring and BIST pins that serve the zones
     - south edge of the top's region, west of the top's own
     - 60


Timing budgets
==============

The top's ports are timed as given in *Torpoint-ZIC Interface*, section "Port
timing". The zone gets its own port budgets, which hold in every one of its four
placements.

Every zone input except the clocks, resets, ``zone_id`` and the static test
inputs comes from a flop at the hub (R2 for the broadcast, the egress registers
for ``zo_ready``) and goes into a port register with no logic ahead of it. Every
zone output comes straight from a flop and goes into a hub register. The hub
sits at the common corner, and the four orientations put every functional zone
port within about 400 um of the hub along the zone's edge, plus at most half the
band's height across it. The outside of each path is therefore a flop, one
repeated wire of this length and a flop, which takes about 1 ns (estimate).

The plan gives the outside 40% of the period. Both delays are counted from the
mean arrival of ``clk`` at the registers on either side, so the zone's insertion
delay belongs to neither budget, and the skew between hub and zone registers is
checked in flat timing across both levels.

.. list-table:: Zone port budgets
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - ports
     - clock
     - input delay
     - output delay
     - inside the zone
   * - ``bc_*``, ``zo_ready``
     - ``clk``
     - 3.5 ns (min 0)
     -
     - 4.92 ns, pin to port register
   * - ``zo_valid``, ``zo_data``, ``zo_band``, ``zs_*``
     - ``clk``
     -
     - 3.5 ns (min 0)
     - 4.92 ns, flop to pin
   * - ``ring_in_*``
     - ``ring_clk``
     - 18 ns
     -
     - 21.74 ns
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 20.5 ns
     - 19.24 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - ``clk``
     - 16 ns
     - 16 ns
     - 23.74 ns

The inside figure is the period less the outside budget and the 0.26 ns setup
uncertainty, for example 8.68 - 3.5 - 0.26 = 4.92 ns. Because every ``clk`` path
across the boundary has one end in the zone and one at the hub, the two budgets
add up to the period and a path that meets both meets the period. A ring hop
between two zones passes two zone budgets, which overlap. The hop is a flop, a
wire and a flop, far shorter than 40 ns, and it is checked in flat timing. The
last zone's ``ring_out`` reaches the top's ``ring_out`` port, which gives the
neighbour 18 ns, through about 3,400 um of repeated wire from the hub to the
south edge. Its budget adds 2.5 ns for that wire and for the skew between the
zone's and the top's ``ring_clk`` registers, so it is 20.5 ns. The scan ports
take 40% of the 40 ns shift period by the same rule as the functional ports.
The zones' chains reach the top's scan ports through about 3,000 um of
repeated wire, which takes about 1.5 ns at the slow corner (0.5 ns/mm with
repeaters, estimate), so the top's scan ports give the tester the zone's
share less 2.0 ns: 14 ns in ``shift`` and 1.47 ns in ``func`` and ``mbist``. ``zo_valid`` is the one output that does more than reach a hub register:
it also forms the egress's ``take``, which enables the skid buffer's 78 data
registers and its pointers. With only the whole path timed, the top's
share from the pin grew to 5.6 ns while the zones drove early (flat run
flat-7, 2.068 ns over the budget at ``u_zone1``). The top's flow therefore
also starts a path at each zone output pin at the zone's latest arrival under
its budget, 8.68 - 0.26 - 3.5 = 4.92 ns after the mean clock arrival, so
that its repair keeps the top's share within 3.5 ns. Sign-off times the
whole path, and the flat check compares every pin of every instance with
its budget. ``rst_n``,
``ring_rst_n`` and ``bist_start`` are asynchronous and enter through
synchronizers, ``zone_id`` is tied, and ``scan_en``, ``test_mode`` and
``bist_mode`` are fixed by the case analysis of each mode.

The timing repair after detailed placement is part of the flow at both levels.
The mode's constraint file is read again after the chains are stitched, so that
the exceptions of the lockup latches hold. The figures below are at the slow corner with ideal
clocks, after scan and this repair.

.. list-table:: Slack after placement
   :header-rows: 1

   * - level
     - setup WNS (ns)
     - setup TNS (ns)
     - hold (ns)
     - worst path
     - run
   * - ``zic_zone``
     - -0.076
     - -0.235
     - +0.015
     - the lane's multiplier stage, ``g_lane[0].u_lane/a_im_q[4]`` to
       ``im_low_q[26]``
     - zone-place-3
   * - ``zic_top``
     - +0.568
     - 0
     - +0.031
     - a zone's ``bist_fail`` arc into the top's ``bist_fail`` flop
     - top-place-3

The lane's multiplier stage is the zone's worst path. It has about 40 gate
levels, because the kit has no full-adder cell. Without the repair it missed
8.68 ns by 1.14 ns (flow run zone-place-2). The repair resized 36 cells and
added 10 buffers in that stage, which brings it within the target of 5% of the
period (-0.43 ns). The lane keeps its three cycles, because a six-cycle lane
would not fit the scan budget (see "Test"). The figures are estimates, because
the paths through the SRAMs rest on the macro's Liberty model and the clock
trees are not built yet.
