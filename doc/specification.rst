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
     - complex 18x18 multiply lane
   * - ``zic_nlms``
     - zone
     - pass sequencer, coefficient read-modify-write, power normalizer, step
       divider, error buffer
   * - ``zic_zone``
     - zone
     - port registers and the zone's assembly

The plan estimates 16,000 cells per zone and 12,000 in the top's own logic,
which gives 28,000 unique and 76,000 placed cells. The cell counts follow the
first synthesis.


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
the broadcast. The fill adds the flag computation after the last input, the
three cycles of the broadcast path, the lane and write-back pipeline of the last
update and the report of ``zs_done``, about 60 cycles (estimate). A frame then
finishes about 3,230 cycles after its last input, against the specification's
5,000, which leaves about 1,770 cycles (35%). The latency is counted from a
frame's last accepted input to the last zone's ``zs_done``. The measured frame
latency follows the first synthesis.

At the nominal frame rate the broadcast occupies 2.8% of a frame. Inputs that
arrive faster are throttled by the hold-off described under "Hazards between
frames".

One lane is planned. ``zic_zone`` has a parameter ``LANES`` (1 or 2, not
overridden at instantiation). With two lanes the update products get a lane of
their own on the same schedule, so the cycle counts above hold for both. The
choice of ``LANES`` follows the first synthesis.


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
   carries a whole 32-bit word. While a ring write or read is pending, the
   ingress lowers ``fb_in_ready`` for one cycle and the access takes the free
   cycle, so it lands within 4 cycles of its request. A second command is
   answered BUSY while the first is open.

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
   two requests in one cycle. The table
   of access cycles follows the first synthesis, from the zone's RTL.

BIST
   ``bist_mode`` selects the BIST port of every macro, and functional requests
   are closed while it is 1.

The ring's 8-bit address has no room for the 1,024 weight bytes, so the weights
are reached through indirect registers at the top's node.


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
flags of frame n are latched when its broadcast starts. While ``bist_mode`` is 1,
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
Each zone builds its own tree from its pin, and the top's tree is balanced with
each zone's mean insertion delay, taken from the zone's timing model, so that
hub registers and zone registers see the edge at the same mean time.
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
into the other domain. Under ``test_mode`` the synchronizers are bypassed. The
minimum assertion of each reset is 4 ``ring_clk`` periods (160 ns). A two-flop
synchronizer needs up to three periods of its clock to see a reset, and the
slowest clock is 40 ns, so four periods reach every synchronizer, pipeline and
handshake with one period to spare. After ``ring_rst_n`` is released, the ring
nodes need their synchronizers and a reload of their copies from the core
through about two turns of the status mirror, so the first packet waits 32
``ring_clk`` periods. ``bist_mode`` and ``test_mode`` change only while both
resets are asserted. The outcome of each reset alone and of both together is
given in *Torpoint-ZIC Interface*, section "Resets".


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
carries a complete snapshot. After a reset of one side, the other side's values
are reloaded, so neither a core reset nor a ring reset loses the configuration.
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
     - planned flops
   * - each zone
     - 6
     - 4,320
     - about 3,700 (estimate), 617 per chain
   * - top
     - 8
     - 5,760
     - follows the first synthesis
   * - design
     - 32
     - 23,040
     -

Six chains of 720 flops hold 4,320 flops, 17% more than the zone's estimate.
The split between the zones and the top is revisited once the first synthesis
counts the flops.

MBIST runs March C- with two data backgrounds, solid and then checkerboard, on
all 17 macros in parallel through their BIST ports, at one operation per ``clk``
cycle. March C- makes 10 operations per address, so one background of a
512-word macro takes 5,120 cycles and both take 20 x 512 = 10,240 cycles. The
256-word macro skips addresses 256 to 511 and finishes with the others. Setup
adds the start synchronizer, the compare pipeline of the collars and the
combination of the five controllers' done flags, about 20 cycles (estimate), so
the test takes about 10,260 cycles against the specification's 12,000, a margin
of about 1,740 cycles. ``bist_done`` and ``bist_fail`` summarize the test, and
the per-macro results are read over the ring.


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
     - Metal1 rails, Metal5 and TopMetal1 straps with the TopMetal1 straps as
       block pins, and Metal5 straps per macro
     - 2.0%
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails, Metal5 and TopMetal1 straps in its own areas, TopMetal2
       straps over the whole die feeding the zones' TopMetal1 pins
     - 1.0%

The supply pins of the macros are on Metal4. The ``VDD!`` pins of the 512x64
macro cover only the 38.8 um next to its pin edge, so a regular Metal5 pitch can
miss them. Each macro therefore gets its own Metal5 straps across its Metal4
pins, with a VDD and VSS pair inside that band in both R0 and MX. The ``mbist``
drop is measured with the ``mbist`` workload, in which all 17 macros work in
every cycle.


Floorplan
=========

The outline is L-shaped. The filter-bank block holds the notch, which takes the
north-east 40% of the width and half the height of a bounding box W by H with
W = 1.25 H. With H = 2s the notch is a square of side s, and the west block that
remains beside it is 1.5 s wide.

Zone size
---------

A zone holds 16,000 cells, about 390,000 um2 after scan, clock tree and repair
(estimate), and three 512x64 macros of 784.48 x 191.34 um, 450,307 um2 in all.
At the specification's 52% utilization it needs

   (390,000 + 450,307) / 0.52 = 1.62 mm2,

