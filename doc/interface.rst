======================
Torpoint-ZIC Interface
======================

Torpoint-ZIC takes subband samples of eight microphones from the filter bank on
``fb_in``, forms one beam per seat and band, cancels in each seat's beam the
speech of the other three seats, and returns one error stream per seat on
``fb_out``. It is configured and read through an 8-bit register ring, and it
has scan and memory BIST ports. This document specifies what you see at the
ports and registers of ``zic_top`` and of its partition ``zic_zone``, fully
enough to verify the design from. The plan behind it is in *Torpoint-ZIC
Specification*.

All ``clk`` and ``ring_clk`` ports are sampled and driven at the rising edge.
Resets are active low. Numbers with the prefix 0x are hexadecimal.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 115.2 MHz (8.68 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously
   * - ``fb_in_valid``
     - in
     - 1
     - an input transfer is offered
   * - ``fb_in_ready``
     - out
     - 1
     - the design accepts an input in this cycle (flop output)
   * - ``fb_in_data``
     - in
     - 32
     - sample, real part in bits 31:16, imaginary part in bits 15:0
   * - ``fb_in_tag``
     - in
     - 8
     - ``{band[4:0], mic[2:0]}``
   * - ``fb_out_valid``
     - out
     - 1
     - an error is offered (flop output)
   * - ``fb_out_ready``
     - in
     - 1
     - the consumer takes the error in this cycle
   * - ``fb_out_data``
     - out
     - 32
     - error, real part in bits 31:16, imaginary part in bits 15:0
   * - ``fb_out_tag``
     - out
     - 7
     - ``{seat[1:0], band[4:0]}``
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asserted asynchronously
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring input, the frame bit marks byte 0 of a packet
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32 each
     - scan chains, bits 6z to 6z+5 for zone z and bits 24 to 31 for the top
   * - ``bist_mode``
     - in
     - 1
     - selects the BIST port of every macro
   * - ``bist_start``
     - in
     - 1
     - starts the memory test, asynchronous, ignored while ``bist_mode`` is 0
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - every controller has finished, some macro failed

Samples, weights, beams and errors are complex Q1.15 values, each part a 16-bit
two's complement number with value x / 2^15.


Port timing
===========

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - modes
   * - ``fb_in_*``, ``fb_out_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - ``func``, ``mbist``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 ns
     - 18 ns
     - ``func``, ``mbist``

The minimum delays are 0 ns. The clock uncertainty is 0.26 ns for setup and
0.05 ns for hold. In ``shift`` mode ``clk`` runs at 40 ns with ``test_mode`` and
``scan_en`` at 1.


Input
=====

A transfer takes place at each rising edge of ``clk`` at which ``fb_in_valid``
and ``fb_in_ready`` are both 1. ``fb_in_ready`` comes from a flop and does not
depend on ``fb_in_valid`` in the same cycle.

A frame is 256 transfers. The tags run from 0 to 255, so the bands come in order
0 to 31 and, within each band, the microphones in order 0 to 7. Microphones 2s
and 2s+1 belong to seat s (s = 0 to 3).

The ingress expects tag 0 after ``rst_n`` and then each next tag in turn. A
transfer whose tag differs from the expected one drops the frame in progress and
adds one to ``TAG_ERRORS``, which saturates at 255. If the tag of that transfer
is 0, it begins a new frame attempt at once. Otherwise, you will see every
following transfer accepted and discarded until one with tag 0 arrives, and
those transfers add no further errors. A wrong tag as the very first transfer
after ``rst_n`` also counts one error. A dropped frame produces no output and
advances neither frame number, so the next attempt takes its place.

``fb_in_ready`` is 0 in every cycle in which any of these holds:

* ``rst_n`` is asserted, or the memory initialization of 512 cycles after its
  release is running,
* the configuration reload of the top or of any zone has not finished (after
  ``rst_n``, see "Resets"),
* ``bist_mode`` is 1,
* the hold-off applies to the next expected transfer (see "Frames"),
* a ring weight write or weight read is pending, for one cycle, which leaves
  the weight SRAM free for the ring's access in the next cycle (see "Weight
  access").

In every other cycle ``fb_in_ready`` is 1, except the cycle after a transfer
with an unexpected tag, in which the hold-off of the band after the expected tag
can also hold it at 0. While the ingress is waiting for tag 0 after a drop, the
hold-off applies as for band 0.


Output
======

A transfer takes place at each rising edge of ``clk`` at which ``fb_out_valid``
and ``fb_out_ready`` are both 1. ``fb_out_valid`` comes from a flop. Once it is
1, it stays 1 and ``fb_out_data`` and ``fb_out_tag`` stay unchanged until the
transfer, except that ``rst_n`` clears ``fb_out_valid``. While ``bist_mode`` is
1, ``fb_out_valid`` stays 0.

Every processed frame gives 128 errors, one per seat and band. The error of seat
s and band b carries the tag ``{s, b}``. The errors of each seat leave in band
order, and those of frame n before those of frame n+1. The four seats' streams
are merged round-robin, and the interleaving between seats is free, so you must
compare each seat's stream on its own.


Arithmetic
==========

The rules below are bit-exact. Every right shift ``>>>`` of a signed value is
arithmetic and rounds towards minus infinity, and ``>>`` shifts an unsigned
value. Products and sums are exact unless a saturation is named::

   sat16(v) = min(max(v, -32768), 32767)
   sat28(v) = min(max(v, -2^27), 2^27 - 1)

A complex value has parts ``_re`` and ``_im``.

Beamformer
----------

The weight SRAM holds 256 words at address ``{seat[1:0], band[4:0], mic[0]}``,
each ``{w_re[15:0], w_im[15:0]}`` in Q1.15. After ``rst_n`` every word is
0x40000000 (w_re = 0.5, w_im = 0). For band b and seat s, with x0 the sample of
microphone 2s, x1 that of microphone 2s+1, and w0, w1 their weights::

   acc_re = w0_re*x0_re - w0_im*x0_im + w1_re*x1_re - w1_im*x1_im
   acc_im = w0_re*x0_im + w0_im*x0_re + w1_re*x1_im + w1_im*x1_re
   beam   = {sat16(acc_re >>> 15), sat16(acc_im >>> 15)}

Each weight is read when its input is accepted.

History
-------

The input frame number n counts completed frames from 0 after ``rst_n``. The
beam of frame n is stored in slot n mod 16. Tap k of frame n is the beam of the
same seat and band from frame n-k, and it is zero for n-k < 0.

Energy and silent flags
-----------------------

For seat s and band group g (bands 4g to 4g+3), the top keeps ``acc[s]``
(unsigned, 34 bits, because four beams of up to 2^31 each sum to 2^33) and
``S[s][g]`` (unsigned, 32 bits, zero after ``rst_n``).
``acc`` is cleared at the start of every frame attempt, that is at each accepted
transfer with tag 0. For each beam of seat s::

   acc[s] = acc[s] + beam_re^2 + beam_im^2

and when the beam of band 4g+3 of seat s has been added::

   S[s][g] = S[s][g] - (S[s][g] >> 3) + (acc[s] >> 6)
   acc[s]  = 0

A dropped frame keeps the updates of S for the groups that it completed. When a
frame completes (its 256th transfer is accepted), the flags are computed for
each seat s, with the comparison in 40 bits::

   quiet[s][g] = (S[s][g] << SILENCE_SHIFT) < max over t != s of S[t][g]
   votes[s]    = number of groups g with quiet[s][g]
   silent[s]   = votes[s] >= SILENCE_VOTES

``SILENCE_VOTES`` 0 makes every seat silent, and 9 to 15 make no seat silent.
``S`` stays below 2^31, so it never wraps.

Zone canceller
--------------

Zone z serves seat z. Its references r = 0, 1, 2 are the other three seats in
ascending seat order, skipping z (for zone 1: seats 0, 2, 3). X_r[b, n-k] is the
beam of reference r, band b, frame n-k, and d is the zone's own beam of band b
and frame n.

The coefficients ``W_r[b,k]`` (tap k = 0 to 15) have 28-bit signed real and
imaginary parts with value W / 2^24. They are zero after ``rst_n``. Macro r holds
them at address ``{b[4:0], k[3:0]}``, with the real part in bits 55:28, the
imaginary part in bits 27:0 and bits 63:56 written 0. The multiplier takes
``wq = W >>> 10`` (18 bits, Q4.14) and the samples sign-extended to 18 bits.
A complex product ``a * x`` has ``re = a_re*x_re - a_im*x_im`` and
``im = a_re*x_im + a_im*x_re``.

Filter and error, for frame n and band b::

   acc = sum over r = 0..2 and k = 0..15 of wq_r[b,k] * X_r[b,n-k]
   y   = {sat16(acc_re >>> 14), sat16(acc_im >>> 14)}
   e   = {sat16(d_re - y_re), sat16(d_im - y_im)}

e is the output of zone z for band b, tag ``{z, b}``. The filter of frame n uses
the coefficients after every update of frame n-1.

Power, for frame n and band b, from tap 0 of the references. ``P[b]`` is
unsigned, 32 bits, zero after ``rst_n``, and updated in every frame whether the
zone adapts or not::

   pow  = sum over r = 0..2 of (X_r_re[b,n]^2 + X_r_im[b,n]^2)
   P[b] = P[b] - (P[b] >> 3) + (pow >> 5)

Step, with ``P[b]`` after this frame's update, for each part c of e (re and im),
where ``|e_c|`` of -32768 is 32768::

   D   = P[b] + (DELTA << 12)
   q_c = min(floor(MU * |e_c| * 2^19 / D), 2^17 - 1)
   g_c = -q_c if e_c < 0, else q_c                     (18 bits)

Update, only when the zone adapts in frame n, for every r and k::

   u_re = g_re*X_r_re[b,n-k] + g_im*X_r_im[b,n-k]
   u_im = g_im*X_r_re[b,n-k] - g_re*X_r_im[b,n-k]
   W_r[b,k] = {sat28(W_r_re[b,k] + (u_re >>> 5)), sat28(W_r_im[b,k] + (u_im >>> 5))}

Zone z adapts in frame n when ``ADAPT_MODE`` is 0 and seat z's silent flag of
frame n is 1, or when ``ADAPT_MODE`` is 1. With ``ADAPT_MODE`` 2 or 3 it never
adapts.

Bounds
------

.. list-table::
   :header-rows: 1

   * - value
     - bound
   * - beam, filter output y, error e
     - sat16 on each part
   * - coefficient W
     - sat28 on each part
   * - step q
     - at most 2^17 - 1
   * - ``MU``
     - a write above 32 stores 32
   * - ``DELTA``
     - a write of 0 stores 1
   * - ``TAG_ERRORS``
     - saturates at 255
   * - ``LATENCY_HI``, ``LATENCY_LO``
     - saturate at 0xFFFF
   * - S and P
     - stay below 2^31 and never wrap


Frames
======

A frame is complete when its 256th transfer is accepted. Its processing, the
broadcast of its history to the zones, starts when it is complete, its flags are
computed, the previous frame's processing has ended, and every zone is ready,
has made the last coefficient write-back of its previous frame and has handed
all errors of that frame to the output merge. The silent flags used by a
frame's update passes are those of that frame, latched when its processing
starts, and ``FLAGS`` shows the flags of the last completed frame. Each zone
takes ``MU``, ``DELTA`` and ``ADAPT_MODE`` once per frame, at the frame's first
slot, so every frame uses one set of values.

Frame n+1 overwrites the history slot that holds tap 15 of frame n. An input of
frame n+1 for band b is therefore held off (``fb_in_ready`` 0) until frame n's
update pass of band b has read the history. The hold-off compares against the
last frame processed and is off for the first frame after ``rst_n``. A slow
consumer on ``fb_out`` therefore throttles the input, and no output is lost.

The latency of a frame runs from the cycle its last transfer is accepted to the
cycle in which the last zone finishes that frame's processing. The
specification's limit is 5,000 ``clk`` cycles. ``LATENCY_HI`` and
``LATENCY_LO`` hold the largest latency since ``rst_n``. The latency is 3,260
cycles (bench run bench-2). With inputs sent back to back one frame is
processed every 3,254 cycles (bench run bench-1, +test=workload).


Configuration ring
==================

Packets
-------

The ring carries one byte and a frame bit per ``ring_clk`` cycle. A packet is
four bytes in consecutive cycles, with ``ring_in_frame`` 1 on byte 0 only.
Packets may follow each other with no gap, and bytes outside packets (frame bit
0) are ignored. You must not start a packet within three cycles of the previous
packet's byte 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - content
   * - 0
     - command: bits 7:5 node, bits 4:2 sent as 0 and ignored, bits 1:0 op
       (1 read, 2 write, 0 and 3 no operation)
   * - 1
     - register address
   * - 2
     - data: the write data, or for a read the register value filled in by the
       addressed node
   * - 3
     - status, sent as 0x00 and set by the addressed node

The ring passes node 0 (the top), then zones 0 to 3 as nodes 1 to 4, and leaves
at ``ring_out``. Each node delays every byte by one cycle, so a byte leaves 5
``ring_clk`` cycles after it entered. A node changes only packets addressed to
it with op 1 or 2. A packet for node 5, 6 or 7, or with op 0 or 3, leaves
unchanged with status 0x00.

.. list-table:: Status codes
   :header-rows: 1

   * - status
     - meaning
   * - 0x00
     - no node acted on the packet
   * - 0x01
     - OK, the write was accepted or byte 2 holds the value read
   * - 0x03
     - BUSY, nothing was applied
   * - 0x05
     - ERROR, no such register or a write to a read-only register, nothing was
       applied

The addressed node decides the status by the first rule that matches:

#. Its ring copies are not valid yet (after ``ring_rst_n``, see "Resets"):
   BUSY, for every packet.
#. The address is not in its map, or the packet writes a read-only register:
   ERROR.
#. The packet reads or writes a RW core register, reads ``STATUS``,
   ``TAG_ERRORS``, ``LATENCY_LO``, ``LATENCY_HI`` or ``FLAGS``, or writes
   ``W_CMD``, and the core side is in reset or not yet reloaded (which covers
   the initialization of 512 cycles), or ``bist_mode`` is 1: BUSY. For the
   core registers the node sees the assertion of ``rst_n`` up to 3
   ``ring_clk`` cycles late. The top's node sees it at once for ``W_CMD``, so
   a ``W_CMD`` whose status byte it samples with ``rst_n`` asserted is
   answered BUSY.
#. The packet writes a RW core register or ``W_CMD`` while a request of this
   node is open: BUSY, and the ring copy and the held data stay unchanged.
#. The packet reads ``BIST_RESULT`` while the core side is in reset or before
   the status mirror's first snapshot after that reset: BUSY. ``BIST_RESULT``
   can therefore be read in ``bist_mode``.
#. Otherwise: OK.

Once the ring copies are valid, ``ID`` and the registers of access RW ring, RO
ring and WO are never BUSY, except for a write of ``W_CMD`` under rules 3 and
4. A read that is not answered OK returns 0x00 in byte 2, and a write leaves
byte 2 unchanged. A read of a write-only register returns 0 with OK. Register
bits not listed read as 0, and writes to them are ignored.

Top node registers
------------------

Access RW core means the value acts in the core and the ring side holds a copy.
RO values other than the constant ``ID`` come from the core through the
status mirror. RW ring and RO ring
registers live in the ring side only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5A
     - identification
   * - 0x01
     - ``STATUS``
     - RO
     -
     - bit 0 core ready (top initialized and reloaded, every zone ready), bit 1
       ``bist_done``, bit 2 ``bist_fail``
   * - 0x02
     - ``SILENCE_SHIFT``
     - RW core
     - 4
     - bits 2:0
   * - 0x03
     - ``SILENCE_VOTES``
     - RW core
     - 6
     - bits 3:0
   * - 0x04
     - ``TAG_ERRORS``
     - RO
     - 0
     - dropped frames, saturating at 255
   * - 0x05
     - ``LATENCY_LO``
     - RO
     - 0
     - largest frame latency since ``rst_n`` in ``clk`` cycles, bits 7:0
   * - 0x06
     - ``LATENCY_HI``
     - RO
     - 0
     - bits 15:8
   * - 0x07
     - ``FLAGS``
     - RO
     - 0
     - silent flags of the last completed frame, bit s for seat s
   * - 0x10
     - ``W_ADDR``
     - RW ring
     - 0
     - weight address ``{seat[1:0], band[4:0], mic[0]}``
   * - 0x11 to 0x14
     - ``W_DATA0`` to ``W_DATA3``
     - RW ring
     - 0
     - weight word, 0x11 holds bits 7:0 and 0x14 bits 31:24
   * - 0x15
     - ``W_CMD``
     - WO
     -
     - 0x01 writes the word at ``W_ADDR``, 0x02 reads ``W_ADDR``, other values
       do nothing
   * - 0x16
     - ``W_STATUS``
     - RO ring
     - 0
     - bit 0 a request of this node is open, bit 1 read data valid (cleared by
       the next accepted ``W_CMD`` of 0x01 or 0x02)
   * - 0x18 to 0x1B
     - ``W_RDATA0`` to ``W_RDATA3``
     - RO ring
     - 0
     - word read, 0x18 holds bits 7:0
   * - 0x20
     - ``BIST_RESULT``
     - RO
     - 0
     - bit 0 ``bist_done``: the top's controller and the four zones'
       controllers have all finished (the ``bist_done`` port, as of the status
       mirror's last snapshot), bit 1 weight macro failed, bits 5:2 history
       macros of seats 3 to 0 failed (bit 2 is seat 0)

Zone node registers
-------------------

Zone z is node z+1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 8 56

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - z
     - the zone number
   * - 0x01
     - ``STATUS``
     - RO
     -
     - bit 0 ready, bit 1 adapted in its last processed frame, bit 2
       ``bist_done``, bit 3 ``bist_fail``
   * - 0x02
     - ``MU``
     - RW core
     - 8
     - step size, stored as min(value, 32)
   * - 0x03
     - ``DELTA``
     - RW core
     - 16
     - regularization, 0 stored as 1
   * - 0x04
     - ``ADAPT_MODE``
     - RW core
     - 0
     - bits 1:0, 0 adapts on the seat's silent flag, 1 always, 2 or 3 never
   * - 0x20
     - ``BIST_RESULT``
     - RO
     - 0
     - bit 0 this zone's controller has finished (as of the status mirror's
       last snapshot), bits 3:1 coefficient macros of references 2 to 0
       failed (bit 1 is reference 0)

A read of a RW core register returns the stored value, after the bound, from the
ring copy. ``STATUS`` answers BUSY while ``bist_mode`` is 1, and leaving
``bist_mode`` needs a reset that clears the BIST results, so you read the outcome
of a memory test from ``BIST_RESULT``.

Writes and reads of core registers
----------------------------------

A write to a RW core register that is answered OK updates the ring copy at the
``ring_clk`` edge that samples the packet's status byte, and opens a request to
the core. The core's value changes at the fourth ``clk`` edge after that edge,
about 26 to 35 ns later. The request stays open for 6 ``ring_clk`` cycles after
that edge, or 8 after a ``W_CMD``, whose request opens one edge later, and up
to 3 cycles longer when its synchronizers resolve late. While it is open, every
further write to a RW core register of the same node, and every ``W_CMD``, is
answered BUSY and changes neither the ring copy nor the held request. A write
in the next packet on the ring, 4 cycles later, is therefore answered BUSY, and
one sent 11 or more cycles later, or 12 or more after a ``W_CMD``, is always
accepted. To know that a write has been applied, repeat
the same write until it is answered OK, because a second OK shows that the
first request had closed.

A read of a RW core register returns the ring copy at once, so it shows the new
value even before the core has applied it. A read of an RO register returns the
status mirror's last snapshot, which is a complete and consistent copy of the
core's status. The mirror takes a snapshot about every 6 ``ring_clk`` cycles, so
the value read is at most 12 ``ring_clk`` cycles old. Two bytes read in two
packets can come from different snapshots. Because ``LATENCY`` only grows, read
``LATENCY_HI``, ``LATENCY_LO`` and ``LATENCY_HI`` again, and repeat if the two
``LATENCY_HI`` values differ.

A read returns the value that the node holds at the rising edge of
``ring_clk`` at which byte 2 of the packet enters the node. The core's status
is copied into a snapshot only as each turn of the mirror starts, and the
snapshot stays unchanged until the ring side has taken it, at the third
``ring_clk`` rising edge after the copy at the earliest. A change that the
core makes at a rising edge of ``clk`` (for ``TAG_ERRORS``, the edge of the
transfer that drops the frame) therefore reaches you only in a read whose
byte 2 enters the node at the fourth ``ring_clk`` rising edge after the next
``clk`` edge or later. Reads at the first three of those edges return the
previous value.

Weight access
-------------

To write a weight:

#. Write ``W_ADDR`` and ``W_DATA0`` to ``W_DATA3`` in any order.
#. Write 0x01 to ``W_CMD``. OK means the command was taken with the address and
   word held at that moment. BUSY means nothing was taken, and you send it again
   later.
#. The command is done when ``W_STATUS`` bit 0 reads 0.

To read a weight, write ``W_ADDR``, write 0x02 to ``W_CMD``, wait until
``W_STATUS`` bit 1 reads 1, and read ``W_RDATA0`` to ``W_RDATA3``.

When a command reaches the core as a weight request in ``clk`` cycle t,
``fb_in_ready`` is 0 in t+1, the weight SRAM is accessed in t+2 and the core
reports the command done in t+4.

``W_ADDR`` and ``W_DATA0`` to ``W_DATA3`` can be written while a command is
open, and the open command keeps the values that it took. ``W_RDATA0`` to
``W_RDATA3`` keep the previous word until a read command completes. After
``rst_n`` the weights return to their default, so you write them again.


Resets
======

``rst_n`` resets the core, which is everything in the ``clk`` domain.
``ring_rst_n`` resets the ring side of the five nodes. Each reset is asserted
asynchronously and must last at least 4 ``ring_clk`` periods (160 ns) with both
clocks running. ``bist_mode`` and ``test_mode`` may change only while both
resets are asserted. No port accepts a transfer while the logic behind it is in
reset:

* ``fb_in_ready`` and ``fb_out_valid`` are 0 while ``rst_n`` is asserted, and
  ``fb_in_ready`` stays 0 after its release until the initialization and the
  reload have finished,
* a packet that reaches a node while its ring side is held in reset is lost, or
  passes on without its frame bit, and is applied nowhere,
* ``W_CMD`` answers BUSY from the assertion of ``rst_n``, and core registers
  while the node sees the core side in reset, until the reload has finished.

After ``ring_rst_n`` is released, wait 32 ``ring_clk`` periods before the first
packet. A packet sent earlier can be lost. After ``ring_rst_n`` alone the ring
copies are valid 6 ``ring_clk`` cycles after the release, and a node answers a
packet whose status byte it samples 8 or more ``ring_clk`` edges after the
release, well inside this wait. After ``rst_n`` is released, the core
initializes its memories for 512 ``clk`` cycles and then reloads its
configuration through the ring node in one request that carries the whole
configuration word. ``fb_in_ready`` rises 576 to 581 ``clk`` cycles after the
release of ``rst_n`` alone. When ``ring_rst_n`` is also asserted before
``fb_in_ready`` has risen, it rises at least 564 cycles after the release of
``rst_n``, and at most 591 cycles after it or 61 cycles after the release of
``ring_rst_n``, whichever is later (runs probe-1 and probe-3).

Each side keeps a valid flag for its copy of the configuration. A side's flag is
cleared by its own reset and set when its load completes. A side loads from the
other side only if that side is valid, and if neither is valid both take the
default values of the register maps.

``rst_n`` alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state
     - after ``rst_n`` alone
   * - history, coefficients, S, P
     - zero
   * - weights
     - default 0x40000000 at every address
   * - frame numbers, expected tag, hold-off
     - frame 0, tag 0, hold-off off for the first frame
   * - ``TAG_ERRORS``, ``LATENCY``, ``FLAGS``, BIST results
     - 0
   * - errors not yet taken on ``fb_out``, frame in progress
     - lost
   * - ``SILENCE_SHIFT``, ``SILENCE_VOTES``, ``MU``, ``DELTA``, ``ADAPT_MODE``
     - reloaded from the ring copies, so every write answered OK is kept,
       including one whose request was still open
   * - ring copies, ``W_ADDR``, ``W_DATA``, ``W_RDATA``
     - unchanged
   * - weight command answered OK before the assertion and not yet done
     - abandoned, ``W_STATUS`` bit 0 returns to 0, and bit 1 is 0
   * - packets during the reset and reload
     - ``W_CMD`` answers BUSY from the assertion, core registers from 3
       ``ring_clk`` cycles after it, ring registers answer normally

``ring_rst_n`` alone
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state
     - after ``ring_rst_n`` alone
   * - core configuration, data path, ``fb_in`` and ``fb_out`` traffic
     - unchanged and undisturbed
   * - ring copies of the core registers
     - reloaded from the core through the status mirror before the node
       answers anything but BUSY
   * - ``W_ADDR``, ``W_DATA``, ``W_STATUS``, ``W_RDATA``
     - 0
   * - packets on the ring at the assertion
     - lost
   * - core register write whose request was open
     - applied or not, and the reloaded ring copy shows which
   * - weight command open at the assertion
     - lands in the weight SRAM or not

Both resets
-----------

When both resets are asserted together, or overlap, or one is asserted while the
other side is still loading, neither side is valid and both take the defaults.
When the second reset is asserted after the first side's load has completed, the
outcome is that of the second reset alone. If ``rst_n`` is asserted 80 ns or
less after the release of ``ring_rst_n``, both sides take the defaults. If it
is asserted 160 ns (4 ``ring_clk`` cycles) or more after it, the written values
are kept. In between, either can happen.

After both resets the configuration of each node is either entirely as written
or entirely its default. The top's node loads last, once every zone is ready,
so a ``ring_rst_n`` asserted in the 32 ``clk`` cycles before ``fb_in_ready``
would rise can leave the top's node at its defaults while the zones keep the
written values.


Memory BIST
===========

To run the memory test:

#. Assert ``rst_n`` and ``ring_rst_n``, set ``bist_mode`` to 1 with
   ``test_mode`` and ``scan_en`` at 0, and hold the resets for at least 160 ns.
#. Release both resets.
#. At least 4 ``clk`` cycles after the release of ``rst_n``, raise
   ``bist_start`` and hold it at 1 for at least 3 ``clk`` cycles. It is
   synchronized inside, and the test runs once per ``rst_n``.
#. Wait for ``bist_done``, then read ``bist_fail`` and the ``BIST_RESULT``
   registers.
#. To leave ``bist_mode``, assert both resets first. Memory contents are not
   defined after the test, and the reset initializes them.

Every macro runs March C- on its BIST port (``A_BIST_EN`` = ``bist_mode``,
``A_BIST_CLK`` = ``clk``), with a solid background and then a checkerboard, one
operation per ``clk`` cycle. In the checkerboard, bit i of the word at address a
is the operation's value XOR i[0] XOR a[0]. The elements over addresses 0 to 511
are::

   any(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) any(r0)

This is 20 x 512 = 10,240 operations for both backgrounds. The 256-word weight
macro skips addresses 256 to 511. Each controller makes its first operation one
cycle after it samples the synchronized start. ``bist_done`` rises when the
controllers of the top and of all four zones have finished, and stays 1 until
``rst_n``. It rises 10,254 ``clk`` cycles after ``bist_start`` (bench run
bench-2, +test=mbist), within the specification's limit of 12,000. An operation
that a collar issues in cycle c reaches the macro's BIST pins in c+1 and is
compared in c+3, and a mismatch shows on ``bist_fail`` from c+4. ``bist_fail``
is the OR of the sticky fail flags of all 17 macros and is final when
``bist_done`` is 1.

The core counts its initialization and reloads its configuration in
``bist_mode`` as it does in ``func``, but its memory writes do not reach the
macros. While ``bist_mode`` is 1, ``fb_in_ready`` and ``fb_out_valid`` stay 0,
and once the reload has finished the ring answers ``ID``, ``BIST_RESULT`` and
the ring registers as usual. The top's
``BIST_RESULT`` reports the weight and history macros, and each zone's reports
its three coefficient macros.


Scan
====

With ``test_mode`` 1 the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act directly, and every clock gate is open. In ``shift`` mode
both clocks run at 40 ns, and with ``scan_en`` 1 each chain shifts one place at
every edge of its clock. Bits 6z to
6z+5 feed the six chains of zone z, which are identical in the four zones, and
bits 24 to 31 feed the top's eight chains. No chain is longer than 720 flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - flops per chain
     - chain through ``ring_clk``
     - run
   * - each zone
     - 6, bits 6z to 6z+5
     - 4,139
     - 689 or 690
     - bit 6z+5
     - zone-route-10
   * - top
     - 8, bits 24 to 31
     - 3,460
     - 432 or 433
     - bit 31
     - top-route-16

The chain through ``ring_clk`` passes through a lockup latch from the ``clk``
flops into the ``ring_clk`` flops, and through a second one back. The 18
synchronizer flops of each level are not scan flops and belong to no chain.


Zone ports
==========

The functional ports lie on the zone's north edge, 20 to 400 um from its
north-east corner, and the ring, scan, test and BIST ports on its east edge,
from y = 20 to 220 um (R0 view, flow run zone-place-3). All zone outputs come
straight from flops. Every zone input except the clocks, the resets,
``zone_id`` and the static test inputs goes first into a port register with no
logic ahead of it, and the top drives each of them from a flop at the hub with
no logic after it.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - raw clocks and resets, synchronized inside the zone
   * - ``zone_id``
     - in
     - 2
     - tied at the instance (0 to 3), the ring node is ``zone_id`` + 1
   * - ``bc_valid``
     - in
     - 1
     - 1 in the first cycle of each 3-cycle broadcast slot
   * - ``bc_kind``
     - in
     - 2
     - 0 power slot, 1 filter tap, 2 update tap
   * - ``bc_band``
     - in
     - 5
     - band
   * - ``bc_tap``
     - in
     - 4
     - tap k (frame n-k)
   * - ``bc_beams``
     - in
     - 128
     - beam of seat s in bits 32s+31:32s, ``{re, im}``
   * - ``bc_adapt``
     - in
     - 4
     - silent flags of the four seats for the frame being broadcast
   * - ``zo_valid``, ``zo_ready``
     - out, in
     - 1 each
     - error stream handshake
   * - ``zo_data``, ``zo_band``
     - out
     - 32, 5
     - error and its band
   * - ``zs_ready``
     - out
     - 1
     - coefficients cleared and configuration reloaded
   * - ``zs_drained``
     - out
     - 1
     - no frame in progress and the error buffer empty
   * - ``zs_done``
     - out
     - 1
     - one-cycle pulse when the zone has finished a frame
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - in, in, out, out
     - 8, 1, 8, 1
     - ring stage of node ``zone_id`` + 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - the zone's chains, ``scan_out`` tied to 0 before scan insertion
   * - ``bist_mode``, ``bist_start``
     - in
     - 1 each
     - as at the top
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - the zone's controller has finished, some coefficient macro failed

Broadcast
---------

The slots of a frame follow each other with no gap, in the order::

   P0 F0 P1 F1 U0 P2 F2 U1 ... P31 F31 U30 U31

P_b is one slot of kind 0 with tap 0 of band b. F_b is 16 slots of kind 1, U_b
16 slots of kind 2, each with taps 0 to 15 in order. That is 1,056 slots or
3,168 cycles per frame. ``bc_kind``, ``bc_band``, ``bc_tap``, ``bc_beams`` and
``bc_adapt`` are valid in the cycle in which ``bc_valid`` is 1 and stay
unchanged for the three cycles of the slot, because they come from the hub's R2
flops and are held for the whole slot. ``bc_adapt`` stays unchanged for the
whole frame. ``bc_valid`` is 0 between frames. The history word reaches the
zone's port register exactly three cycles after its read was launched, the same
for all four zones.

Error stream
------------

A word is taken at each rising edge of ``clk`` at which ``zo_valid`` and
``zo_ready`` are both 1. ``zo_ready`` comes from a hub flop and reaches the
zone's logic one cycle later through its port register, so the zone learns
whether a word was taken only in the cycle after it showed it. The zone
therefore shows each word, with ``zo_valid`` 1, for one cycle and then holds
``zo_valid`` at 0 for one cycle. If the word was not taken, it shows the same
word again two cycles after it first showed it, and if it was taken, it shows
the next word then. A zone gives at most one word in two cycles, and its 32
errors of a frame in band order.

The hub raises each zone's ``zo_ready`` for 2 consecutive cycles in every 8,
zones 0 to 3 in turn, while its two-entry skid buffer has room, so a shown word
always meets one of them. No combinational path leads from ``fb_out_ready`` to
``zo_ready``. For the F_b slot of tap 15 at the zone's port in cycle T, the
error of band b is in the error buffer at T+13, and ``zo_valid`` rises at T+14
if every earlier word has been taken by T+12.

Status
------

``zs_ready`` rises after ``rst_n`` once the zone has cleared its coefficients
and reloaded its configuration. ``zs_drained`` is 1 while the error buffer is
empty and no frame is in progress. It falls after the frame's P0 slot and
rises again no earlier than one cycle after the frame's last coefficient
write-back, so the next frame cannot start before that write-back whatever the
gap between frames. ``zs_done`` pulses for one cycle when the zone finishes a
frame, which is the cycle of the last coefficient write-back of U31, or the
cycle in which it would occur when the zone does not adapt. For the U31 slot of
tap 15 at the zone's port in cycle T, ``zs_done`` is 1 in T+12.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - resource
     - requests
     - outcome
   * - weight SRAM
     - beamformer read for an accepted input, ring weight write or read
     - ``fb_in_ready`` is 0 for one cycle and the ring access takes that cycle,
       within 4 ``clk`` cycles of its request reaching the core. Inputs accepted
       before that cycle use the old word, inputs accepted after it the new
       word. A beam formed while a seat's two words are rewritten can use the
       old weight for one microphone and the new one for the other. To change a
       seat's beam at a frame boundary, write its weights between frames.
   * - weight command
     - a second ``W_CMD`` while one is open
     - BUSY, the open command and its held address and word are unchanged
   * - history SRAM
     - beam write, broadcast read
     - reads take the first cycle of each slot and writes the other two, from a
       one-beam hold register per macro. No collision is visible at the ports.
   * - history slot
     - input of frame n+1, reads of frame n's tap 15
     - the hold-off of "Frames"
   * - coefficient SRAM
     - filter read, update read, write-back, clear
     - every read of macro r falls at the same phase modulo 3 of the broadcast
       in both pass types, and every write-back at a different phase, in cycles
       fixed relative to the cycle in which the product enters the lane. Reads
       use the wrapper's port a and writes its port b, and the wrapper asserts
       that it never receives two requests in one cycle. No collision is
       visible at the ports. *Torpoint-ZIC Specification*, section "Memories",
       gives the access cycles.
   * - ``fb_out``
     - errors of the four zones
     - each zone's band order and frame order is kept, and the interleaving
       between zones is free
   * - ``MU``, ``DELTA``, ``ADAPT_MODE``
     - ring write, a frame in progress
     - each zone takes the values at a frame's P0 slot, so a change that the
       core has applied takes effect at the next frame, never within one
   * - ``SILENCE_SHIFT``, ``SILENCE_VOTES``
     - ring write, flag computation
     - the change takes effect at the next flag computation after the core has
       applied it
   * - RW core register or ``W_CMD``
     - two writes to the same node in quick succession
     - the second is answered BUSY while the first request is open, and nothing
       of it is applied
   * - ring copy
     - read while a write to it is open
     - returns the new value
   * - RO register
     - reads of two bytes of one value
     - can come from two different snapshots
   * - ``W_RDATA``
     - read while a read command is open
     - returns the previous word, with ``W_STATUS`` bit 1 at 0
   * - every macro
     - MBIST and functional requests
     - ``bist_mode`` selects the BIST port and closes the functional requests

The rule for frame-exact results is this. Change ``MU``, ``DELTA``,
``ADAPT_MODE``, ``SILENCE_SHIFT``, ``SILENCE_VOTES`` and the weights only
between frames, that is after the previous frame's processing has ended (at most
5,000 cycles after its last input, the specification's limit) and with the write
applied before the next frame's first input. A register write is known to be
applied as described under "Writes and reads of core registers", and a weight
write once ``W_STATUS`` bit 0 reads 0. A change of ``SILENCE_SHIFT``,
``SILENCE_VOTES`` or the weights made while a frame is in progress can act on
part of that frame. A change of ``MU``, ``DELTA`` or ``ADAPT_MODE`` acts from
the first frame whose P0 slot reaches the zone after the core has applied it.
