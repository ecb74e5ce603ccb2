============
top-route-16
============

The top to GDS on the zone of zone-route-10 and the RTL of commit 1f803ef,
with the ECO of commit 7e3e788 (buffer trees with repeaters along each
routed wire, port buffers) and the global routing rule of commit 03d15b1.
The zone's views were written by ``make zone-views`` (the zone-build step
of ``make signoff``, from 06:43 UTC on 2026-12-27); the top was built from
synthesis on them on 8 threads.

Three starts
============

1. ``scripts/signoff_all.sh`` (commit 7865464) built the top from 06:46.
   Its global routing stopped at 07:05 (GRT-0116): the full route had no
   overflow, but the incremental route after the repair at global route
   (131 design-repair buffers, 6 setup buffers and 74 hold buffers) ended
   with one overflow in two gcells at the notch's west edge (x 2664 to
   2671 um, y 1771 to 1786 um; capacity 4, usage 5; clk, fb_in_data[6] and
   fb_in_data[8]). The input stream's pins sit on that edge at 2.52 um
   pitch; above the notch's corner (2665.44, 1776.96) the gcell column
   holds only 1.44 um of die, and those nets run down it to loads below
   the corner (``clk`` to ``delaybuf_63_clk`` at (2665.0, 1750.1), the hold
   buffers of ``fb_in_data[6]`` and ``[8]``). The rest of that make's
   steps did not run; its zone lane went on.
2. Commit 6ab2019 gave Metal2 and Metal4 no reserve along the pin row by a
   region adjustment, restarting the top from its route stage at 07:17.
   It stopped the same way: a region adjustment only lowers capacity.
3. Commit 03d15b1 routes every net globally again, with the flow's
   congestion iterations, where an incremental route ends with overflow,
   and that route must end without overflow
   (``flow/zic_top/fastroute_notch.tcl``, in global routing and in the
   ECO). From 07:22 the full route after the repair ended without
   overflow, and the build went on to GDS (``make -o zone-views top-final
   NUM_CORES=8``, ended 08:14).

Figures
=======

Stage times of the third start (``build/zic_top/times.log``), in seconds;
synthesis, floorplan, placement and the clock tree are the first start's::

  synth 42  floorplan 12  place 561  cts 304  route 1,656  eco 419  final 67

The eco figure is the second round alone; both rounds with their
parasitics runs took about 16 minutes. Global routing before the repair
had no overflow (Metal2 16.38%, Metal3 19.10%, Metal4 3.09%, Metal5
5.38%), and detailed routing converged to no violations.

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup +0.096 ns  hold -0.003 ns
  round 1                  4 output ports buffered (scan_out[24], [25],
                           [27], [30]), 45 buffers on 28 nets,
                           55 instances changed, 93 nets rerouted
  round 1 end (flow)       setup +0.145 ns  hold +0.046 ns
  round 2 start            setup +0.079 ns  hold +0.037 ns
  round 2                  7 buffers on 7 nets, 20 nets rerouted
  round 2 end (flow)       setup +0.157 ns  hold +0.035 ns

The final database has 32,243 placed cells of the top's own
(``scripts/cell_count.py``) against 32,145 in top-route-15, and its MD5 is
1dbb3f51. Sign-off is run signoff-13.

.. image:: images/zic_top_final.png
   :width: 400
