==========================
Torpoint-ZIC Release Notes
==========================

Each release is a commit that a clean clone with an empty build folder
builds and signs off with ``SIGNOFF_ARGS=--release make signoff
NUM_CORES=8``. Its run record in ``runs/`` holds the figures. To rebuild a
release, check out its commit in a clean clone beside the locked limits and
run that command. The layouts then come out byte-identical to those named
below. Releases 1.0 to 1.2 were compared with the locked limits of their
time. The locked limits now hold the specification's planned cell counts,
so the lock comparison of those commits fails today.

After release 1.2
=================

These changes are on the main line and in no release yet.

* The top's ring node answers a ``W_CMD`` BUSY once ``rst_n`` is asserted,
  and starts a weight command one ``ring_clk`` edge after the status byte
  that accepted it (commit 1f803ef). Before, a ``W_CMD`` whose status byte
  came up to about 3 ``ring_clk`` cycles after the assertion could be
  answered OK and then dropped, and a read could leave ``W_STATUS`` bit 1
  set with another weight's word. *Torpoint-ZIC Interface*, section
  "Resets", gives the rules that now hold (runs probe-3 and bench-6).
* The bench's ``core_reset`` run sweeps a ``W_CMD`` against the assertion of
  ``rst_n``, and every run asserts both resets with an edge before the
  first clock edge.
* The change perturbs synthesis at both levels, so both were laid out
  again (flow runs zone-route-8 and top-route-15). The layouts of release
  1.2 no longer follow from the main line.
* The ECO of both levels splits heavy nets into buffer trees, with
  repeaters along each net's routed wire, and buffers output ports that
  logic drives directly. The zone's ECO runs three rounds, and its first
  round puts an antenna diode beside each signal input port (commits
  4945345 to 7e3e788). On zone-route-8 four split buffers drove over 300 fF
  and ``scan_out[5]`` had no port buffer, and on top-route-15 a top wire
  reached a zone pin with an antenna ratio of 231 in the stricter antenna
  check. The zone was finished again on zone-route-8's routed database
  (zone-route-10), and the top was built again on its views
  (top-route-16). Where the top's incremental global route ends with
  overflow, every net is routed globally again (commit 03d15b1). The
  constraints and the sign-off configurations are unchanged.
* Sign-off of these layouts (signoff-13): the zone ends SIGNOFF OPEN on
  size alone, the top on size and levels. The stricter antenna check
  fails on one net out of a zone (563.8), and the top's MBIST IR step on
  its pending row (see the README's open items).
* The bench's ``registers`` run goes on to a test of the status mirror
  (also selected alone by ``+test=mirror``). It drops 160 frame attempts at
  random phases under back-to-back reads of ``TAG_ERRORS`` and checks every
  read against the drop times. No read may count a drop before the fourth
  ``ring_clk`` edge after the next ``clk`` edge, and every read must count it
  once it is 12 ``ring_clk`` cycles old. *Torpoint-ZIC Interface*, section
  "Writes and reads of core registers", now gives the earliest read. The
  sign-off command takes at most 12 bench runs, so the test has no plusargs
  entry of its own.
* The last ECO round of each level puts an antenna diode beside each SRAM
  input, each zone input pin and each top gate that a zone drives, and, in
  the zone, checks each input port's diode again (commits a29020e and
  afda671). The stricter antenna check now judges every gate, those inside
  the SRAMs and the zones included, and also runs on the zone's own GDS
  (``make antenna-zone``). Both levels were laid out again from synthesis
  (zone-route-11, top-route-17).
* Each level has an antenna stage after its final stage (``make
  zone-antenna``, ``make top-antenna``, commit 87e5a27). It runs the
  stricter antenna check and, while a gate fails, puts a diode under a
  wire of the piece of the gate's net that carries the worst level's
  ratio, so that the diode is joined on that level, routes its net again
  and runs the final stage again. On top-route-17 the check had failed on
  a 270 um Metal2 run into two zones (313.1), whose diodes beside the
  pins were joined through Metal3, and on two scan inputs (202.0 and
  201.8). The hand-off views and ``make signoff`` build on the stage.
* The top's TopMetal2 straps are 6 um wide, with 5 um between a pair
  (commit 5e25688); they were 4 um with 4 um between. The supply pins at
  the die's edges grow with them (*Torpoint-ZIC Integration*,
  section "Power"). The top's MBIST drop on VSS, 1.018% against its
  1.0% share on top-route-17, is 0.76% (signoff-15).
