=============
zone-route-11
=============

The zone built from synthesis on a replaced machine with an empty build
folder, with the ECO of commit afda671: the last of the three rounds puts
an antenna diode beside each SRAM input and checks each input port's diode
again (``::zic_pin_diodes``). Run in ``scripts/signoff_all.sh``
(``THREADS=8``) from 18:03 UTC on 2026-12-27; the zone's build and views
ended at 18:30. A first start, with the diodes in every round (commit
a29020e), was stopped in its third round: on the second round, 167 pins
had lost their diode to the first round's later splits, and legalization
moved 142 of the new ones more than 20 um from their sites.

Figures
=======

Stage times on 8 threads (``build/zic_zone/times.log``), in seconds::

  synth 22  floorplan 7  place 106  cts 29  route 1,431  eco 498  final 35

The ECO read sign-off's parasitics of each database it repaired. Rounds 1
and 2 gave the same figures as in zone-route-10::

  round 1 start (routed)   setup -0.187 ns  hold +0.062 ns
  round 1                  90 buffers on 75 nets, 168 input diodes, 354 nets rerouted
  round 1 end (flow)       setup +0.132 ns  hold +0.071 ns
  round 2 start            setup -0.227 ns  hold +0.066 ns
  round 2                  16 buffers on 11 nets, 33 nets rerouted
  round 2 end (flow)       setup +0.333 ns  hold +0.069 ns
  round 3 start            setup +0.015 ns  hold +0.064 ns
  round 3                  2 buffers on 2 nets; 1,020 pins checked (465 SRAM
                           inputs off tie nets, 168 input ports), 117 with a
                           diode nearby, 516 diodes added; 468 nets rerouted
  round 3 end (flow)       setup +0.331 ns  hold +0.070 ns

Legalization placed the 516 diodes up to 110.5 um from their pins, and 142
of them more than 20 um beyond the nearest free site, along the SRAMs' pin
edges where the rows are full. The detailed route of round 3 ended with no
violation.

The final database has 35,116 placed cells (``scripts/cell_count.py``,
which leaves out antenna cells), as in zone-route-10, and 757 antenna
cells; its MD5 is f8b97062. The zone's sign-off on it is in signoff-14.
