===========
top-route-6
===========

The top to GDS on zone-route-7's final views, run by ``make top-final
NUM_CORES=8`` with the flow of commit 4123951 (two ECO rounds on sign-off's
parasitics, without repair_design at the top; the five SRAMs on the
register tree). Synthesis to GDS took 36 minutes; detailed routing 20.

The clock tree stage moved the five SRAM clock pins to register leaves
(35.6 to 65.4 um from each pin). After the tree's repair, hold held by
+0.101 ns. Global routing had no overflow (9.41% of all resources; Metal3
19.50%, Metal5 5.61%); its repair ended at +0.194 ns setup on the router's
estimates.

The ECO's two rounds, each on sign-off's parasitics of its input::

  round 1: ECO start  setup +0.150  hold -0.061; 28 split buffers on 70 nets
           over 0.25 pF (the rest on ports or clock nets under 0.3 pF),
           54 hold buffers; 79 instances changed, 158 nets rerouted
  round 2: ECO start  setup +0.154  hold +0.033; 6 split buffers;
           6 instances changed, 12 nets rerouted

``make top-check``::

  Utilization 60.1% (cells 554152 um2, macros 8825001 um2, core 15612807 um2)
  channel between u_zone0 and u_zone1 is 29.76 um wide (at most the specification's 30 um)
  Checked 96 items, 0 failed

The sign-off of this database is signoff-3.
