============
top-route-15
============

The top to GDS on the zone of zone-route-8 and the RTL of commit 1f803ef,
with the flow of release 1.2. It was built twice with the same sources on
8 threads.

The first build ran in the same make as the zone (``make top-final
NUM_CORES=8`` from 22:47 UTC) and finished at 01:22. That make had keyed
the top's stage stamps on the zone's views as they were before the zone
was rebuilt, so the next make (``make -o zone-views handoff-top
handoff-lists``) found the stamps stale, cleaned the top and built it
again, finishing at 02:58. This is why ``make signoff`` writes the zone's
views in a make of its own before the top's, and a build of both levels
must be started that way (``make zone-views``, then ``make top-final``).
The two builds gave the same databases from the detailed route on (the
flow's hashes of ``5_2_route``, ``5_3_fillcell`` and ``6_1_fill``: 10bba19d,
8e4bdc73, 63f80aad); only the global route's database differed. The final
database's MD5 is b5c73239.

Figures
=======

Stage times of the second build (``build/zic_top/times.log``), in seconds,
beside the zone's sign-off::

  synth 43  floorplan 13  place 506  cts 357  route 2,724  eco 520  final 88

Global routing had no overflow (Metal2 16.20%, Metal3 18.83%, Metal4
3.19%, Metal5 5.70%), and detailed routing converged to no violations.

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup +0.016 ns  hold +0.046 ns
  round 1 end (flow)       setup +0.115 ns  hold +0.069 ns
  round 2 start            setup +0.029 ns  hold +0.047 ns
  round 2 end (flow)       setup +0.118 ns  hold +0.069 ns

The final database has 32,145 placed cells of the top's own
(``scripts/cell_count.py``) against 32,812 in release 1.2. Sign-off is run
signoff-12.

.. image:: images/zic_top_final.png
   :width: 400
