# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP SG13G2,
clocked at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history in
SRAM, flags silent seats, and broadcasts the history to four identical
hardened partitions, `zic_zone`. Each partition removes the other three seats'
speech from its own beam with a three-reference subband NLMS filter, whose
coefficients live in three 512x64 SRAMs, and adapts while its own seat is
silent. A daisy-chained 8-bit ring on its own 25 MHz clock configures the
block, and every SRAM has a BIST port driven by a March C- controller.

![Routed zic_top of top-route-14 (picture by make top-image IMAGE_STAGE=6_final)](runs/images/zic_top_final.png)

**Release 1.2 is commit 7fdc510 (tagged `v1.2` where the tag could be
pushed), signed off at both levels with the release bars.** One
`SIGNOFF_ARGS=--release make signoff NUM_CORES=8` from a clean clone with an
empty build folder (run release-1.2, `runs/release-1.2.rst`) gave **SIGNOFF
PASS** for `zic_zone` (30 passed) and `zic_top` (31 passed), both with the
lock compared, and every own check passed: flat timing with every zone port
budget, the hub (13.5% apart), the antenna check across the zones' edges,
scan shift, BIST with faults and the hand-off check. Its layouts are
byte-identical to zone-route-7 and top-route-14.

Release 1.1 (commit 660af72, run release-1.1) signed off the zone and not
the top: one clock buffer, `clkbuf_6_13_0_clk_regs`, drove 335.4 fF against
300 fF. top-route-14, the top of release 1.2, repairs it: the ECO now parts
a clock net that is mostly wire among copies of its driver on the same input
net, so no sink changes depth in the tree.

## Targets and results

