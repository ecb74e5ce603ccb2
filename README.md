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

![Routed zic_top](runs/images/zic_top_final.png)

**Release 1.0 is commit 81e91d4.** One `make signoff` from a clean checkout
of it, with an empty build folder and the release bars
(`SIGNOFF_ARGS=--release`), is run release-1 (`runs/release-1.rst`). In it
the zone, `zic_zone`, gave **SIGNOFF PASS** and the top, `zic_top` with its four
zones, gave **SIGNOFF PASS**. These own scripts passed in the same run: flat timing with the port budgets
and the SRAM margin, the broadcast latency, scan shift through all 32
chains, the four-state reset simulation, the floorplan, scan and edge
checks, the opening, the hand-off views and lists, and BIST with a fault in
each macro. The one own check that fails is the
hub's equal-wire rule (`make top-hub`: the zones' broadcast paths average
737 to 1,353 um, 60.5% apart against 20%), listed in `signoff/pending`.
Its cause is found, and a fix follows the release in commit 5d21df7
(top-route-12): at placement and global route the paths are 485 to 555 um
(13.5% apart); routed, the hub and broadcast checks and the sign-off
command's timing checks pass there, but flat timing misses one early zone
port budget by 0.023 ns and that layout has had no whole sign-off run, so
the fix is not in the release.

## Targets and results

