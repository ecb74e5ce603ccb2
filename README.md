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

The design is **not signed off**. Both levels are routed to GDS, and the
sign-off command has run on both in every mode at the slow, typical and fast
corners. The zone passes DRC, LVS, antenna, IR drop, equivalence and the
bench, and misses setup in its multiplier lane, a few hold paths, the slew
of its scan enable and one random-start gate-level run. The top meets setup
everywhere and misses hold at the zones' boundary, the scan enable's slew,
the supply of the two north zones, its gate-level runs and the RTL
comparison of one unit; its DRC did not finish in that run. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and results

Layout and sign-off figures come from the sources and flow of commit
d843b11 (runs zone-route-4, top-route-2, signoff-1 and flat-1). A later
commit frees the scan enable in the flow's reading of the functional
constraints and adds repair margins, for the next build; these figures do
not include that change.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 115.2 MHz (8.68 ns), slow corner | zone -1.690 ns (lane), top +0.078 ns (on the zone views); flat -1.965 ns | signoff-1, flat-1 |
| hold, every corner | at least 0 | zone -0.066 ns, top -0.560 ns (zone outputs into the hub); flat -0.862 ns | signoff-1, flat-1 |
| frame latency, last input to last coefficient write | at most 5,000 cycles | 3,260 cycles | bench-3 |
| MBIST of all 17 macros | under 12,000 cycles | 10,254 cycles | bench-3 |
| zone utilization | 52% | 52.5% routed | zone-route-4 |
| zone cells | 16,000 planned, 32,000 ceiling | 27,176 logic cells (29,147 with buffers) | zone-synth-1 |
| top cells | 12,000 planned, 24,000 ceiling | 22,115 logic cells (23,537 with buffers) | top-synth-1 |
| scan chains | at most 32 of at most 720 flops | 32: each zone 6 of 684 or 685, top 8 of 432 or 433; all 32 shifted in simulation on the build before zone-route-4 | checks-1 |
| plain channels between zones | at most 30 um | 29.76 um | top-place-1 |
| band opening track use | at most 70% per layer | Metal3 82%, Metal5 49%, no overflow | top-route-2 |
| static IR drop | 2.0% zone, 1.0% top | zone 0.12% (func and mbist); top not judged, north zones unconnected | signoff-1 |
| zone power | | 40.0 mW func, 42.3 mW mbist | signoff-1 |
| broadcast latency | 3 cycles, equal for all zones | 3 for all four, final netlists | checks-1 |
| SRAM setup margin | at least 0.3 ns | three history macros under (+0.001 to +0.259 ns); the rest +0.66 to +1.37 ns | flat-1 |
| DRC, LVS | clean | zone clean; top LVS fails (north zones' supply, wires at a zone's edge), top DRC not finished | signoff-1 |
| coverage | 90% of lines and branches | 99.8% and 99.8% (top), 99.7% and 99.7% (zone) | bench-3 |
| mutants | 26 of 30 and 14 of 20 | top 26 and 17, zone 28 and 15 | bench-3 |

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
`top-check`, `xcheck`, `broadcast-check`, `scan-sim`, `flat-timing` and
`top-opening`, each with a `-spoiled` twin that must fail, where it has one.

The ECO stage repairs setup by sizing and hold by buffers on the extracted
database and routes every net again; in zone-route-4 that reroute gave back
the setup it had won, so the stage is open (see `runs/zone-route-4.rst`).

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
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open

`signoff/pending` lists every open item with its figure. The main ones:

* The lane's multiplier stage misses setup by 1.69 ns in the routed zone.
  A Booth and carry-save lane of the same latency met -0.018 ns at global
  route (`runs/zone-lane-1.rst`, source in `runs/zone-lane-1.patch`) and is
  the RTL change proposed for the freeze, not yet in `rtl/`.
* The scan enable's net is unbuffered at both levels, because the flow read
  it as a constant. The constraints now leave it free in the flow.
* One of three random-start gate-level runs of the zone fails in zone 0's
  second frame. The top's seat-energy entries sit behind clock gates that
  stay closed during a reset that never falls, so they keep random values.
  Opening the gates during reset fixes it without a flop
  (`runs/gatesim-1.rst`, `runs/gatesim-1.patch`), and joins the RTL with the
  lane at the next full build, which is the commit proposed as RTL freeze.
* The top's grid leaves the two north zones unconnected, and the top's LVS
  sees top wires touching a zone's Metal2 at its edge.
* The top's gate-level runs stop on the SRAM wrapper's assertion before the
  reset acts, and the RTL comparison finds merged registers in the
  broadcast unit that it cannot pair (the RTL keeps two equal registers).
* Hold at the zones' boundary (-0.56 ns), the port budgets and the SRAM
  margin of three history macros miss in the flat run.
* Metal3 at the band's opening is at 82% against 70%.
* The nets into the zones are not judged for antennas: the zone's abstract
  LEF has no gate areas, and no antenna cells stand at the zone pins yet.
