=========
signoff-5
=========

The whole sign-off of both levels on the databases of rebuild-1, with
commit 585170f's configuration and pending list, and both MBIST power
configurations::

  signoff run signoff/zic_zone.toml -j 6 --record
  signoff run signoff/zic_top.toml -j 8 --record
  signoff run signoff/zic_zone_mbist.toml -j 2 --only power,ir
  signoff run signoff/zic_top_mbist.toml -j 3 --only power,ir

::

  SIGNOFF PASS zic_zone: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN zic_top (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, faults, record

The zone took 59 minutes (DRC 55 of them, beside the top's flow), the top
41 (DRC 37). Every figure that ``--record`` writes came out as in
signoff-3 and signoff-4, so ``runs/signoff.csv`` is unchanged. This is
the first whole run of the top whose only miss is on the pending list.

Timing, worst over the three modes (ns)::

  level  corner  setup    hold
  zone   slow    +0.068   +0.108
  zone   fast             +0.045
  top    slow    +0.074   +0.142
  top    fast             +0.032

The top's electrical check is open on two items:

* Capacitance: 30 pins over 300 fF at the slow corner, 26 at the typical
  and 19 at the fast one. Twenty-nine are the port wires of the zones'
  scan, ring and BIST pins (DR-28), worst ``eco_tree_520457/X`` at
  501.3 fF and the port ``scan_in[13]`` at 435.7 fF. The last is the
  clock buffer ``clkbuf_2_0_1_clk/X`` at 344.1 fF. No pin is over the
  slew limit.
* Port buffers: ``scan_out[28]``, ``scan_out[29]`` and ``scan_out[30]`` are
  driven straight by the last register of three of the top's own chains,
  with no buffer between. signoff-4 wrote no record of this item, since the
  check was open for capacitance already.

Other figures::

  mutants    zone 93.3% general, 75.0% control; top 86.7% and 85.0%
             (survivors 9, 11, 15 and 17 of the general draw as in bench-3)
  coverage   zone 99.7% lines, 99.7% branches; top 99.8% and 99.8%
  power      zone 38.58 mW func, 41.45 mW mbist; top 196.38 mW func,
             204.92 mW mbist, each zone counted at its own run's 38.58 mW
  IR drop    zone 0.12% func and mbist; top 0.946% func and mbist
  drc        zone clean; top clean on the kit's main rules (the extra rules
             are not run at the top, decks.extra_rules = false)
  lvs        both pass, the top with the zone as a black box checked by the
             zone's own run