* The top's sign-off configuration names the zone's full-load run as the
  zone's power (commit e4399d8). Without it the command took the newest zone
  run under ``build/signoff``, the MBIST one when that had ended first.
* The top was laid out again from its floorplan on zone-route-11
  (top-route-18) and both levels went through sign-off again (signoff-15).

Release 1.2
===========

* Commit 7fdc510 (tagged ``v1.2`` where the tag could be pushed), run
  release-1.2 (``runs/release-1.2.rst``). The commits after it up to
  e6efe01 add only run records, documents, tests and the wording of rows of
  ``signoff/pending``.
* Layouts byte-identical to zone-route-7 (``6_final.odb`` MD5 32baa31c) and
  top-route-14 (MD5 f550d372).
* Changed since 1.1: the top's ECO parts a clock net over 300 fF that is
  mostly wire among copies of its driver on the same input net
  (``flow/common/eco_split.tcl``, top-route-14), which repairs the one
  capacitance miss of release 1.1. ``make drc-min-area``
  (``scripts/drc_min_area.py``) measures each minimum-area marker of the
  extra DRC rules again on the top's own GDS. The zone's layout, the RTL,
  the bench and the constraints are those of 1.0.
* Signed off: both levels, with the release bars and the lock compared
  (zone 30 passed, top 31 passed), under limits that planned 32,000 cells a
  zone and 24,000 at the top. At the specification's planned sizes (16,000
  and 12,000) the size check fails at both levels. Every step of ``make signoff`` passed
  (21 of 21, 5 h 22 min).
* Listed in ``signoff/pending`` at the release: one tool row, the M3.d
  marker of the top's extra DRC rules that the sign-off command's partial
  copy of ``u_zone1`` makes (cleared by ``make drc-min-area`` on the top's
  own GDS). It belongs to ``signoff/zic_top_drc.toml``, which a release run
  does not run.
* For the integrator: as in 1.1, the hand-off LEFs carry antenna values,
  the block carries no fill, and a rebuilt zone must keep its early output
  budgets (*Torpoint-ZIC Integration*).

Release 1.1
===========

* Commit 660af72, run release-1.1 (``runs/release-1.1.rst``). The commits
  after it up to 3ffa162 change only documents, run records and the pending
  list. 4c6dd15 changes the top's ECO (top-route-14).
* Changed since 1.0: the top's layout (hub column, antenna repair on the
  zone's antenna values, ECO hold repair against the zones' early output
  budgets). The zone's abstract LEF, in the top's flow and in the hand-off
  views, carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every pin
  (``scripts/antenna_lef.py``). Antennas across the zones' edges are checked
  in the top's GDS (``make antenna-edge``, a step of ``make signoff``), and
  DRC with the kit's extra rules has targets of its own
  (``make drc-extra-zone``, ``make drc-extra-top``). The zone's layout, the
  RTL, the bench and the constraints are those of 1.0.
* Signed off: the zone, with the release bars. The top is not, because
  ``electrical`` fails on one clock buffer output
  (``clkbuf_6_13_0_clk_regs``, 335.4 fF against 300 fF). Everything else of
  the top passes, the kit's main DRC rules and LVS included.
* Listed in ``signoff/pending`` at the release: that capacitance miss, and
  one M3.d marker of the kit's extra DRC rules inside ``u_zone1``. Both
  were settled later. The capacitance miss is repaired in top-route-14, and
  the marker is a tool row (drc-min-area-1). Two of the top's six extra
  decks had not finished after 3 h 38 min.
* For the integrator: the hand-off LEFs of both levels carry antenna
  values, so your antenna check sees the block's gates and drivers at its
  pins. The block carries no fill. The zone's early output budgets are what
  the top's hold repair assumes, so a rebuilt zone must keep them.
  ``BIST_RESULT`` bit 0 of the top is ``bist_done`` (all five controllers
  finished), of a zone its own controller's done.

Release 1.0
===========

* Commit 81e91d4 (tagged ``v1.0`` where the tag could be pushed), run
  release-1 (``runs/release-1.rst``).
* Layouts byte-identical to zone-route-7 (MD5 32baa31c) and top-route-11
  (MD5 5193f6eb).
* Signed off: both levels SIGNOFF PASS with the release bars. 19 of 20
  steps passed, and the hub's equal-wire rule failed (60.5% against 20%).
  The kit's extra DRC decks were not run at the top, the nets into the
  zones were not judged for antennas, and density was not checked.