Release 1.2's databases are byte-identical to zone-route-7's (the zone of
every release so far) and top-route-14's, so a figure measured on either of
those in an earlier run is a figure of release 1.2. The run column names
the run that measured it: release-1.2 (commit 7fdc510, built from an empty
build folder), release-1.1 (the zone), top-route-14 and its sign-off
signoff-10 (the top, on the main line's build).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 115.2 MHz (8.68 ns), slow corner | zone +0.068 ns; top +0.297 ns func and mbist, +0.594 ns shift (on the zone views) | release-1.1, signoff-10 |
| hold, every corner | at least 0 | zone +0.045 ns, top +0.034 ns (fast corner) | release-1.1, signoff-10 |
| flat timing, both levels | setup and hold at least 0 in every mode and corner | setup +0.087 ns func and mbist, +0.593 ns shift; hold +0.115 ns slow, +0.034 ns fast | top-route-14 |
| zone port budgets | met at all four instances in func, shift and mbist | worst margin +0.105 ns (`zo_ready` early, `u_zone0`); outputs' early margins +0.172 ns or more | top-route-14 |
| clock balance, top and zones | zone and hub registers at the same mean arrival | zones' clk pins 2.704 to 2.775 ns against a target of 2.729 ns (top registers 4.421 ns less the zone's 1.693 ns insertion), slow corner | top-route-13 |
| frame latency, last input to last coefficient write | at most 5,000 cycles | 3,260 cycles | release-1.1 |
| MBIST of all 17 macros | under 12,000 cycles, every macro passes and a fault in each is caught | 10,254 cycles; 17 of 17 pass, and a stuck bit on each raises only its own result bit and `bist_fail` (36 runs: the RTL and the final netlists, zero delay, no SDF) | signoff-10 |
| zone utilization | 52% | 51.4% on the specification's outline | release-1 (same zone) |
| zone die | 1,302.72 x 1,622.88 um (specification's outline) | 1,302.72 x 1,622.88 um | release-1.1 |
| top die | 4,442.40 x 3,553.92 um box with the notch | 4,442.40 x 3,553.92 um, 15,787,934 um2 | release-1.1 |
| zone cells | 16,000 planned, 32,000 ceiling | 26,579 after synthesis | release-1.1 |
| top cells | 12,000 planned, 24,000 ceiling | 23,620 after synthesis | release-1.1 |
| scan chains | at most 32 of at most 720 flops | 32: each zone 6 of 689 or 690, top 8 of 432 or 433; all 32 shifted in simulation on the final databases (25,170 bits, 20,014 flops) | signoff-10 |
| plain channels between zones | at most 30 um | 29.76 um, no cells | signoff-10 (`make top-check`) |
| band opening | no global-route overflow, clean detailed route (70% per layer reported) | no overflow; at the opening Metal3 carries 180 nets (91% of its tracks after the 0.40 adjustment, above the plan's 70% sizing rule, which is reported, not judged) and Metal5 129 (46%); the detailed route is clean | signoff-10 |
| static IR drop, func | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | release-1.1, signoff-10 |
| static IR drop, mbist | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | release-1.1, signoff-10 |
| power | | zone 38.6 mW func, 41.4 mW mbist; top with four zones 194.1 mW func, 202.8 mW mbist | release-1.1, signoff-10 |
| broadcast latency | 3 cycles, equal for all zones | 3 for all four (final netlists); hub paths 485.4 to 555.8 um on average, 13.5% apart (at most 20%) | signoff-10 |
| SRAM setup margin | at least 0.3 ns | 17 of 17 pass: history +0.421 to +0.723 ns, weights +1.598 ns, zone macros +0.757 to +1.150 ns | top-route-14 |
| DRC, LVS | clean | both levels clean on the kit's main rules; extra rules: zone clean (862 rules); top, on release 1.1's layout, 4 of 6 extra decks finished, with one M3.d marker that the sign-off command's partial copy of the zone makes (0.1459 um2 in the top's GDS, limit 0.144; a tool row), two decks unfinished after 3 h 38 min | release-1.1, signoff-10, drc-extra-1, drc-min-area-1 |
| antennas | the kit's rules | both levels pass the sign-off command's check; across the zones' edges the stricter deck finds no marker (worst 195.8 into a zone, limit 200) | signoff-10 |
| slew and 300 fF limits | every pin | both levels pass; the top's split clock net carries 1.6, 33.0 and 10.8 fF of wire on its three drivers (was 233.6 fF) | release-1.1, signoff-10 |
| coverage | 90% of lines and branches | zone 99.7%, top 99.8% of lines and branches | release-1.1, signoff-10 |
| mutants | the specification's shares | pass at both levels; seven survivors at the top, three of them (control draw) with no test yet | release-1.1, signoff-10 |

`runs/runs.rst` lists every run; the commit that added each record holds the
sources that made it.

## Release 1.2

* Commit 7fdc510, run release-1.2 (`runs/release-1.2.rst`), made from a
  clean clone of it; the commits after it add only run records, documents
  and the wording of a row of `signoff/pending`.
* Changed since 1.1: the top's ECO parts a clock net over 300 fF that is
  mostly wire among copies of its driver on the same input net
  (`flow/common/eco_split.tcl`, top-route-14); `make drc-min-area`
  (`scripts/drc_min_area.py`) measures each minimum-area marker of the
  extra DRC rules again on the top's own GDS. The zone's layout, the RTL,
  the bench and the constraints are those of 1.0.
* Signed off: both levels, with the release bars and the lock compared;
  every step of `make signoff` passed (21 of 21, 5 h 22 min).
* Listed in `signoff/pending` at the release: one tool row, the M3.d
  marker of the top's extra DRC rules that the sign-off command's partial
  copy of `u_zone1` makes (cleared by `make drc-min-area` on the top's own
  GDS). It belongs to `signoff/zic_top_drc.toml`, which a release run does
  not run.
* For the integrator: as in 1.1, the hand-off LEFs carry antenna values,
  the block carries no fill, and a rebuilt zone must keep its early output
  budgets (`doc/integration.rst`).

## Release 1.1

* Commit 660af72. The commits after it up to 3ffa162 change only documents,
  run records and the pending list; 4c6dd15 changes the top's ECO
  (top-route-14).
* Changed since 1.0: the top's layout (hub column, antenna repair on the
  zone's antenna values, ECO hold repair against the zones' early output
  budgets); the zone's abstract LEF, in the top's flow and in the hand-off
  views, now carries `ANTENNAGATEAREA` and `ANTENNADIFFAREA` on every pin
  (`scripts/antenna_lef.py`); a check of antennas across the zones' edges in
  the top's GDS (`make antenna-edge`, a step of `make signoff`); DRC with the
  kit's extra rules as targets of their own (`make drc-extra-zone`,
  `make drc-extra-top`). The zone's layout, the RTL, the bench and the
  constraints are those of 1.0.
