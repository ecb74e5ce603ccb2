# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP
SG13G2 at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history
in SRAM and broadcasts it to four hardened partitions, `zic_zone`. Each
zone removes the other three seats' speech from its own beam with a
three-reference subband NLMS filter and adapts while its seat is silent. An
8-bit ring on its own 25 MHz clock configures the block, and all 17 SRAMs
have March C- BIST.

<img src="runs/images/zic_top_final.png" width="420" alt="Routed zic_top with its four zones (top-route-15)">

**The design is not signed off.** The top's ring node now answers a
`W_CMD` BUSY once `rst_n` is asserted, so that a weight command is never
answered OK and then dropped (commit 1f803ef, runs bench-6 and probe-3).
The change moved the synthesis of both levels, so both were laid out again
from it (flow runs zone-route-8 and top-route-15) and went through sign-off again
(run signoff-12). The zone's run ends SIGNOFF FAIL (27 passed; failed: electrical, whose
rows were listed while it ran; open: size), and the top's whole run had not finished at
this commit: of the checks that had ended, all passed but gatesim, which
failed on the bench of 76c310c and passes at both levels on the bench of
87d4584 (run alone), and size, which is open. Besides the size check, which fails at the
specification's planned sizes at both levels, the new zone layout has two
electrical misses, both listed in `signoff/pending`: four output pins of
the ECO's split buffers over 300 fF (318.1 fF at most) and `scan_out[5]`
driven by a register with no port buffer. The project's stricter antenna
check (`make antenna-edge`) fails on both new layouts, also listed.
Mending any of these changes the
zone's layout and views and so rebuilds the top. Release 1.2 (commit
7fdc510) was signed off at both levels with the release bars (run
release-1.2) under the limits of that time, which planned 32,000 cells a
zone and 24,000 at the top, twice the specification's figures. Its layouts
no longer follow from the main line. The figures below come from the
layouts of zone-route-8 and top-route-15, built from the sources of commit
1f803ef (flow, constraints and sign-off configurations as in release 1.2),
and the sign-off runs of signoff-12 on commit 76c310c, except where a row
names another run. Release notes are in `doc/release_notes.rst`,
integration details in `doc/integration.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 8.68 ns | zone +0.0009 ns, top +0.068 ns, flat +0.001 ns | signoff-12 |
| hold, fast corner | at least 0 | zone +0.039 ns, top +0.047 ns, flat +0.045 ns | signoff-12 |
| zone port budgets | met at all four zones | worst +0.074 ns (`scan_out[1]`, `u_zone2`, shift) | signoff-12 |
| SRAM setup margin | at least 0.3 ns | +0.451 ns worst (history) | signoff-12 |
| frame latency | at most 5,000 cycles | 3,260 cycles | signoff-12 |
| MBIST time | under 12,000 cycles | 10,254 cycles, a fault in each macro caught (36 of 36) | signoff-12 |
| broadcast | 3 cycles, hub paths within 20% | 3 cycles, 8.8% | signoff-12 |
| static IR drop | zone 2.0%, top 1.0% | zone 0.10% in func and in mbist; top not measured with the zones counted, since the zone's run ended FAIL and the top then counts each zone from its Liberty view alone (on release 1.2's layouts 0.946% in func and **1.016% in mbist**, power-2) | signoff-12, power-2 |
| power, full load | | zone 38.7 mW; top with zones not measured, for the same reason (194.1 mW on release 1.2's layouts) | signoff-12 |
| power, nominal rate | | zone 25.4 mW, top with zones 141.0 mW, on release 1.2's layouts | power-2 |
| power, mbist | | zone 41.5 mW; top with zones 214.3 mW on release 1.2's layouts | signoff-12, power-2 |
| scan chains | at most 32 of 720 flops | 32, 20,016 flops, all shifted on the final databases | signoff-12 |
| antennas into the zones | ratio 200 (stricter deck) | **231.0** (and markers inside the top and a zone's SRAM) | signoff-12 |
| DRC, LVS | clean | zone clean with the kit's extra rules; top not finished at this commit (LVS extraction done, DRC running) | signoff-12 |
| zone utilization | 52% | 51.5% | signoff-12 |
| zone electrical | 300 fF, port buffers | **4 pins over 300 fF** (318.1 fF worst), **`scan_out[5]` without a port buffer** | signoff-12 |
| size, zone | 16,000 planned, at most 24,000 synthesized | **24,648** synthesized, 35,093 placed | signoff-12 |
| size, top's own logic | 12,000 planned, at most 18,000 synthesized | **22,135** synthesized, 32,145 placed | signoff-12 |
| size, placed in all | 76,000 planned | 172,517 (four zones and the top's own cells) | signoff-12 |
| coverage | 90% lines and branches | zone 99.7%, top passes, one branch uncovered | signoff-12 |
| mutants | 26 of 30, 14 of 20 | zone 28 and 15, top 26 and 17 on release 1.2 (bench-5); not finished on the new bench | signoff-12, bench-5 |

`runs/runs.rst` lists every run with its record.

## Closed

* A `W_CMD` whose status byte the top's node samples after the assertion
  of `rst_n` is answered BUSY at every `ring_clk` phase, and one answered
  OK before it is abandoned with `W_STATUS` bit 1 at 0 (probe-3). The
  bench's `core_reset` run sweeps it and fails on the RTL before the mend
  (bench-6). *Torpoint-ZIC Interface*, section "Resets", states the rules.
* Both levels laid out again on the mended RTL with the flow of release
  1.2 (zone-route-8, top-route-15). A second build of the top gave the
  same databases from the detailed route on.
* Release 1.2 was signed off at both levels under the limits of its time
  (release-1.2), and its layouts were rebuilt byte-identical from an empty
  build folder (rebuild-2).
* The bench is ready for the power release (bench-5), and the power at the
  nominal rate and in MBIST was measured on release 1.2's layouts
  (power-2).

## Open

`signoff/pending` lists each open item with its figure.

* Zone electrical (zone-route-8, signoff-12): four output pins of the
  ECO's second-round split buffers are over 300 fF (318.1, 310.7, 308.4 and
  301.5 fF), and `scan_out[5]` is driven by a register that also feeds
  logic, with no port buffer. The ECO runs two fixed rounds and does not
  extract the second one's result, and only the top's ECO buffers output
  ports. Either fix changes the zone's layout and views, which rebuilds
  the top (about 75 minutes) and needs a new sign-off of both levels.
* The top's whole sign-off run of signoff-12 had not finished at this
  commit (mutants, DRC, LVS, levels, goals and record still running). Its
  gatesim failed with the bench of 76c310c, since a zone's RTL ring node was
  clocked once before its reset from random starts; with the bench of
  87d4584 gatesim passes at both levels when run alone. The top's `levels` check
  will read the zone's FAIL. The top's figures in the table come from that
  run's timing reports.
* Size: both levels exceed 1.5 times their planned cells after synthesis
  (zone 24,648 against 24,000, the top's own logic 22,135
  against 18,000, signoff-12). The kit has no full-adder cell, so every
  partial product of a multiplier is built from simple gates. While this
  item is open, no sign-off run of this design can pass, `make signoff`
  ends nonzero, and `make power-baseline` stops, because it takes only
  zone runs that passed.
* The top's VSS drop in `mbist` was 1.016% against 1.0% on release 1.2's
  layouts with each zone counted at its own MBIST run (power-2). It has not
  been measured that way on the new layouts: `make signoff`'s mbist-top step
  counts the zones from Liberty alone (48.87 mW) and fails on the pending
  row, which stays until a measurement with the zones counted.
* The kit's extra DRC rules at the top have never finished. The sign-off
  command runs the deck flat on one thread (5 h 5 min unfinished,
  drc-extra-2, a tool row). Its stand-in checks windows of the GDS in
  parallel (`make drc-extra`): on release 1.2's top, 76 of 108 windows
  were clean when it was stopped after 4 h (drc-extra-4). It was not run on
  top-route-15. The command also checks a copy of the top that keeps only
  part of each zone, which makes one false M3.d marker (a tool row;
  stand-in `make drc-min-area`).
* Antennas (`make antenna-edge`, the stricter copy of the kit's deck):
  231.0 into a zone, 200.1 inside the top and 239.7 inside a zone's SRAM,
  against 200 (signoff-12). Release 1.2's layouts passed (195.8). The
  kit's own deck passes at both levels.
* Mutant survivors: seven at the zone (signoff-12) and those of the top
  (bench-5, and signoff-12 where it finished), each with an argument, not a
  proof, in the survivor table of run bench-4.
* The zone's MBIST and nominal-rate configurations were not run whole on
  the new layouts, so their rows of `runs/signoff.csv` other than power
  and IR are those of release 1.2, and the nominal-rate power figures are
  those of power-2.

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
