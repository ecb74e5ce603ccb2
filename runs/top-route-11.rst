============
top-route-11
============

The top rebuilt from synthesis on commit 7feaeb9, on a new machine with an
empty build folder, by ``make zone-views NUM_CORES=8`` and then
``make -o zone-views top-final NUM_CORES=8``. The zone under it came out
byte-identical to zone-route-7 again (MD5 32baa31c of ``6_final.odb``); its
stages took 48 s (synthesis), 13 s, 195 s, 62 s, 3,575 s (routing), 1,439 s
(ECO) and 72 s. The top's took 61 s, 18 s, 645 s (placement), 428 s (clock
tree) and 3,748 s (routing) before its ECO.

Cause
=====

signoff-8 and flat-7 on top-route-10 left five misses at the top:

* setup in ``shift``, -0.054 ns on five ``rst_n`` paths through the test
  bypass into ``u_node/status_copy``, which the ECO never timed because it
  reads the functional constraints, where ``test_mode`` is 0;
* four clock-tree buffers over 300 fF, which the ECO's split leaves to the
  tree because their load is mostly wire, and one clock pin at 189.85 ps of
  slew at the typical corner;
* ``zo_valid`` over its 3.5 ns output budget at every zone (by up to
  2.068 ns): besides its hub register it forms the egress's ``take``, and
  with only the whole path timed the repair left the top's share at up to
  5.6 ns while the zones drove early;
* ``u_hist3``'s read path at +0.093 ns against the 0.3 ns SRAM margin,
  because nothing in the flow asked for the margin;
* the hub's R2-to-zone paths 774 to 1,490 um on average, because R2's hold
  multiplexers stayed 700 um east of the column.

Changes
=======

* ``flow/zic_top/hub.tcl``: a cell that drives a column flop's ``D`` and
  nothing else joins the column, and one level further a cell that drives
  only such a cell.
* ``flow/zic_top/clock_nets.tcl``, called from ``post_cts.tcl`` after the
  SRAM clock moves and before the zones' chains are balanced, and once more
  after: each clock net whose load in the placement estimate, with a 45%
  margin on its wire, passes 250 fF is repeated in the tree. Far loads go
  behind one buffer halfway to them where the wire outweighs the pins, and
  the loads are halved behind two buffers where the pins outweigh the wire.
* ``flow/common/eco_split.tcl`` (the top's ECO only): after the splits,
  setup is repaired once more with ``test_mode`` at 1 and the functional
  period, then the ECO goes on in the functional mode.
* ``constraints/zic_top_func.sdc``, read only by the flow
  (``ZIC_IN_FLOW``): every zone output pin on ``clk`` starts a path at
  8.68 - 0.26 - 3.5 = 4.92 ns, its latest arrival under its budget, and the
  SRAMs' late cell derate is 1.10 instead of 1.05 (about 0.32 ns on a 6.4 ns
  read). Sign-off reads the mode files without these lines.

A trial on early zone views (from the zone's placement), in a build folder
of its own, went as far as the clock tree stage before the build, to see the
hub and the clock nets; its zone views had the unbuilt zone's whole clock
net on ``clk`` and ``ring_clk`` (6 pF), so its clock balance could not be
judged. The same trial on the final zone views then ran the clock tree stage
to its end: 33 repeaters, no net left over, zones' pins 2.863 to 2.931 ns
against 2.883 ns.

Build
=====

Placement and clock tree::

  hub: 146 input cells join the column flops
  hub: 1170 cells, column of 298 at x = 1234.7 to 1430.3 um, egress of 872
       at x = 1432.3 to 1648.9 um, rows 1678.0 to 1876.0 um
  clock nets: 25 repeaters
  clock nets: left over the target: clknet_6_13_0_clk_regs 286.2 fF (farthest load 453 um away)
  post_cts: u_zone0/clk 1.904 -> 2.929 ns with 10 buffers, target 2.889 ns
            (top registers 4.581, zone insertion 1.693)
  post_cts: u_zone3/clk 2.138 -> 2.861 ns with 7 buffers, target 2.889 ns
  repair after the tree: setup +0.160 ns, worst endpoint u_egress/entry[72] D

The one net left over found no placeable site in the middle half of its
path; sign-off's extraction put it under the limit (below).

Global route: no overflow on any layer (Metal3 19.2%, Metal5 6.1% of the
whole die), setup +0.158 ns after its repair. Detailed routing ended with
no violation.

ECO, round 1, on sign-off's parasitics of the routed database::

  ECO start  setup +0.043  hold +0.043
  clock balance: zones at 2.799, 2.919, 2.793, 2.778 ns against 2.733 ns:
                 -1, -2, -1, +0 chain buffers
  20 nets over 0.25 pF; 40 buffers on 28 nets; 5 output ports buffered
  setup with the test bypasses on: +0.043 before, +0.087 after
  46 instances changed, 78 nets rerouted
  ECO end    setup +0.136  hold +0.062 (flow's own extraction)

ECO, round 2::

  ECO start  setup +0.090  hold +0.040
  clock balance: zones at 2.692, 2.729, 2.681, 2.782 ns against 2.739 ns
                 (top registers 4.431 ns): +1 chain buffer on u_zone2
  2 nets over 0.25 pF; 7 buffers on 8 nets
  setup with the test bypasses on: +0.090 before and after
  8 instances changed, 16 nets rerouted
  ECO end    setup +0.137  hold +0.062

The rounds took 1,031 s and the final stage 135 s.

Checks on the final database
============================

``make top-check`` (96 items) and ``make broadcast-check`` pass. The hub
report still fails its 20% rule::

  zone      pins  mean path um  max path um  mean routed um  repeaters
  u_zone0    144        1191.2       3296.0          1848.2          6
  u_zone1    144         737.4       2515.1          1149.8          4
  u_zone2    144        1352.6       3507.1          1848.2          6
  u_zone3    144         783.8       2769.0          1094.9          4
  hub-report: the zones' mean paths differ by 60.5%, over 20%

The input multiplexers now stand in the column, but the cause was not
they alone. One R2 net, traced on the final database::

  u_zone0/bc_beams[10] (939,1638) <- wire20716 buf_8 (1420,1892) <- wire18307 buf_8 (1469,1892)
    <- place17660 buf_2 (1708,1892) <- R2 u_broadcast/bc_beams[10] (1396,1752)
  u_zone1/bc_beams[10] (1726,1638) <- place17660 buf_2 (1708,1892) <- R2 (1396,1752)

The two pins stand 393 and 394 um from the hub, alike, but the repair after
placement put the net's first buffer 312 um east, beside zone 1's pin, and
hung the western zones behind it. The next build should give each R2 net
its tree at the hub itself (one buffer per zone leg, placed at the hub
before the repair, which then leaves them), so that the legs are alike by
construction. This was found after the build and not tried.
