============
zone-route-8
============

The zone to GDS on the RTL of commit 1f803ef, whose ring node gains the
top's ``W_CMD`` mend. The zone's node has no ``W_CMD``, and its logic is
unchanged, but any edit of ``rtl/zic_ring_node.sv`` moved the zone's
synthesis. Trial syntheses in scratch folders showed it: the unchanged RTL
gave release 1.2's count of 26,582 cells again, one blank
line in the node or an unused port gave the same cell count, and every
change that declared a new signal gave another count (26,571 to 26,688
cells), since ABC's result follows the order of the
netlist.
The flow, the constraints and the sign-off configuration are those of
release 1.2. Run by ``make top-final NUM_CORES=8`` from 22:47 UTC, which
built the zone and its views first.

Figures
=======

Stage times on 8 threads (``build/zic_zone/times.log``), in seconds::

  synth 36  floorplan 10  place 178  cts 40  route 2,267  eco 851  final 57

After the clock tree 852 hold buffers were inserted. Global routing had no
overflow (Metal2 44.25%, Metal3 34.24%, Metal4 17.83%, Metal5 9.04%), and
detailed routing converged to no violations.

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup -0.187 ns  TNS -12.968 ns  hold +0.062 ns
  round 2 start            setup -0.290 ns  TNS  -0.670 ns  hold +0.027 ns
  round 2 end (flow)       setup +0.300 ns                  hold +0.056 ns

The final database has 35,093 placed cells (``scripts/cell_count.py``)
against 34,941 in release 1.2, and its MD5 is fbfba436.

Sign-off (run signoff-12) finds four output pins of the ECO's second-round
split buffers over the 300 fF limit (318.1 fF at most) and ``scan_out[5]``
driven straight by a register that also feeds logic. Both are listed in
``signoff/pending``. The ECO's rounds are fixed at two and nothing extracts
the second round's result before the final stage, and the zone's ECO does
not buffer output ports as the top's does. Either fix changes the zone's
layout and views, and so rebuilds the top. Neither was made here.

.. image:: images/zic_zone_final.png
   :width: 400
