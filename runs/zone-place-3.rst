============
zone-place-3
============

The zone of zone-place-2 with the flow's timing repair after detailed
placement (``place_repair_timing``), which reads the mode's constraint file
again so that the lockup latches' exceptions hold. The RTL is unchanged.

::

  Iter    | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
    final |       1 |      36 |       10 | ... |    0.002 |        0.0 |        0.0 |      0

Read afterwards with the mode's file and placement parasitics::

  worst slack max -0.076
  worst slack min 0.015
  tns max -0.235
  Startpoint: g_lane[0].u_lane/a_im_q[4]$_DFF_P_
  Endpoint: g_lane[0].u_lane/im_low_q[26]$_DFF_P_
                                    -0.076   slack (VIOLATED)

The repair resized 36 cells and added 10 buffers in the lane's multiplier
stage, and the worst path is now 0.076 ns short, inside the 5% target of
-0.43 ns. The two readings differ by the parasitic estimate of the check.
Utilization stays at 48.4%, the six chains hold 684 or 685 flops, and the
floorplan and scan check passed.

A six-cycle lane was also tried in the RTL. Its longest stage synthesized to
4.99 ns, but it added about 500 flops, and the zone's 4,590 scan flops no
longer fit six chains of 720. The four zones' chains and the top's own 3,476
flops leave no room for a seventh chain per zone within the specification's
32, so the three-cycle lane stays and the margin is listed as open.