which the plan lays out as 1,140 by 1,425 um (1.6245 mm2, 51.7%, estimate).

Inside a zone (R0 view) the three macros stand in a column against the west
edge, each in MX with its pin edge facing north into its own logic channel of at
least 150 um that opens east. The column takes about 1,080 um of the 1,425 um
height with halos. The east strip, about 335 um wide, holds the lane, the error
buffer, the normalizer and the port logic near the north-east corner. Macros are
placed in R0 or MX only, and halos are 10 to 20 um, wider along pin edges. Every
zone port lies on the north edge within about 400 um of the north-east corner,
which is the zone's port corner.

Outline
-------

The west block holds the four zones in a 2 by 2 array around a horizontal band
of top logic, with 15 um margins at the die edges and plain channels of 30 um
between zones 0 and 1 and between zones 2 and 3. Its width sets s:

   1.5 s = 15 + 1,140 + 30 + 1,140 + 15 = 2,340 um, so s = 1,560 um,

which gives a bounding box of W = 2.5 s = 3,900 um by H = 2 s = 3,120 um and a
die area of 12.168 - 2.434 = 9.734 mm2. The height then leaves
3,120 - 2 x 15 - 2 x 1,425 = 240 um for the band, 60 um more than the band needs
(see below), and that slack goes to the band's part above the notch line. These
figures are estimates until the first synthesis.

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
     - (15, 15)
     - north-east
   * - ``u_zone1``
     - south, east of zone 0
     - MY
     - (1,185, 15)
     - north-west
   * - ``u_zone2``
     - north-west
     - MX
     - (15, 1,680)
     - south-east
   * - ``u_zone3``
     - north, east of zone 2
     - R180
     - (1,185, 1,680)
     - south-west

The four orientations bring every port corner to one point at the middle of the
band, where the hub sits. The top's main region is the square under the notch,
from x = 2,340 to 3,900 um and y = 0 to 1,560 um.

Band
----

The band runs from y = 1,440 to 1,680 um across the west block and holds the
hub's R2 registers, the merge of the four error streams, ring hops and
repeaters. It meets the top's region only below the notch line (y = 1,560 um),
because above that line it ends against the notch. Every wire between the hub
and the top's region crosses this opening horizontally on Metal3 or Metal5.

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
   * - total
     - about 260

The zones' outputs are merged at the hub, so only the 41 output wires go east.
The zones' scan, ring and BIST wires run from the hub down the channel between
zones 0 and 1 to pins at its south end, so they do not use the opening. These
signals are slow or static, so the channel stays plain.

The router lays Metal3 and Metal5 tracks at 0.48 um, 4.17 tracks per micron on
the two layers. The plan counts a quarter of them as taken by the global
router's adjustment and by the hub's own cells and repeaters, and keeps the
crossing wires at no more than 70% of the rest. The part of the band below the
notch line must then be

   h = 260 x 0.48 / (2 x 0.75 x 0.70) = 119 um,

so it is 120 um. Above the notch line the band needs about 60 um for the
``fb_in``, ``clk`` and ``rst_n`` pins on the notch's west edge, and it has
120 um.

Macros and pins of the top
--------------------------

The notch's square is larger than the top's logic needs. About 290,000 um2 of
cells and 368,368 um2 of macros fill 27% of its 2.43 mm2 (estimate), so the top's
macros get wide pin channels. The four history macros stand near the band's
entrance in two rows of two, the lower row in MX and the upper in R0, so that all
four pin edges face one collar channel that holds the R1 registers and leads
west to the opening. The weight macro sits close to the ingress, beside the path
from the ``fb_in`` pins.

.. list-table:: Pin edges of the top
   :header-rows: 1

   * - pins
     - edge
   * - ``clk``, ``rst_n``, ``fb_in_*``
     - notch west edge, just above the notch line, on the band
   * - ``fb_out_*``
     - notch south edge, which is the north edge of the top's region
   * - ``ring_clk``, ``ring_rst_n``, the top's own ring, scan and BIST pins
     - south edge of the top's region
   * - scan, ring and BIST pins that serve the zones
     - south edge, at the south end of the channel between zones 0 and 1


Timing budgets
==============

The top's ports are timed as given in *Torpoint-ZIC Interface*, section "Port
timing". The zone gets its own port budgets, which hold in every one of its four
placements.

Every zone input except the clocks, resets, ``zone_id`` and the static test
inputs comes from a flop at the hub (R2 for the broadcast, the egress registers
for ``zo_ready``) and goes into a port register with no logic ahead of it. Every
zone output comes straight from a flop and goes into a hub register. The hub
sits at the common corner, and the four orientations put every zone port within
about 400 um of the hub along the zone's edge, plus at most half the band's
height across it. The outside of each path is therefore a flop, one repeated
wire of this length and a flop, which takes about 1 ns (estimate).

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
     - 18 ns
     - 21.74 ns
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
scan ports take 40% of the 40 ns shift period by the same rule. ``rst_n``,
``ring_rst_n`` and ``bist_start`` are asynchronous and enter through
synchronizers, ``zone_id`` is tied, and ``scan_en``, ``test_mode`` and
``bist_mode`` are fixed by the case analysis of each mode.
