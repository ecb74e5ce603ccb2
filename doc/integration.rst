========================
Torpoint-ZIC Integration
========================

``zic_top`` is delivered as one hardened block. It contains the top's own
logic, its five SRAMs and the four ``zic_zone`` partitions with three SRAMs
each, all in one layout. The die is L-shaped within a bounding box of
4,442.40 x 3,553.92 um, and the notch at x >= 2,665.44 um and
y >= 1,776.96 um is left for the filter-bank block. ``u_zone0`` is placed at
(14.88, 15.12) um in R0, ``u_zone1`` at (1,347.36, 15.12) um in MY,
``u_zone2`` at (14.88, 1,916.04) um in MX and ``u_zone3`` at (1,347.36,
1,916.04) um in R180 (*Torpoint-ZIC Specification*, section "Outline").
The behaviour at every port is specified in *Torpoint-ZIC Interface*.

This guide describes release 1.2, commit 7fdc510, built from a clean
clone with an empty build folder in run release-1.2
(``runs/release-1.2.rst``). Both levels give SIGNOFF PASS with the release
bars and the lock compared, and every step of ``make signoff`` passes.
Release 1.2's layouts are byte-identical to those of the flow runs
zone-route-7 (the zone of every release so far) and top-route-14, so the
figures below that name those runs, or release-1.1 for the zone, are
figures of release 1.2.

