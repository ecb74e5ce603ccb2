# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP
SG13G2 at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history
in SRAM and broadcasts it to four hardened partitions, `zic_zone`. Each
zone removes the other three seats' speech from its own beam with a
three-reference subband NLMS filter and adapts while its seat is silent. An
8-bit ring on its own 25 MHz clock configures the block, and all 17 SRAMs
have March C- BIST.

<img src="runs/images/zic_top_final.png" width="420" alt="Routed zic_top with its four zones (top-route-16)">

**The design is not signed off.** The top's ring node answers a
`W_CMD` BUSY once `rst_n` is asserted, so that a weight command is never
answered OK and then dropped (commit 1f803ef, runs bench-6 and probe-3).
The change moved the synthesis of both levels, so both were laid out again
(zone-route-8 to zone-route-10, top-route-16) and went through sign-off
again (run signoff-13). The zone's ECO now splits heavy nets into buffer
trees with repeaters along each routed wire, buffers output ports and puts
an antenna diode beside each input port, which mended the zone's
electrical misses and the antenna miss into the zones of the first new
layouts. The zone's run ends SIGNOFF OPEN (28 passed; open: size) and the
top's ends SIGNOFF OPEN (28 passed; open: size, and levels, which reads
the zone's OPEN). The size check fails at the specification's planned
sizes at both levels. The project's stricter antenna check
(`make antenna-edge`) now fails on a net out of a zone (563.8 against
200), and the top's VSS drop in MBIST is 1.017% against 1.0%; both are
listed in `signoff/pending` and below. Release 1.2 (commit 7fdc510) was
signed off at both levels with the release bars (run release-1.2) under
the limits of that time, which planned 32,000 cells a zone and 24,000 at
the top, twice the specification's figures. Its layouts no longer follow
from the main line. The figures below come from the layouts of
zone-route-10 and top-route-16, built from the sources of commit 03d15b1,
and the sign-off runs of signoff-13, except where a row names another run.
Release notes are in `doc/release_notes.rst`, integration details in
`doc/integration.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 8.68 ns | zone +0.061 ns, top +0.414 ns, flat +0.087 ns | signoff-13 |
| hold, fast corner | at least 0 | zone +0.065 ns, top +0.037 ns, flat +0.037 ns | signoff-13 |
| zone port budgets | met at all four zones | worst +0.065 ns (`scan_in[5]`, `u_zone3`, func, slow) | signoff-13 |
| SRAM setup margin | at least 0.3 ns | +0.414 ns worst (history) | signoff-13 |
| frame latency | at most 5,000 cycles | 3,260 cycles | signoff-13 |
| MBIST time | under 12,000 cycles | 10,254 cycles, a fault in each macro caught (36 of 36) | signoff-13 |
| broadcast | 3 cycles, hub paths within 20% | 3 cycles, 12.5% | signoff-13 |
| static IR drop | zone 2.0%, top 1.0% | zone 0.10% in func; top with its zones 0.951% in func (VSS, 11.4 mV at `u_zone3`); in mbist **1.017%** (VSS, 12.2 mV at `u_zone3`), with each zone counted at a whole MBIST run of its own | signoff-13 |
| power, full load | | zone 38.8 mW, top with zones 195.7 mW | signoff-13 |
| power, nominal rate | | zone 25.4 mW, top with zones 141.0 mW, on release 1.2's layouts | power-2 |
| power, mbist | | zone 41.5 mW, top with zones 215.1 mW | signoff-13 |
| scan chains | at most 32 of 720 flops | 32, 20,016 flops, all shifted on the final databases | signoff-13 |
| antennas across the zones' edges | ratio 200 (stricter deck) | into the zones 166.0; **out of a zone 563.8** (`zo_data[9]` of `u_zone0` at `u_egress/hold21050`); inside an SRAM 245.7 | signoff-13 |
| DRC, LVS | clean | zone clean with the kit's extra rules; top clean (the kit's extra rules not run at the top) | signoff-13 |
| zone utilization | 52% | 51.6% | signoff-13 |
| electrical | 300 fF, port buffers | both levels pass | signoff-13 |
| size, zone | 16,000 planned, at most 24,000 synthesized | **24,648** synthesized, 35,116 placed | signoff-13 |
| size, top's own logic | 12,000 planned, at most 18,000 synthesized | **22,135** synthesized, 32,243 placed | signoff-13 |
| size, placed in all | 76,000 planned | 172,707 (four zones and the top's own cells) | signoff-13 |
| coverage | 90% lines and branches | zone 99.7%, top passes (99.8% lines and branches) | signoff-13 |
| mutants | 26 of 30, 14 of 20 | zone 28 and 15, top 26 and 17 | signoff-13 |

`runs/runs.rst` lists every run with its record.

## Closed

* A `W_CMD` whose status byte the top's node samples after the assertion
  of `rst_n` is answered BUSY at every `ring_clk` phase, and one answered
  OK before it is abandoned with `W_STATUS` bit 1 at 0 (probe-3). The
  bench's `core_reset` run sweeps it and fails on the RTL before the mend
  (bench-6). *Torpoint-ZIC Interface*, section "Resets", states the rules.
* Both levels laid out again on the mended RTL (zone-route-10,
  top-route-16), and through sign-off again (signoff-13): the zone ends
  SIGNOFF OPEN on size alone, the top on size and on levels, which reads
  the zone's OPEN. Every other check passes at both levels, gatesim on the
  bench of 87d4584 and the top's electrical check included.
* Zone electrical: no pin over 300 fF and every output port buffered
  (zone-route-10). The ECO's repeaters now follow each net's routed wire;
  on zone-route-9 four repeaters placed towards the loads over the SRAMs
  were left with 309 to 327 fF.
* Antennas into the zones: 166.0 at most (231.0 on top-route-15), with a
  diode beside each zone input port inside the zone.
* Release 1.2 was signed off at both levels under the limits of its time
  (release-1.2), and its layouts were rebuilt byte-identical from an empty
  build folder (rebuild-2).
* The bench is ready for the power release (bench-5), and the power at the
  nominal rate and in MBIST was measured on release 1.2's layouts
  (power-2).

## Open

`signoff/pending` lists each open item with its figure.

* Antennas out of a zone (`make antenna-edge`, signoff-13): 563.8 on
  Metal3 at `u_egress/hold21050`, a hold buffer that a repair put on
  `u_zone0`'s `zo_data[9]` about 300 um from the top's diode for that net,
  which stayed beside the load the net had when the diodes were placed
  (before global routing). Of the 210 top gates that zones drive, 12 have
  no diode within 20 um, all put in by repairs after the diodes (a probe
  on the final database). A fix puts a diode beside each top gate that a
  zone drives after the last hold repair, in the top's ECO; it changes the
  top's layout and needs a new top sign-off. Inside a zone's SRAM the
  deck reads 245.7 (a gate of the kit's macro, not judged by the check).
  The kit's own deck passes at both levels.
* Size: both levels exceed 1.5 times their planned cells after synthesis
  (zone 24,648 against 24,000, the top's own logic 22,135 against
  18,000, signoff-13). The kit has no full-adder cell, so every partial
  product of a multiplier is built from simple gates. While this item is
  open, no sign-off run of this design can pass, `make signoff` ends
  nonzero, and `make power-baseline` stops, because it takes only zone
  runs that passed.
* The top's VSS drop in `mbist` is 1.017% against 1.0% with each zone
  counted at a whole MBIST run of its own (signoff-13; 1.016% on release
  1.2's layouts, power-2); VDD is 0.993% and func 0.951%. The top counts a
  zone at a whole run of the zone's own that ended PASS or OPEN.
  `make signoff`'s mbist-zone step runs only the zone's power and IR
  checks, so its mbist-top step counts the zones from Liberty alone and
  fails on the pending row; the figure above comes from a whole zone MBIST
  run (`signoff run signoff/zic_zone_mbist.toml`, SIGNOFF OPEN on size)
  and the top's MBIST power and IR run after it.
* The kit's extra DRC rules at the top have never finished. The sign-off
  command runs the deck flat on one thread (5 h 5 min unfinished,
  drc-extra-2, a tool row). Its stand-in checks windows of the GDS in
  parallel (`make drc-extra`): on release 1.2's top, 76 of 108 windows
  were clean when it was stopped after 4 h (drc-extra-4). It was not run on
  top-route-16. The command also checks a copy of the top that keeps only
  part of each zone, which makes one false M3.d marker (a tool row;
  stand-in `make drc-min-area`). Tried again on top-route-16
  (drc-extra-6): the command now runs the extra deck in six parts side by
  side, each still flat on one thread; one part (LU.d) finished clean in
  935 s, and the run was stopped unfinished after 24 minutes of the deck
  to land this round. Both tool rows stay.
* Mutant survivors: seven at the zone (signoff-13) and those of the top
  (signoff-13), each with an argument, not a proof, in the survivor table
  of run bench-4.
* The zone's nominal-rate configuration was not run whole on the new
  layouts, so its rows of `runs/signoff.csv` are those of release 1.2, and
  the nominal-rate power figures are those of power-2. The zone's MBIST
  configuration ran whole on zone-route-10 (signoff-13, SIGNOFF OPEN on
  size, 28 passed).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, timing budgets, floorplan |
| `doc/interface.rst` | ports, ring registers, resets, BIST |
| `doc/integration.rst` | hand-off views, pins, clocks, power, rebuilding the block |
| `doc/release_notes.rst` | releases 1.0 to 1.2 |
| `doc/design_review.rst` | faults found in the plan and the runs that cover them |
| `runs/runs.rst` | every run that decided something, with its record |

## Tools

`signoff` (the sign-off command; only its SIGNOFF PASS signs a level off),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make.
The IHP SG13G2 kit must be at `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs through `.ci/run`, is `make ci`: the
model's self-checks, the bench with coverage and mutants at both levels,
the zone's flow through placement, the early sign-off of both levels and
the project's checks with their spoiled inputs.

`make all` rebuilds every result from a clean checkout, and `make signoff`
builds both levels and runs the sign-off command and every own check
(5 h 22 min at `NUM_CORES=8` in release-1.2).
`SIGNOFF_ARGS=--release make signoff` applies the release bars. Stages,
checks and the ECO are described in `doc/integration.rst`, section
"Rebuilding the block".
