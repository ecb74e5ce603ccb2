=========
signoff-4
=========

``signoff run signoff/zic_top.toml --record -j 8`` of top-route-8 on commit
d2d2301, into a folder of its own, and the top's MBIST power configuration
(``--only power,ir -j 3``). The zone's report from signoff-3 stood in
``build/signoff/zic_zone`` for the levels check. The whole run took 35
minutes, DRC and LVS the longest.

::

  SIGNOFF FAIL zic_top (not signed off): 28 passed; failed: drc; open: electrical;
    not applicable: frozen, rebuilt, faults, record

The only failing item of DRC was the pending row ``zic_top:drc``: "nothing
fails under the pending row zic_top:drc: remove the row". The front, back
and wells decks reported nothing. The row was removed after this run, so
the next run's verdict is expected to be SIGNOFF OPEN; that run was not made
in this pass.

Timing on the zone's views, worst over the three modes::

  func   slow  setup +0.074  hold +0.142
  func   fast  setup +2.858  hold +0.032
  shift  slow  setup +0.816

electrical is open. No pin is over the slew limit (13 in signoff-3: the
ECO's buffer tree split ``test_mode``, 1,603 fF on 16 loads, into 12
groups). At the slow corner 31 pins are over 300 fF, and 20 at the fast
corner. Thirty of them are the port wires of the zones' scan, ring and BIST
pins at the channel's south end, worst ``eco_tree_520457/X`` (501.3 fF,
driving ``scan_out[23]``) and the port ``scan_in[13]`` (435.7 fF). The
last is the clock net ``clknet_2_0_1_clk`` (344.1 fF), which the ECO
leaves to the tree because its wire outweighs its pins (DR-28 in the
design review). The ECO's repeaters on these port nets stand at the band or
in the top's region beside the net's other end, so they do not shorten the
wire, and some of the second round's stand further east in the band than
the first round's driver.

The top's DRC now runs the kit's main rules only (``decks.extra_rules =
false``, a setting of the top's configuration); the extra rules were not
run. In signoff-3 the extra deck extra5 had reported two Metal3
minimum-area misses at the edge of ``u_zone3``. Read from the GDS, each is
a Metal3 patch of the zone's router on a stacked via at a zone pin. The
patch alone is 0.114 um2, and with its via pads 0.146 um2, over the
0.144 um2 minimum. The sign-off tool keeps only the zone metal within 3 um
of top metal and merges it with the GDS's net-name properties, which keep
the patch and its via pads apart. ``make top-edge-area`` stands in for that
reading: it merges Metal2 to Metal5 flat, without properties, in a 5 um band
at the 16 zone edges::

  top-route-6:  edge area: 0 misses on 16 zone edges
  top-route-8:  edge area: 0 misses on 16 zone edges
  spoiled copy (one 0.2 x 0.2 um Metal3 square 1 um off a zone edge):
                edge area: 1 misses on 16 zone edges   (exit 1)

Passed: lock, design, size, equivalence, structure, crossings, bench,
parasitics, placement, slack, antenna, corners, coverage, grid, clocks,
constrained, exceptions, sdc, gate-level simulation, power, routing,
macros, IR drop, the RTL comparison, LVS, mutants, levels and goals. Power
is 196.4 mW with the four zones at 38.58 mW each; IR drop 0.946%, within
1.0%.

MBIST power configuration::

  SIGNOFF PARTIAL zic_top_mbist: 2 passed
  power 204.9 mW, IR drop 0.946% (11.35 mV), within 1.0%

``runs/signoff.csv`` holds the figures that the top's run recorded.