The main line after release 1.2 changes the top's ring node so that a
``W_CMD`` answers BUSY from the assertion of ``rst_n`` (*Torpoint-ZIC Release
Notes*, "After release 1.2"). Its layouts come from the flow runs
zone-route-10 (on zone-route-8's routed database) and top-route-16 and
differ from release 1.2's. Their sign-off state is that of run
signoff-13, given in the README. The layout
figures in this guide stay those of release 1.2 unless they name a later
run.

.. table:: Sign-off state (release-1.2)

   =========================  ================  ===========  ==========
   level                      verdict           setup, slow  hold, fast
   =========================  ================  ===========  ==========
   ``zic_zone``               SIGNOFF PASS      +0.068 ns    +0.045 ns
   ``zic_top`` on zone views  SIGNOFF PASS      +0.297 ns    +0.034 ns
   both levels flat           own check passes  +0.087 ns    +0.034 ns
   =========================  ================  ===========  ==========

Release 1.1 (commit 660af72) signed off the zone only: one clock buffer
output of its top drove 335.4 fF against 300 fF. Release 1.2's top repairs
it: the ECO parts a clock net that is mostly wire among copies of its
driver on the same input net (``flow/common/eco_split.tcl``), so no sink
changes depth in the tree.

Since release 1.0 the abstract LEF of each level carries the antenna values
of its pins (``ANTENNAGATEAREA`` of the gates that an input reaches,
``ANTENNADIFFAREA`` of an output's driver and any diode), written from the
final database by ``scripts/antenna_lef.py``. Your antenna check at the
chip level therefore sees the block's gates and drivers at its pins.


Views
=====

``make all`` builds all results from a clean checkout. It runs the zone to
GDS and writes its views, builds the top on them, writes the hand-off views
of both levels and runs the sign-off of both levels and of their MBIST power.
``make handoff`` writes the hand-off views into ``build/handoff/zic_top`` and
``build/handoff/zic_zone``. Because it depends on the antenna stage of
each level, which follows the final stage, a level whose inputs have
changed is rebuilt first. ``make signoff``
builds both levels and their hand-off views, runs the sign-off command on
both levels and their MBIST and nominal-rate configurations, then the project's checks,
and prints one summary table. It fails unless both levels give SIGNOFF PASS
and every check passes.

.. table:: Hand-off views of ``zic_top`` (``zic_zone`` has the same set)

   ==================================  ==============================================================
   file                                contents
   ==================================  ==============================================================
   ``zic_top.gds``                     layout of the whole block, with the four zones and all 17
                                       SRAMs merged in
   ``zic_top.lef``                     abstract with pins and obstructions
   ``zic_top_{slow,typ,fast}.lib``     timing model of one corner each (1.08 V and 125 C, 1.20 V
                                       and 25 C, 1.32 V and -40 C), from the functional constraints
   ``zic_top_{slow,typ,fast}.sdc``     the constraints that each model was written with
   ``zic_top.v``                       final netlist, with the zones as ``zic_zone`` instances
   ``zic_top.spef``                    the flow's extraction of that netlist
   ``parasitics/layout/final.pg.v``    the netlist that the sign-off command exported, with supply
                                       pins (``final.v`` without them)
   ``parasitics/parasitics/*.spef``    the sign-off command's extraction of it, one SPEF a corner
   ``zic_top_{func,shift,mbist}.sdc``  constraints, one file a mode
   ``zic_top_scan_chains.txt``         ports, clocks, lockup latches and flops of each chain, in
                                       shift order
   ==================================  ==============================================================

The views of release 1.2 were written by ``make handoff`` in release-1.2 and
read back by ``make handoff-check`` there. The top's SPEF files cover the top
level only. To time both levels together, read the zone's SPEF on each of
the four instances, as ``scripts/flat_timing.py`` does. ``make handoff`` also writes the memory BIST group list,
``zic_top_bist_groups.txt``, traced from the final databases.

The LEF's obstructions follow the L-shaped die, so the notch is free for the
filter-bank block. The GDS is L-shaped, and in the notch it holds only the
boundary polygon on layer 189/4.

The block carries no fill. Its GDS holds the cells, the SRAMs and the routing,
with plain filler cells in the rows, and no metal, Activ or GatPoly fill
shapes. Chip integration fills the whole die, this block included, with the
kit's fill tools, and judges the kit's density rules (its density deck) on the
filled chip. The block's sign-off does not run the density rules, since
density is judged after fill.


Pins
====

The pin centres below follow from the rules of the top's pin script
(``flow/zic_top/pins.tcl``) and the die size. The notch's west edge is at
x = 2,665.44 um, its south edge at y = 1,776.96 um and the die's south edge
at y = 0. Pins run northward on the first edge and eastward on the others,
every signal pin is 0.2 um wide and 1 um deep, and a bus is placed in
ascending bit order. Of the two rows on the die's south edge, the first
serves the zones and the second holds the top's pins.

.. table:: Signal pins of ``zic_top``

   =============  ======  ==========  ========================  ==============================================================
   edge           layer   pitch (um)  centres (um)              pins in order
   =============  ======  ==========  ========================  ==============================================================
   notch's west   Metal3  2.52        y = 1,787.10 to 1,895.46  ``clk``, ``rst_n``, ``fb_in_valid``, ``fb_in_ready``,
                                                                ``fb_in_tag[0:7]``, ``fb_in_data[0:31]`` (44)
   notch's south  Metal2  1.92        x = 2,685.60 to 2,762.40  ``fb_out_valid``, ``fb_out_ready``, ``fb_out_tag[0:6]``,
                                                                ``fb_out_data[0:31]`` (41)
   die's south    Metal2  2.88        x = 2,685.60 to 2,855.52  ``scan_en``, ``test_mode``, ``bist_mode``, ``ring_out_frame``,
                                                                ``ring_out_data[0:7]``, ``scan_in[0:23]``, ``scan_out[0:23]``
                                                                (60)
   die's south    Metal2  2.88        x = 2,878.56 to 2,962.08  ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``,
                                                                ``ring_in_data[0:7]``, ``bist_start``, ``bist_done``,
                                                                ``bist_fail``, ``scan_in[24:31]``, ``scan_out[24:31]`` (30)
   =============  ======  ==========  ========================  ==============================================================

The stream pins face the filter-bank block, on the band just above the
notch line and on the north edge of the top's region. The test and ring
pins sit under the west end of the top's region, and the nearest pins of
the two rows are 23.04 um apart. These are the pins of top-route-10,
top-route-11, top-route-13 (the layout of release 1.1) and top-route-14
(release 1.2), whose pin placement is the same.


Clocks
======

``clk`` and ``ring_clk`` are asynchronous to each other, and neither is
divided or generated inside the block. All modes use an uncertainty of
0.26 ns for setup and 0.05 ns for hold and derate cells and nets by 5%.

.. table:: Clocks and modes (*Torpoint-ZIC Specification*, section "Clocks, resets and modes")

   =========  ===================  ==============  =============  ===========  =============
   mode       ``clk``              ``ring_clk``    ``test_mode``  ``scan_en``  ``bist_mode``
   =========  ===================  ==============  =============  ===========  =============
   ``func``   8.68 ns (115.2 MHz)  40 ns (25 MHz)  0              0            0
   ``shift``  40 ns                40 ns           1              1            0
   ``mbist``  8.68 ns              40 ns           0              0            1
   =========  ===================  ==============  =============  ===========  =============

``clk`` enters on the notch's west edge. The top's clock tree serves the
hub, the top's own region and the ``clk`` pins of the four zones, and each
zone builds its own tree from its pin. ``ring_clk`` enters on the die's
south edge and serves the ring side of the five ring nodes. The
specification requires the hub's registers and the zones' registers to see
the ``clk`` edge at the same mean time. In top-route-13 (release 1.1) the
zones' ``clk`` pins are reached 2.704 to 2.775 ns after the ``clk`` port at
the slow corner, against a target of 2.729 ns, which is the top's mean
register arrival of 4.421 ns less the zone's mean insertion delay of
1.693 ns (the ECO's second round on sign-off's extraction). In top-route-9's slow Liberty view the
``clk`` pin presents 0.0951 pF and ``ring_clk`` 0.0921 pF.

The power release gates the clocks of the zones' datapaths and of parts of
the top (*Torpoint-ZIC Specification*, section "Power management"). The
delay of each gate in a zone adds to the zone's ``clk`` insertion delay,
which is 1.693 ns slow, 1.122 ns typical and 0.801 ns fast today
(zone-route-7). The zones' views, the top's clock arrival targets at the
zones' pins and the clock latencies of the hand-off views change with it,
and the top's balance of the zones' registers against its own is redone
from the new views. You must therefore time the power release with its own
hand-off views. The figures in this section stay those of release 1.2 until
the new ones are measured.


Zone port budgets
=================

Each zone is timed at its ports with the budgets below, which hold in all
four placements. A budget is the delay outside the zone, counted from the
mean arrival of the clock at the registers on either side, and the zone's
insertion delay belongs to neither side (*Torpoint-ZIC Specification*,
section "Timing budgets", and the zone's constraints). The zone meets every
budget on its own (signoff-7), and in flat timing of top-route-13 every
instance meets every budget; the outputs' early margins are +0.174 to
+0.246 ns (``zo_valid`` missed by up to 2.068 ns on top-route-10, flat-7,
and ``zs_drained`` of ``u_zone3`` by 0.023 ns on top-route-12). The top's ECO
repairs hold against the outputs' earliest change that the budgets allow,
not against the zone's real clock-to-output, so a zone rebuilt within its
budgets keeps the top's hold.

.. table:: Zone port budgets, maximum delay outside the zone (minimum 0 ns)

   ========================================================  ============  ========  =========  =========
   ports                                                     clock         ``func``  ``shift``  ``mbist``
   ========================================================  ============  ========  =========  =========
   inputs ``bc_*``, ``zo_ready``, ``bist_start``             ``clk``       3.5 ns    3.5 ns     3.5 ns
   outputs ``zo_*``, ``zs_*``, ``bist_done``, ``bist_fail``  ``clk``       3.5 ns    3.5 ns     3.5 ns
   ``scan_in``, ``scan_out`` (40% of the period)             ``clk``       3.472 ns  16 ns      3.472 ns
   ``ring_in_*``                                             ``ring_clk``  18 ns     18 ns      18 ns
   ``ring_out_*``                                            ``ring_clk``  20.5 ns   20.5 ns    20.5 ns
   ========================================================  ============  ========  =========  =========

The time left inside the zone is the period less the budget and the 0.26 ns
setup uncertainty, which is 4.92 ns for the ``clk`` ports in ``func``,
23.74 ns for the scan ports in ``shift``, 21.74 ns for ``ring_in`` and
19.24 ns for ``ring_out``.
``rst_n``, ``ring_rst_n`` and ``zone_id`` carry a maximum delay of 8.68 ns
and no hold check. In the zone's sign-off each input is driven by an
``sg13g2_buf_4`` and each output loaded with 5 fF.


Resets and mode changes
=======================

The rules at the top's ports come from *Torpoint-ZIC Interface*, section
"Resets", and *Torpoint-ZIC Specification*, section "Clocks, resets and
modes".

* ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring side of
  all five nodes. Both are active low, asserted asynchronously and released
  through a synchronizer in their own domain at each level, and the zones
  receive both raw.
* Each reset must be held for at least 160 ns (4 ``ring_clk`` periods) with
  both clocks running. When both are asserted together or overlap, the
  configuration returns to its defaults.
* ``test_mode`` and ``bist_mode`` may change only while both resets are
  asserted. To leave ``bist_mode``, assert both resets first.
* After ``ring_rst_n`` is released, wait 32 ``ring_clk`` periods before the
  first packet.
* After ``rst_n`` is released, the memories are initialized for 512 ``clk``
  cycles and the configuration is reloaded before ``fb_in_ready`` rises
  (*Torpoint-ZIC Interface*, section "Resets").
* With ``test_mode`` at 1 the synchronizers are bypassed and both resets act
  directly on the registers.


Power
=====

The block has one supply pair, VDD and VSS, and the SRAMs' ``VDDARRAY!``
pins are tied to VDD inside. The supply pins are the ends of the top's TopMetal2
straps, which run east to west across the die, 6 um wide on a 75.6 um
pitch with 5 um between a VSS and a VDD strap. Each pin is 2 x 6 um. The
west edge (x = 0 to 2 um) has 47 VSS pins with lower edges from y = 28.34
to 3,505.94 um and 47 VDD pins from y = 39.34 to 3,516.94 um. The east edge
below the notch (x = 4,440.40 to 4,442.40 um) has 24 VSS pins up to
y = 1,767.14 um and 23 VDD pins up to y = 1,702.54 um (top-route-18's
database). Signals are routed up to TopMetal1.

The specification's static IR drop limit of 3% per rail, in ``func`` and in
``mbist``, is split between the levels because their drops add. The top's
grid gets 1.0% and each zone's grid 2.0% (*Torpoint-ZIC Specification*,
section "Power"), which leaves no share for the grid outside the block. The
``mbist`` figures come from the MBIST workload, in which all 17 SRAMs work
in every cycle.

.. table:: Power and static IR drop at the typical corner

   ===========================  ========  =======================  =========  ============  =========  =======
   level                        IR share  IR drop, func and mbist  full load  nominal rate  ``mbist``  run
   ===========================  ========  =======================  =========  ============  =========  =======
   ``zic_zone``                 2.0%      0.10%, 0.10%             38.8 mW    25.5 mW       41.5 mW    signoff-15
   ``zic_top`` with four zones  1.0%      0.71%, 0.76%             195.9 mW   142.0 mW      215.2 mW   signoff-15
   ``zic_top``'s own logic                                         39.8 mW    39.4 mW       48.5 mW    power-2
   ===========================  ========  =======================  =========  ============  =========  =======

The full-load figures come from the sign-off workload, 32 frames back to
back at the highest input rate that the block accepts, so the zones compute
in 97.5% of its cycles. The static drop is judged at it. The nominal-rate
figures are the average over one frame period in steady state at 1 kHz,
one input every 450 cycles, in which the zones compute in 2.8% of the
cycles. At the top each zone counts at its own run of
the same workload. The figures are the top's VSS drops; on VSS
and VDD alike the worst node is at ``u_zone3``, the zone farthest from the
supply pins. The last row
comes from release 1.2's layouts, and run power-2 splits every figure by
unit. At the nominal rate the clock trees and the registers'
clock pins keep toggling in every cycle, so the zone still draws 66% of
its full-load power. The top's own logic draws 99%, because its ingress and
beamformer registers load ``fb_in_data`` in every cycle, valid or not, and
the bench drives random data there while ``fb_in_valid`` is 0. If your
filter-bank block holds ``fb_in_data`` while it is not valid, the top draws
less. The power release's clock gates are expected to take the zone to
about 4.6 mW and the top with its zones to about 44 mW at the nominal rate
(run power-2). The block's clock gates are described in *Torpoint-ZIC Specification*,
section "Power management".


Scan and memory test
====================

Scan
----

The block has 32 scan chains. Bits 6z to 6z+5 of ``scan_in`` and
``scan_out`` serve the six chains of zone z, which are the same in all four
zones, and bits 24 to 31 serve the top's eight. The lengths are those of
the chain lists of the placements of zone-route-8 (kept by zone-route-10)
and top-route-16.

.. table:: Scan chains

   ==========  ======  ==============================  ===================================================
   bits        level   flops per chain                 clocks along the chain
   ==========  ======  ==============================  ===================================================
   6z to 6z+4  zone z  689 on bit 6z, 690 on the rest  ``clk``
   6z+5        zone z  690                             ``clk``, ``ring_clk``, ``clk``, two lockup latches
   24 to 30    top     432, 433 on bits 25, 27, 29     ``clk``
   31          top     433                             ``clk``, ``ring_clk``, ``clk``, two lockup latches
   ==========  ======  ==============================  ===================================================

Each zone has 4,139 scan flops and the top 3,460, 20,016 in all, and no
chain is over the specification's 720 flops. The synchronizer flops, 18 in
a zone and 20 at the top, belong to no chain (*Torpoint-ZIC Specification*, section
"Test"). To shift:

#. Assert both resets, set ``test_mode`` to 1 and ``bist_mode`` to 0, and
   hold the resets for at least 160 ns.
#. Run ``clk`` and ``ring_clk`` at 40 ns and in phase. The shift
   constraints give both clocks their rising edge at the same time, and the
   chains through ``ring_clk`` are timed that way.
#. Set ``scan_en`` to 1. A bit on ``scan_in`` appears on ``scan_out`` after
   as many shift cycles as its chain has flops, and the lockup latches add
   none (the scan simulation of rebuild-1). One load of all chains takes
   690 cycles, 27.6 us at 40 ns, and unloads the previous pattern.

In flat timing ``shift`` meets setup by +0.617 ns at the slow corner and
misses hold by 0.024 ns at the fast corner on the top's own scan paths
(flat-5). Only shift is constrained, and a capture cycle with ``scan_en``
at 0 under ``test_mode`` has no signed-off timing of its own. No test patterns
come with the block.

Memory BIST
-----------

Every SRAM runs March C- on its BIST port with a solid and then a
checkerboard background, one operation per ``clk`` cycle, all 17 in
parallel. That is 20 x 512 = 10,240 operations, and the 256-word weight
macro skips the upper half of the addresses. ``bist_done`` rises 10,254
``clk`` cycles after ``bist_start`` (signoff-6), about 89.0 us at 8.68 ns,
against the specification's 12,000. To run the test (*Torpoint-ZIC
Interface*, section "Memory BIST"):

#. Assert both resets, set ``bist_mode`` to 1 with ``test_mode`` and
   ``scan_en`` at 0, and hold the resets for at least 160 ns with ``clk`` at
   8.68 ns and ``ring_clk`` at 40 ns.
#. Release both resets.
#. At least 4 ``clk`` cycles after the release of ``rst_n``, raise
   ``bist_start`` and hold it for at least 3 ``clk`` cycles. It is
   synchronized inside, and the test runs once per ``rst_n``.
#. Wait for ``bist_done``, which stays 1 until ``rst_n``. ``bist_fail`` is
   then final and is the OR of the sticky fail flags of all 17 macros.
#. Read ``BIST_RESULT`` (address 0x20) of each node over the ring to find
   the failing macro.

.. table:: BIST groups and their fail bits in ``BIST_RESULT``

   ==========================  =========  ============================================================
   controller                  ring node  macros and fail bits
   ==========================  =========  ============================================================
   top                         0          ``u_beamformer/u_weights`` bit 1, ``u_history/u_hist0`` to
                                          ``u_hist3`` (seats 0 to 3) bits 2 to 5
   ``u_zone0`` to ``u_zone3``  1 to 4     ``u_coef0`` to ``u_coef2`` (references 0 to 2) bits 1 to 3
   ==========================  =========  ============================================================

Bit 0 of the top's ``BIST_RESULT`` is ``bist_done``: set when the top's
controller and all four zones' controllers have finished. Bit 0 of a zone's
``BIST_RESULT`` is set when that zone's controller has finished
(*Torpoint-ZIC Interface*, section "Top node registers" and "Zone node
registers"). A read is the packet of the bytes C, 0x20, 0x00 and 0x00, where C
is the node number times 0x20 plus 1 (0x01 for the top, 0x21, 0x41, 0x61
and 0x81 for zones 0 to 3). It leaves ``ring_out`` 5 ``ring_clk`` cycles
later with status 0x01 in byte 3 and the result in byte 2. ``BIST_RESULT``
answers in ``bist_mode``, while ``STATUS`` answers BUSY. Memory contents are
not defined after the test, and the reset that ends ``bist_mode``
initializes them.


Neighbours
==========

The block's constraints expect the delays below outside it. Every delay is
counted from the mean arrival of the clock at the top's own registers, not
from the clock pin. At the slow corner that arrival is 4.421 ns after the
``clk`` pin (top-route-13). Your registers on these paths must therefore see
``clk`` near that time.

.. table:: Port timing outside the block (top's constraints, every mode, minimum delays 0 ns)

   =========================================  ============  =================  =================
   ports                                      clock         input delay        output delay
   =========================================  ============  =================  =================
   ``fb_in_*`` inputs, ``fb_out_ready``       ``clk``       3.5 ns
   ``fb_in_ready``, ``fb_out_*`` outputs      ``clk``                          3.5 ns
   ``ring_in_*``, ``ring_out_*``              ``ring_clk``  18 ns              18 ns
   ``scan_in``, ``scan_out``                  ``clk``       see below          see below
   ``rst_n``, ``ring_rst_n``, ``bist_start``  none          8.68 ns, no hold
   ``bist_done``, ``bist_fail``               none                             8.68 ns, no hold
   =========================================  ============  =================  =================

The scan budget is the zones' 40% of the period less 2.0 ns for the wire
from the hub: 14 ns in ``shift`` and 1.47 ns in the other modes.
The inputs were timed with an ``sg13g2_buf_4`` as their driver and the
outputs with a 10 fF load, and the constraints limit each driver inside to
300 fF. A larger load on an output needs a buffer on your side. Each port
has a buffer inside (signoff-6). ``fb_in_ready`` and ``fb_out_valid`` come
straight from flops, and a transfer takes place at each ``clk`` edge at
which valid and ready are both 1 (*Torpoint-ZIC Interface*, sections
"Input" and "Output"). The ring's master must not start a packet within
three ``ring_clk`` cycles of the previous packet's byte 0 (section
"Packets"). ``test_mode``, ``scan_en`` and ``bist_mode`` come from the
tester and stay constant within a mode.


Rebuilding the block
====================

``make all`` rebuilds every result from a clean checkout. The flow stages
are ``make LEVEL-STAGE`` for ``zone`` and ``top`` and the stages ``synth``,
``floorplan``, ``place``, ``cts``, ``route``, ``eco``, ``final`` and
``antenna``. A stage
reruns when the content of its inputs changes, not their dates, and
``make top-grt`` stops after global routing to judge a change. The zone's
views (LEF, GDS and one Liberty view a corner, each written in a session of
its own) are timed on the sign-off command's extraction of the final
database, one SPEF a corner.

``make signoff`` builds both levels and the hand-off views, runs the
sign-off command on both levels and their MBIST and nominal-rate configurations, then
every own check, and prints one summary table
(``build/signoff-all/summary.txt``). Steps that do not depend on each other
run side by side (``scripts/signoff_all.sh``): the top's build beside the
zone's sign-off, and the top's sign-off beside flat timing and the own
checks, at ``NUM_CORES`` threads for the builds and the top's sign-off and
4 (``SIDE_THREADS``) beside them. From an empty build folder it took
5 h 22 min at ``NUM_CORES=8`` (release-1.2).

The project's own checks are ``make zone-check``, ``top-check``,
``top-edge-area``, ``xcheck``, ``broadcast-check``, ``scan-sim``,
``flat-timing``, ``top-opening``, ``top-hub``, ``handoff-check``,
``bist-faults``, ``antenna-edge``, ``antenna-zone`` and ``antenna-verify``,
each with a ``-spoiled`` twin that must fail where it has one. ``make antenna-edge`` runs a stricter copy of the
kit's antenna deck on the top's GDS, which holds the zones' and the SRAMs'
layouts, so that the metal inside them is counted and a diode or driver
counts only from the metal level that joins it. It fails on a marker at any
gate but those of fill and tie cells, and its spoiled twin removes the
ECO's diodes beside the zones' and SRAMs' pins. ``make antenna-zone`` runs
the same deck on the zone's own GDS alone, and its spoiled twin removes the
zone's diodes beside its SRAMs' pins and its input ports. ``make drc-extra-zone`` and
``make drc-extra-top`` run the sign-off command's DRC with the kit's extra
rules, which a release of this size leaves out, and take hours.
``make drc-min-area`` measures each minimum-area marker of such a run again
on the top's own GDS. ``make drc-extra`` runs the kit's extra deck,
unchanged, on windows of the top's hand-off GDS (``scripts/drc_windows.py``):
cores of 400 um, each clipped out of every level with a halo of 60 um and
checked in deep mode, six windows at a time. Only markers that touch a
window's core count, and a window that does not finish is an error. The
whole top needs about 7 h, and ``DRC_EXTRA_STOP`` (s) ends the run earlier.
``make drc-extra-windows-spoiled`` draws a Metal3 violation across the line
between two windows and must fail with exactly one M3.d marker. Note that a
window cannot hold the latch-up and abutted-tie rules (LU, pSD.e to pSD.g)
along the standard-cell rows (drc-extra-4). ``make drc-extra-whole`` runs
the kit's own DRC driver on the whole GDS (``scripts/drc_extra.py``), and
``make drc-extra-spoiled`` runs it on a drawn violation, which must fail. ``make power-baseline`` runs the
sign-off command's power check alone on both levels with both workloads and
splits each run by unit and frame phase (run power-1).

ECO
---

The ECO stage repairs the routed and filled database in three rounds at
the zone and two at the top. Each
round runs the sign-off command's parasitics check alone on its input
database and times on the SPEF files that it writes. It first puts a buffer
on each output port that logic drives directly, then parts each net over
0.25 pF into a tree: loads that spread over more than 500 um, or whose pins
alone pass half the target, are grouped, each group gets a buffer near it,
and long runs get repeaters (``flow/common/eco_split.tcl``). A clock net
over 300 fF whose wire outweighs its pins is parted among copies of its
driver on the same input net, so that no sink changes depth in the tree.
In the zone, the first round also puts an antenna diode on the nearest free
site to each signal input port, so that the port's net has a diffusion
inside the zone next to its pin, and repair_design then buffers the nets
still over the slew and capacitance limits. Each round repairs setup by
sizing and hold by buffers, and reroutes only the nets whose cells changed.
If the router stops, it routes every net again from its guides. At the top,
hold is repaired against the earliest change of each zone output that the
zones' port budgets allow (``flow/common/eco_budgets.tcl``).

After the hold repair, the last round of each level puts an antenna diode on
the nearest free site to each SRAM input, each zone input pin, each top gate
that a zone drives and, in the zone, each signal input port, unless the net
already has a diode within 20 um of that site (``::zic_pin_diodes``). Nets of
tie cells are left alone. The wires inside an SRAM take up to 41% of the
kit's antenna limit on its address pins, and a diode counts only from the
metal level that joins it, so the diode must sit at the pin rather than
anywhere on the net. Because the diodes are placed after the last repair,
a buffer that a repair adds on a zone's output also gets its own, and no
later split of a net can part a diode from its pin. Each round
fills again without decap cells, whose Metal1 breaks the kit's spacing rules
next to routed wires.

Antenna stage
-------------

After the final stage each level has an antenna stage (``make zone-antenna``,
``make top-antenna``, ``scripts/antenna_stage.sh``), which the hand-off
views and ``make signoff`` build on. It runs the stricter antenna check of
``make antenna-zone`` or ``make antenna-edge`` on the level's final GDS and,
while a gate breaks the rule, a repair round:

#. ``scripts/antenna_plan.py`` reads each failing gate with its ratio on each
   metal level, takes the level with the largest ratio, and the piece of the
   gate's net that reaches the gate's input pin through that level and those
   below it. At the top, a gate inside a zone is reached through the zone
   pin that its net enters by. Of a cell's input pins it takes the one whose
   piece gives the gate's ratio. It puts a diode on the nearest free site
   whose pin lies under a Metal2 wire of that piece, on the wire's track, so
   that a via straight down joins it on that level; with the largest ratio
   on Metal3 or above, a site under a Metal3 wire of the piece may stand in.
   One diode serves every failing gate on one piece.
#. ``flow/common/antenna_repair.tcl`` places the diodes (``antenna_fix_R_N``,
   round R) and routes their nets again from their guides on the routed
   database; the other wires stay.
#. The plan is read back against the routed wires, and each diode is
   reported joined or not on its level (``make antenna-verify``; its
   spoiled twin asks for each diode to be joined through Metal1 alone and
   must fail).
#. The final stage runs again, and the check with it.

The stage passes when the check passes. It fails when the check cannot run,
when the router leaves a violation, when a gate has no pin of the level's
own to join a diode to (a gate inside a zone on a net of the zone's own, or
inside an SRAM), or when the check still fails after three rounds
(``ANTENNA_ROUNDS``). Each round's check, plan and logs stay in
``build/LEVEL/antenna_stage``. The check counts a diode only from the metal
level that joins it, so the ECO's diodes beside the pins do not cover a
long Metal2 run that the router joins to them through Metal3.


Known misses
============

Every miss stands with its figure in the pending list (``signoff/pending``).
In release 1.2 they are these.

.. list-table:: Known misses
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - figure
     - run
   * - the kit's extra DRC rules at the top
     - Not part of a release run. On release 1.2's top the main-rule decks
       of that configuration are clean. The sign-off command runs the extra
       deck flat on one thread, and it did not finish within 5 h 5 min
       (drc-extra-2). The kit's own driver in deep mode did not finish
       within a session either (drc-extra-3: stopped after 3 h 46 min in
       the deck's layer derivations, before its first rule, with no marker).
       On windows of 400 um (drc-extra-4) the deck finished 76 of 108
       windows in 4 h with no marker, every window of the top's own layout
       among them. The 32 windows left out lie in the zones, and the whole
       top needs about 7 h. One M3.d marker
       (0.114 um2 of Metal3) inside ``u_zone1`` comes from the sign-off
       command's copy of the top, which keeps only part of each zone and
       leaves out two vias beside the Metal3 rectangle. In the top's GDS the
       polygon is 0.1459 um2 (limit 0.144). The zone passes all 862 rules in
       its own run.
     - drc-extra-1, drc-min-area-1, drc-extra-2, drc-extra-3, drc-extra-4
   * - density
     - not judged by the block: it carries no fill (section "Views")
     -