* Signed off: the zone, `zic_zone`, with the release bars. The top is not:
  `electrical` fails on one clock buffer output (335.4 fF against 300 fF).
  Everything else of the top passes, the kit's main DRC rules and LVS
  included.
* Listed in `signoff/pending` at the release: that capacitance miss, and
  one M3.d marker of the kit's extra DRC rules inside `u_zone1`. Both are
  settled on the main line since: the capacitance miss is repaired in
  top-route-14 and its row removed, and the marker is a tool row
  (drc-min-area-1). Two of the top's six extra decks had not finished after
  3 h 38 min.
* For the integrator: the hand-off LEFs of both levels now carry antenna
  values, so your antenna check sees the block's gates and drivers at its
  pins. The block carries no fill; fill it with the chip and judge density
  there (`doc/integration.rst`, section "Views"). The zone's early output
  budgets are what the top's hold repair assumes, so a rebuilt zone must
  keep them. `BIST_RESULT` bit 0 of the top is `bist_done` (all five
  controllers finished), of a zone its own controller's done.

## Release 1.0

* Commit 81e91d4 (tagged `v1.0` where the tag could be pushed), run
  release-1 (`runs/release-1.rst`): both levels SIGNOFF PASS with the release
  bars; 19 of 20 steps passed; the hub's equal-wire rule failed (60.5%
  against 20%). The kit's extra DRC decks were not run at the top, the nets
  into the zones were not judged for antennas, and density was not checked.
* To rebuild it: `git checkout 81e91d4` in a clean clone with no `build/`
  folder, then `SIGNOFF_ARGS=--release make signoff NUM_CORES=8`. Its layouts
  come out byte-identical to zone-route-7 (MD5 32baa31c) and top-route-11
  (MD5 5193f6eb). Release 1.0's figures stand in `runs/release-1.rst`.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 and GNU make. The IHP SG13G2 kit must be at
