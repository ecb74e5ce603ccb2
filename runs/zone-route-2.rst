============
zone-route-2
============

The zone's clock tree and global route with the constraint fix that
zone-route-1 called for. The flow's own repair after the tree is skipped;
after the tree the mode's constraint file is read again with the tree marked
as built (so the port budgets count from the mean clock arrival and the
lockup exceptions hold), timing is repaired and the cells legalized. The
global-route stage reads the same file again first.

After the tree::

  final |  1 |  103 |  24 |  0 |  29 |  +0.1% |  0.006 |  0.0 |  0.0 |  0 | u_nlms/g_power\[18\].entry\[31\]$_DFF_PN0_/D
  final |  0 |  218 |   0 |  +0.3% |  0.030 |  0.000 | bc_beams_q[81]$_DFF_P_/D

Setup holds by 6 ps and hold by 30 ps after the tree, with placement
parasitics.

The first global route had no overflow::

  Metal2          145458         68614           47.17%             0 /  0 /  0
  Metal3          254941         87647           34.38%             0 /  0 /  0
  Total          1190970        278615           23.39%             0 /  0 /  0

With global-route parasitics the lane's stage reads worse, and the repair
could not close it::

  final |  9 |  340 |  125 |  0 |  151 |  +0.2% |  -0.876 |  -24.2 |  -11.1 |  21 | g_lane\[0\].u_lane/im_low_q\[24\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 110 hold buffers.

The incremental route after the repair succeeded this time (zone-route-1
failed there with GRT-0116). Antenna repair then ran in rounds (84, 38, 3 and
then 0 violations, with jumpers and diodes), and the stage wrote its database
after 51 minutes (3,102 s, 3.4 GB), most of it in the timing repair and the
antenna rounds::

  5_1_grt                         3102           3447 d9f62215cfc501898496

The -0.88 ns in the lane at global route is the multiplier stage that
zone-place-3 closed with 76 ps to spare before the tree. Global-route
estimates read slower than extracted parasitics on this kit, so the figure
needs an extracted reading after detailed routing before the lane is changed
again; the six-cycle lane is held back by the scan budget (zone-place-3).

Not run: detailed routing, extraction, sign-off timing, DRC.
