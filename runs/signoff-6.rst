=========
signoff-6
=========

The top's whole sign-off on top-route-9, with the zone's report of
signoff-5 for the levels check, and the top's MBIST power configuration::

  signoff run signoff/zic_top.toml -j 8 --record
  signoff run signoff/zic_top_mbist.toml -j 3 --only power,ir

::

  SIGNOFF OPEN zic_top (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, faults, record

The port buffer item of signoff-5 passes. Electrical stays open on
capacitance alone: 30 pins over 300 fF at the slow corner, 22 at the
typical and 19 at the fast one, none over the slew limit. Twenty-nine are
the port wires of the zones' scan, ring and BIST pins (DR-28), worst
``eco_tree_3020485/X`` at 532.7 fF and the port ``scan_in[21]`` at
457.3 fF; the last is ``clkbuf_2_0_1_clk/X`` at 344.1 fF. The ECO's
reroute moved the port wires, so the worst pins differ from signoff-5
(501.3 fF at ``eco_tree_520457/X``), while the count stays 30.

Timing on the zone's views (ns)::

  mode   corner  setup    hold
  func   slow    +0.130   +0.139
  func   fast    +2.874   +0.031
  shift  slow    +0.822   +0.139
  shift  fast    +5.781   +0.031
  mbist  as func

Setup reads 0.056 ns better than in signoff-5 (+0.074 ns); the two worst paths were not compared.
Power is 196.4 mW in func and 204.9 mW in mbist, and the IR drop 0.946% in both.

DRC (the kit's main rules, 39 minutes) and LVS passed. The run took 48
minutes in all, beside the flat run and the MBIST power run. ``--record``
wrote the top's new figures into ``runs/signoff.csv``: setup +0.130 ns,
hold +0.031 ns, 557,266 um2 of cells and 2,296,540 um of wire (557,188 um2
and 2,298,640 um in signoff-5).
