============
zone-route-9
============

The zone's ECO and final stages again, on zone-route-8's routed and filled
database (``5_3_fillcell.odb``), with the ECO of commit dd2082e: both
levels split heavy nets into the buffer trees of
``flow/common/eco_split.tcl`` and buffer output ports that logic drives
directly, and the zone's first round puts an antenna diode beside each
signal input port. Everything before the ECO is zone-route-8's, since no
input of those stages changed. Run by ``make zone-final NUM_CORES=8`` from
05:05 UTC on 2026-12-27. A first start of the same run, on commit 4945345,
was stopped in its first round: it left the clock net
``clknet_leaf_0_clk`` (362.8 fF, a leaf buffer about 300 um from two
SRAMs' clock pins) unsplit, and commit dd2082e gives such a net repeaters.

Figures
=======

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup -0.187 ns  TNS -12.968 ns  hold +0.062 ns
  round 1                  6 output ports buffered (scan_out[0] to [5]),
                           90 buffers on 75 nets, 168 input diodes,
                           266 instances changed, 354 nets rerouted
  round 1 end (flow)       setup +0.101 ns                  hold -0.014 ns
  round 2 start            setup -0.255 ns  TNS  -0.752 ns  hold -0.012 ns
  round 2                  25 buffers on 26 nets, 60 nets rerouted
  round 2 end (flow)       setup +0.329 ns                  hold +0.055 ns

The final database's MD5 is 165b5741.

The sign-off command's electrical check alone (``--only electrical``,
``build/signoff/s17_zone_electrical``) finds ``scan_out[5]`` buffered
(nothing fails under its pending row) and four pins over 300 fF at the
slow corner, all of them buffers that the second round put in::

  u_nlms/eco_tree_3215840/X     327.4 fF
  u_coef2/eco_tree_1415912/X    327.0 fF
  u_coef2/eco_tree_6915877/X    325.7 fF
  u_coef0/eco_tree_7315881/X    309.2 fF

Cause
=====

The first one drives a single load 545 um away on a Manhattan path, but its
routed wire is 1,447 um long: it runs round the SRAM stack to x = 820 um
and back. The second one's is 1,557 um. The ECO placed each repeater on the
nearest placeable site to a point of a Manhattan path from the driver to
its loads, which lies over the SRAMs, so the repeater ended next to the
driver with nearly all of the wire behind it.

Commit ff4ff6f places repeaters at even distances along each net's routed
wire (on the first net, at (820.8, 885.3) beside the stack), and gives the
zone a third ECO round that splits what sign-off's extraction of the
second round's result still has over the target. The views of this run
were not written, and no top was built on it.
