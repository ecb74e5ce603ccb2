=============
zone-route-10
=============

The zone's ECO and final stages on zone-route-8's routed and filled
database (``5_3_fillcell.odb``), with the ECO of commit 7e3e788: buffer
trees and port buffers as in zone-route-9, repeaters along each net's
routed wire to the farthest load, each taking the loads behind it, an
antenna diode beside each signal input port, and a third round. Everything
before the ECO is zone-route-8's. Run by ``make zone-final NUM_CORES=8``
from 05:56 UTC on 2026-12-27 (commit 7e3e788); it ended at 06:41. A start
on commit ff4ff6f, whose repeaters ran along the wire to the point nearest
the centre of the loads, was stopped in its first round: on
``clknet_leaf_0_clk`` that point was 24 um from the driver.

Figures
=======

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup -0.187 ns  TNS -12.968 ns  hold +0.062 ns
  round 1                  6 output ports buffered (scan_out[0] to [5]),
                           90 buffers on 75 nets, 168 input diodes,
                           266 instances changed, 354 nets rerouted
  round 1 end (flow)       setup +0.132 ns                  hold +0.071 ns
  round 2 start            setup -0.227 ns  TNS  -0.890 ns  hold +0.066 ns
  round 2                  16 buffers on 11 nets, 33 nets rerouted
  round 2 end (flow)       setup +0.333 ns                  hold +0.069 ns
  round 3 start            setup +0.015 ns  TNS   0.000 ns  hold +0.064 ns
  round 3                  2 buffers on 2 nets, 6 nets rerouted
  round 3 end (flow)       setup +0.333 ns                  hold +0.070 ns

On ``clknet_leaf_0_clk`` the first round's repeater went on the wire
1,561 um long that runs round the SRAM stack to u_coef1's clock pins, and
took those two pins; the leaf's other three loads stayed on it.

The final database has 35,116 placed cells (``scripts/cell_count.py``)
against 35,093 in zone-route-8, and its MD5 is 233f1051.

The sign-off command's electrical check alone (``--only electrical``,
commit 7e3e788 with the four zone electrical rows still in
``signoff/pending``) passes every limit: no pin over 300 fF, slew or
fanout in any mode and corner, and ``scan_out[5]`` buffered. It failed only
on those four rows, under which nothing fails any more; they were removed.
The zone's whole sign-off on this database is in signoff-13.