`$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks, the bench at both levels through the
sign-off command (with coverage and mutants), the zone's flow through
placement, the early sign-off of both levels, the floorplan, scan and layout
checks with their spoiled inputs, and the four-state reset simulation.

Every result is rebuilt from a clean checkout by

    make all

which runs the zone to GDS, writes its views (LEF, GDS, one Liberty view a
corner, each in a session of its own), builds the top on them, writes the
hand-off views of both levels (`make handoff`: GDS, LEF, Liberty, netlist,
SPEF, SDC and scan chain lists under `build/handoff/`) and runs the sign-off
of both levels and their MBIST power. The flow stages are
`make LEVEL-STAGE` for `zone` and `top` and the stages `synth`, `floorplan`,
`place`, `cts`, `route`, `eco` and `final`. A stage reruns when the content
of its inputs changes. The project's own checks are `make zone-check`,
`top-check`, `top-edge-area`, `xcheck`, `broadcast-check`, `scan-sim`, `flat-timing`,
`top-opening`, `top-hub`, `handoff-check`, `bist-faults` and `antenna-edge`, each with a `-spoiled` twin that
must fail, where it has one. `make top-grt` stops after global routing, to judge a change.
`make drc-extra-zone` and `make drc-extra-top` run the sign-off command's DRC
with the kit's extra rules, which a release of this size leaves out; they
take hours (`runs/drc-extra-1.rst`). `make drc-min-area` measures each
minimum-area marker of such a run again on the top's own GDS
(`scripts/drc_min_area.py`), where the sign-off command's copy of the top
keeps only part of each zone (`runs/drc-min-area-1.rst`).

The whole sign-off is

    make signoff

which builds both levels and the hand-off views, runs the sign-off command on
both levels and both MBIST power configurations, then every own check, and
prints one summary table (`build/signoff-all/summary.txt`). It exits nonzero
unless both levels give SIGNOFF PASS and every check passes. Steps that do
not depend on each other run side by side (`scripts/signoff_all.sh`): the
top's build beside the zone's sign-off, the top's sign-off beside flat
timing and the own checks, at `NUM_CORES` threads for the builds and the
top's sign-off and 4 (`SIDE_THREADS`) beside them, which suits a 15-core
machine. `SIGNOFF_ARGS=--release` runs both levels' sign-off with the
release bars. From an empty build folder it took 5 h 22 min at `NUM_CORES=8`
on a machine that carried little else (release-1.2), and 5 h 26 min beside
other runs (release-1.1).

The ECO stage runs in two rounds. Each round runs the sign-off command's
parasitics check alone on its input database and times on the SPEF files
that it writes, splits each net over 0.25 pF with a chain of buffers,
repairs setup by sizing and hold by buffers, and reroutes only the nets
whose cells changed; if the router stops, it routes every net again from
its guides. At the top, hold is repaired against the earliest change of each
zone output that the zones' port budgets allow
(`flow/common/eco_budgets.tcl`), and a clock net over 300 fF whose wire
outweighs its pins is parted among copies of its driver on the same input
net, so that no sink changes depth in the tree (`flow/common/eco_split.tcl`).
The zone's views time on the sign-off command's extraction of
the final database, one SPEF a corner.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `mbist`) |
| `flow/` | the Tcl flow of each level, driven by the `Makefile` |
| `signoff/` | the sign-off configuration of each level, its limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | the specification, the interface, the design review and the integration guide |
| `runs/` | the table of runs and a record of each run that decided something |

## Open

`signoff/pending` lists every open item with its figure.

* Tool row `zic_top_drc:drc:rule/M3.d`: the sign-off command checks the top's
  extra DRC rules on a copy of its GDS that keeps only part of each zone,
  and leaves out two vias beside a Metal3 rectangle inside `u_zone1`; in the
  top's GDS the polygon is 0.1459 um2 against 0.144. The stand-in is
  `make drc-min-area` (`scripts/drc_min_area.py`), which measures each
  minimum-area marker on the top's own GDS; it passes on the top and fails
  on the command's copy (`runs/drc-min-area-1.rst`). Tried again with the
  command's version 1.6d on top-route-14 (drc-extra-2): its copy still
  leaves the rectangle alone at 0.114 um2. In that run the main-rule decks of the extra configuration were clean
  and the extra deck (`sg13g2_maximal.drc`, flat, one thread) had not
  finished after 5 h 5 min, when it was stopped.
* The antenna margin into the zones is small in the stricter deck (195.8
  against 200): the flow repairs to OpenROAD's ratio, which counts the top's
  metal only, not the zone's own wire up to the gate. The sign-off command's
  guide (topic "closing") now says that a ratio up to 220 may stand on this
  stricter copy of the deck; `make antenna-edge` keeps the limit of 200.
* Mutants: the top's draw passes its bars with seven survivors. Four of the
  general draw (9, 11, 15, 17) have the reasons of `runs/bench-2.rst`; three
  of the control draw (91, `u_zone1.u_mbist.drain_count`; 103,
  `u_beamformer.stage1_valid` without a reset; 107,
  `u_zone1.u_ring_node.staged`) have no test written against them yet
  (`runs/signoff-10.rst`, `runs/release-1.2.rst`). A test needs a bench
  change, which this layout release did not make.
