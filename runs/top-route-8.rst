===========
top-route-8
===========

Top-route-6's routed database with the ECO's buffer trees, run by ``make
top-final NUM_CORES=8`` with the flow of commit d2d2301. Synthesis to routing
are top-route-6's stages, whose stamps match this flow's keys (the
floorplan, grid and placement scripts are those of commit 4123951), so only
the ECO and the final stage ran. They took 8.4 and 0.9 minutes.

At the top the ECO's split now follows ``flow/common/eco_split.tcl``. It
counts a net's pin loads as well as its wire, so the zones' clock pins
(0.19 pF each) and the zones' ``test_mode`` pins count, and it takes ports as
drivers or loads. Loads that spread over 500 um, or whose pins pass half the
0.25 pF target, get a buffer for each group, and long runs get repeaters on
the nearest placeable site of a Manhattan path. A clock net whose wire
outweighs its pins is left to the tree.

The two rounds, each on sign-off's parasitics of its input::

  round 1: ECO start  setup +0.150  hold -0.061; 100 buffers on 84 nets over
           0.25 pF: 12 groups on test_mode (1,603 fF), 3 on the clock net of
           zones 0 and 2 (net19206, 532 fF), repeaters on 81 nets;
           158 instances changed, 297 nets rerouted
           ECO end    setup +0.224  hold +0.037 (flow's own extraction)
  round 2: ECO start  setup +0.153  hold +0.032; 50 buffers on 51 nets;
           50 instances changed, 98 nets rerouted, 0 routing violations,
           0 antenna violations
           ECO end    setup +0.213  hold +0.037 (flow's own extraction)

The repeaters on the port nets at the channel's south end land at the band
or in the top's region next to the net's other end, because the plain
channel has no site on the way (DR-28). They leave those nets as long as
before, and the second round adds one more on each of them.

``make top-check``::

  Checked 96 items, 0 failed
  FLOORPLAN PASS

``make top-edge-area`` (Metal2 to Metal5 minimum area, flat, at the 16 zone
edges)::

  edge area: 0 misses on 16 zone edges