Figures come from release-1 on commit 81e91d4 (both levels rebuilt from an
empty build folder; the zone's database is byte-identical to zone-route-7's
and the top's to top-route-11's), unless the run column names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 115.2 MHz (8.68 ns), slow corner | zone +0.068 ns; top +0.412 ns func and mbist, +0.557 ns shift (on the zone views) | release-1 |
| hold, every corner | at least 0 | zone +0.045 ns, top +0.056 ns (fast corner) | release-1 |
| flat timing, both levels | setup and hold at least 0 in every mode and corner | setup +0.087 ns func and mbist, +0.557 ns shift; hold +0.131 ns slow, +0.051 ns fast | release-1 |
| zone port budgets | met at all four instances in func, shift and mbist | worst margin +0.114 ns (`bc_beams[98]` early, `u_zone2`) | release-1 |
| clock balance, top and zones | zone and hub registers at the same mean arrival | zones' clk pins 2.681 to 2.782 ns against a target of 2.739 ns (top registers 4.431 ns less the zone's 1.693 ns insertion), slow corner | top-route-11 |
| frame latency, last input to last coefficient write | at most 5,000 cycles | 3,260 cycles | release-1 |
| MBIST of all 17 macros | under 12,000 cycles, every macro passes and a fault in each is caught | 10,254 cycles; 17 of 17 pass, and a stuck bit on each raises only its own result bit and `bist_fail` (36 runs: the RTL and the final netlists, clean and with each fault; zero delay, no SDF) | release-1 |
| zone utilization | 52% | 51.4% on the specification's outline | release-1 |
| zone die | 1,302.72 x 1,622.88 um (specification's outline) | 1,302.72 x 1,622.88 um | release-1 |
| top die | 4,442.40 x 3,553.92 um box with the notch | 4,442.40 x 3,553.92 um, 15,787,934 um2 | release-1 |
| zone cells | 16,000 planned, 32,000 ceiling | 26,579 after synthesis | release-1 |
| top cells | 12,000 planned, 24,000 ceiling | 23,620 after synthesis | release-1 |
| scan chains | at most 32 of at most 720 flops | 32: each zone 6 of 689 or 690, top 8 of 432 or 433; all 32 shifted in simulation on the final databases in the order of the hand-off chain list (25,170 bits, 20,014 flops) | release-1 |
| plain channels between zones | at most 30 um | 29.76 um, no cells | release-1 (`make top-check`) |
| band opening | no global-route overflow, clean detailed route (70% per layer reported) | no global-route overflow on the placement; at the opening Metal3 carries 175 nets (88% of its tracks after the 0.40 adjustment, above the plan's 70% sizing rule, which is reported, not judged) and Metal5 146 (52%); the detailed route is clean (routing check) | release-1 |
| static IR drop, func | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | release-1 |
| static IR drop, mbist | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | release-1 |
| power | | zone 38.6 mW func, 41.4 mW mbist; top with four zones 194.6 mW func, 203.0 mW mbist | release-1 |
| broadcast latency | 3 cycles, equal for all zones | 3 for all four (final netlists); hub paths 737 to 1,353 um on average, 60.5% apart (485 to 555 um, 13.5%, after placement in top-route-12) | release-1, top-route-12 |
| SRAM setup margin | at least 0.3 ns | 17 of 17 pass: history +0.412 to +0.721 ns, weights +1.593 ns, zone macros +0.758 to +1.150 ns | release-1 |
| DRC, LVS | clean | both levels clean (the kit's extra rules not run at the top) | release-1 |
| slew and 300 fF limits | every pin | both levels pass | release-1 |
| coverage | 90% of lines and branches | zone 99.7%, top 99.8% of lines and branches | release-1 |
| mutants | the specification's shares | pass at both levels | release-1 |

`runs/runs.rst` lists every run; the commit that added each record holds the
sources that made it.

## Release 1.0

* Commit 81e91d4 (tagged `v1.0` where the tag could be pushed). Later
  commits change documents, CI and the hub (below); none of them is in the
  release.
* Signed off: both levels, `zic_zone` and `zic_top` with its four zones, by the sign-off command with the release bars, in
  release-1.
* Listed in `signoff/pending`: the hub's equal-wire rule (`make top-hub`,
  60.5% against 20%). The broadcast still meets timing and its three
  cycles hold at every zone; only the wire lengths differ.
* Not judged: the kit's extra DRC decks at the top (too slow for a design
  of this size), antennas on the nets into the zones (the zone's abstract
  has no gate areas; diodes stand beside the zones' pins), DRC density.
* Before integrating, read `doc/integration.rst`: the block's views
  (`make handoff`), its pins by edge, the arrival of `clk` at the zones'
  pins, the zone port budgets, the reset and mode-change rules, the IR
  share (1.0% of the supply at the top, 2.0% in each zone), the scan and
  MBIST procedures with their cycle counts, and what the block needs from
  its neighbours.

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
`top-opening`, `top-hub`, `handoff-check` and `bist-faults`, each with a `-spoiled` twin that
must fail, where it has one. `make top-grt` stops after global routing, to judge a change.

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
release bars. From an empty build folder it took 5 h 4 min at
`NUM_CORES=8` (release-1).

The ECO stage runs in two rounds. Each round runs the sign-off command's
parasitics check alone on its input database and times on the SPEF files
that it writes, splits each net over 0.25 pF with a chain of buffers,
repairs setup by sizing and hold by buffers, and reroutes only the nets
whose cells changed; if the router stops, it routes every net again from
its guides. The zone's views time on the sign-off command's extraction of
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

`signoff/pending` lists every open item with its figure. The main ones:

* The hub's equal-wire rule fails in release 1.0 (60.5% apart). The fix
  (commit 5d21df7, buffers in front of the zones' pins join the hub's
  column) passes at placement and global route; routed in top-route-12 the
  hub check passes (13.6% apart), but flat timing misses the early budget
  of `u_zone3`'s `zs_drained` by 0.023 ns at the fast corner, and that
  layout has had no whole sign-off run. The flow on the main line (from commit 5d21df7) builds that layout, not
  the release's. Next: trace that path and, if the top's share is short,
  repair hold in the top's ECO against the zones' early output budgets;
  then `make signoff`.
* The top runs the kit's main DRC rules only; two decks of the extra rules
  had not finished after 107 minutes (signoff-3).
* The nets into the zones are not judged for antennas by the sign-off
  command (the zone's abstract has no gate areas); diodes stand beside the
  zones' pins.
