=========
rebuild-1
=========

Both levels rebuilt from an empty build folder on a replaced machine, with
the sources of commit 585170f, to check that the committed flow gives the
same databases::

  make zone-views NUM_CORES=8
  make top-final NUM_CORES=8

The zone's ECO and views ran from scratch, so zone-route-7's mixed history
(two builds, the second ECO round run by hand) is replaced by one make
run. Every figure that the logs print came out as in zone-route-7 and
top-route-8, so the rebuilt databases keep those names.

.. list-table::
   :header-rows: 1

   * - step
     - zone-route-7 / top-route-8
     - rebuild-1
   * - zone ECO round 1 start (sign-off's parasitics)
     - setup +0.047, hold +0.043
     - setup +0.047, hold +0.043
   * - zone ECO round 2 start
     - setup -0.183, hold +0.042
     - setup -0.183, hold +0.042
   * - zone utilization (``make zone-check``)
     - 51.4%
     - 51.4% (cells 603,723 um2, macros 450,307 um2)
   * - top ECO round 1 start and end
     - +0.150 / -0.061, then +0.224 / +0.037
     - +0.150 / -0.061, then +0.224 / +0.037
   * - top ECO round 2 start and end
     - +0.153 / +0.032, then +0.213 / +0.037
     - +0.153 / +0.032, then +0.213 / +0.037

Stage times on 8 threads (``build/*/times.log``), in seconds::

  zone  synth 25  floorplan 9  place 123  cts 40  route 1,587  eco 628  final 34
  top   synth 30  floorplan 8  place 227  cts 31  route 1,119  eco 532  final 60

The zone took 57 minutes with its views, the top 60 with the zone's views
written again. The whole sign-off of both levels on the rebuilt databases
is signoff-5.

Own checks on the rebuilt databases, each passed::

  make zone-check      Checked 51 items, 0 failed
  make top-check       Checked 96 items, 0 failed
  make top-edge-area   edge area: 0 misses on 16 zone edges
  make scan-sim        scan_shift_top: 1 passed, 0 failed (1,221 s)
  make broadcast-check every leg to all four zones has 2 flops in the top
                       and 1 in the zone, 3 cycles from the history read
  make top-opening     Metal3 150 nets on 165 tracks (91%), Metal5 133 on
                       280 (47%), no overflow

The kit's antenna deck made stricter, as ``signoff help closing`` gives it
(not a sign-off check), was run on the rebuilt top's GDS in about 30 minutes. It
reports two nets with two gates each, inside ``u_zone0`` at its east edge
beside the ring and scan pins (x 1,303.7 to 1,304.8 um, y 1,410.7 to
1,428.2 um), at cumulative ratios of 287.8 and 292.2 against 200, each
item counted on Metal4 to TopMetal2 (16 items). Metal4 gives most of
the ratio (248.6 and 265.9), the channel's long wires, and the deck finds no
diode on either net. On top-route-4 it found 7 gates at 273 to 453.
