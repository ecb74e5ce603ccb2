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

The zone, `zic_zone`, is **signed off**: the sign-off command gave SIGNOFF
PASS on zone-route-7 (signoff-3 and signoff-5, and again in signoff-7 with
the present constraints); rebuilt from an empty build folder on commit
7feaeb9, it came out byte-identical. The top is **not signed
off**: its sign-off run on top-route-11 (signoff-9) fails slack, clocks and
electrical only on their pending rows from top-route-10, which covered
nothing any more and are now removed; no run has yet followed. The RTL proposed as freeze is
commit 61284a8. top-route-11 (commit 7feaeb9) repeats the clock nets that
passed 300 fF inside the tree, repairs the reset paths of `shift` in the
ECO, keeps the top's share of each zone output within its 3.5 ns budget and
the SRAM read paths 0.3 ns ahead in the flow, and brings the hub's input
multiplexers into its column. Flat timing of top-route-11 with its four
zones (flat-8) passes every check of its own: setup and hold in every mode
and corner, every zone port budget at all four instances, and the SRAM
margin on all 17 macros. The hub's equal-wire rule still fails (60.5%
apart). Every miss stands in `signoff/pending` with its figure
and cause.

## Targets and results

Layout and sign-off figures of the zone come from commit 4123951
(zone-route-7, signoff-3), rebuilt with the same database on commit 49bdc3c
(signoff-7) and again on 7feaeb9; those of the top from commit 7feaeb9
(top-route-11, signoff-9, flat-8), unless the run column names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 115.2 MHz (8.68 ns), slow corner | zone +0.068 ns; top +0.412 ns func and mbist, +0.557 ns shift (on the zone views) | signoff-7, signoff-9 |
| hold, every corner | at least 0 | zone +0.045 ns, top +0.056 ns (fast corner) | signoff-7, signoff-9 |
| flat timing, both levels | setup and hold at least 0 | setup +0.087 ns func and mbist, +0.557 ns shift; hold +0.131 ns slow, +0.051 ns fast | flat-8 |
| clock balance, top and zones | zone and hub registers at the same mean arrival | zones' clk pins 2.681 to 2.782 ns against a target of 2.739 ns (top registers 4.431 ns less the zone's 1.693 ns insertion), slow corner; one chain buffer added on u_zone2 (expected 2.784 ns) | top-route-11 |
| frame latency, last input to last coefficient write | at most 5,000 cycles | 3,260 cycles | signoff-6 |
| MBIST of all 17 macros | under 12,000 cycles, every macro passes and a fault in each is caught | 10,254 cycles; 17 of 17 pass and each stuck bit raises only its own result bit, on the RTL and the final netlists | bist-1, signoff-8 |
| zone utilization | 52% | 51.4% on the specification's outline | rebuild-1 |
| zone die | 1,302.72 x 1,622.88 um (specification's outline) | 1,302.72 x 1,622.88 um | zone-route-7 |
| zone cells | 16,000 planned, 32,000 ceiling | 26,579 after synthesis | signoff-5 |
| top cells | 12,000 planned, 24,000 ceiling | 23,620 after synthesis | signoff-6 |
| scan chains | at most 32 of at most 720 flops | 32: each zone 6 of 689 or 690, top 8 of 432 or 433; all 32 shifted in simulation on the rebuilt final databases | rebuild-1 |
| plain channels between zones | at most 30 um | 29.76 um, no cells | rebuild-1 |
| band opening | no global-route overflow, clean detailed route (70% per layer reported) | no overflow (top-route-11), routing clean (signoff-9); Metal3 91% and Metal5 52% of the opening on top-route-10 | top-route-11, signoff-9 |
| static IR drop, func | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | signoff-5, signoff-6 |
| static IR drop, mbist | 2.0% zone, 1.0% top | zone 0.12%; top 0.946% | signoff-5 |
| power | | zone 38.6 mW func, 41.4 mW mbist; top with four zones 196.4 mW func, 204.9 mW mbist | signoff-5, signoff-6 |
| broadcast latency | 3 cycles, equal for all zones | 3 for all four, final netlists; hub paths 737 to 1,353 um on average, 60.5% apart | top-route-11 |
| SRAM setup margin | at least 0.3 ns | 17 of 17 pass: history +0.412 to +0.721 ns, weights +1.593 ns, zone macros +0.758 to +1.150 ns | flat-8 |
| DRC, LVS | clean | zone clean; top LVS passes, top DRC main rules clean (extra rules not run at the top) | signoff-5, signoff-6 |
| slew and 300 fF limits | every pin | zone passes; top: every item passes (the check fails only on its stale pending row, since removed) | signoff-9 |
| coverage | 90% of lines and branches | zone 99.7%, top 99.8% of lines and branches | signoff-5, signoff-6 |
| mutants | the specification's shares | pass at both levels | signoff-5, signoff-6 |

Figures come from the runs recorded in `runs/`; the commit that added each
record holds the sources that made it. `runs/runs.rst` lists the state of
each level.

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
unless both levels give SIGNOFF PASS and every check passes.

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

* The top is not signed off. In its sign-off run on top-route-11
  (signoff-9) every item of slack, clocks and electrical passes on the
  layout (setup +0.412 ns, hold +0.056 ns; no pin over 300 fF or over its
  slew limit), but each of these checks fails because its pending row from
  top-route-10 covered nothing; the rows are removed, and a run after their
  removal has not been made.
* The broadcast's paths from R2 to the four zones are not alike (737 to
  1,353 um on average, 60.5% apart, `make top-hub` on top-route-11): the
  repair after placement puts each R2 net's first buffer towards one side.
  Next: a buffer per zone leg placed at the hub before that repair.
* The top runs the kit's main DRC rules only; two decks of the extra rules
  had not finished after 107 minutes (signoff-3).
* The nets into the zones are not judged for antennas by the sign-off
  command (the zone's abstract has no gate areas); diodes stand beside the
  zones' pins.
* `make handoff`, `scan-sim`, `bist-faults` and `handoff-check` last ran on
  top-route-10, not on top-route-11.
* `make signoff` has not yet run from a clean checkout (one clean run takes
  about 4.5 hours: the zone's routing and ECO alone took 84 minutes here);
  release 1.0 is not made.
