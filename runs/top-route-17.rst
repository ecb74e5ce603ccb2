============
top-route-17
============

The top to GDS from synthesis on the zone of zone-route-11, with the ECO
of commit afda671: the last of the two rounds puts an antenna diode beside
each SRAM input, each zone input pin and each top gate that a zone drives
(``::zic_pin_diodes``). Built by ``scripts/signoff_all.sh`` (top-build
step, ``make -o zone-views top-final NUM_CORES=8``) from 18:30 to 19:15 UTC
on 2026-12-27, on a replaced machine with an empty build folder.

Figures
=======

Stage times on 8 threads (``build/zic_top/times.log``), in seconds::

  synth 24  floorplan 7  place 260  cts 169  route 876  eco 465  final 50

Global routing ended without overflow (Metal2 16.15%, Metal3 18.76%, Metal4
3.28%, Metal5 5.68%); no incremental route stopped, so the full route of
``flow/zic_top/fastroute_notch.tcl`` was not needed. Detailed routing and
both ECO reroutes ended with no violation.

The ECO read sign-off's parasitics of each database it repaired::

  round 1 start (routed)   setup -0.068 ns  hold -0.007 ns
  round 1                  6 output ports buffered, 54 buffers on 35 nets,
                           77 instances changed, 135 nets rerouted
  round 1 end (flow)       setup +0.137 ns  hold +0.041 ns
  round 2 start            setup +0.066 ns  hold +0.031 ns
  round 2                  7 buffers on 8 nets; 1,668 pins checked, 936 with
                           a diode nearby, 399 diodes added; 407 instances
                           changed, 367 nets rerouted
  round 2 end (flow)       setup +0.138 ns  hold +0.039 ns

Of the 399 diodes, 391 lie within 57 um of their pins. The other 8 are 218
to 238 um from zone input pins on the zones' inner edges (``test_mode`` of
each zone, ``ring_in_frame`` and ``ring_rst_n`` of two), where no row lies
nearer, so the nearest free site was that far. Those nets were new, made by
the first round's buffer trees, and the zone's own diode beside each input
port stands inside the zone next to the pin. The 8 far diodes add nothing
but their area.

The final database has 32,484 placed cells of the top's own
(``scripts/cell_count.py``, antenna cells left out) against 32,243 in
top-route-16, and 1,332 antenna cells; its MD5 is 0c7057e0. Sign-off is
run signoff-14.

.. image:: images/zic_top_final.png
   :width: 400
