============
zone-route-1
============

A first clock tree and global route of the zone of zone-place-3, with the
flow's stock clock-tree and routing steps (``make zone-cts zone-route``). It
failed, and showed what the next runs must change.

The clock tree built (CTS-0098 for ``clk`` and ``ring_clk``), and its timing
repair found 387 setup and 368 hold endpoints. The first global route had no
overflow::

  Metal2          145458         69208           47.58%             0 /  0 /  0
  Metal3          254941         89332           35.04%             0 /  0 /  0
  Total          1190970        292391           24.55%             0 /  0 /  0

The timing repair after global routing then spent 965 s on the wrong paths::

  final |  11 |  398 |  124 |  0 |  180 |  +0.2% |  -2.895 |  -28.5 |  -14.4 |  21 | u_ring_node/ring_out_frame$_DFF_PN0_/SCD
  [WARNING GRT-0304] Fail to restore routing segments from guides for net net3358.
  [ERROR GRT-0116] Global routing finished with congestion.

The worst endpoint is a scan input behind a lockup latch. The stages after
placement read the constraint file that the floorplan wrote, from before the
lockup latches existed, so the latches' exceptions are missing there and
repair chases false paths; the placement stage already reads the mode's own
file again. After the repair the incremental route failed on one net whose
tie pin its guides no longer covered.

For the next run: read the mode's constraint file again at the clock tree
(with the tree marked as built, so that the port budgets count from the mean
clock arrival, and the flow's own repair after the tree skipped in favour of
one after the file is read) and before global routing, then route again.
The figures of this run are not used elsewhere.
