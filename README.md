# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP
SG13G2 at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history
in SRAM and broadcasts it to four hardened partitions, `zic_zone`. Each
zone removes the other three seats' speech from its own beam with a
three-reference subband NLMS filter and adapts while its seat is silent. An
8-bit ring on its own 25 MHz clock configures the block, and all 17 SRAMs
have March C- BIST.

<img src="runs/images/zic_top_final.png" width="420" alt="Routed zic_top with its four zones (top-route-14)">

**The design is not signed off at the specification's planned sizes.** The
size check allows a synthesized netlist 1.5 times its level's planned cells,
and both levels exceed it (run size-1): the zone has 24,630 logic cells
against 24,000, and the top's own logic 22,181 against 18,000. Release 1.2
(commit 7fdc510) was signed off at both levels with the release bars (run
release-1.2: SIGNOFF PASS for `zic_zone` and `zic_top`, lock compared, 21 of
21 steps of `make signoff`) under the limits of that time, which planned
32,000 cells a zone and 24,000 at the top, twice the specification's
figures. The figures below come from commit 7fdc510, except those of runs
bench-5, power-2, drc-extra-4, size-1 and signoff-11, which were measured on
release 1.2's layouts by the commits that add their records (bench, scripts,
sign-off configurations, limits and documents only). Those layouts were
rebuilt byte-identical from an empty build folder on commit 3b5e2c4
(rebuild-2). Release notes are in `doc/release_notes.rst`, integration
details in `doc/integration.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 8.68 ns | zone +0.068 ns, top +0.297 ns, flat +0.087 ns | release-1.2 |
| hold, fast corner | at least 0 | zone +0.045 ns, top +0.034 ns, flat +0.034 ns | release-1.2 |
| zone port budgets | met at all four zones | worst +0.105 ns (`zo_ready`, `u_zone0`) | release-1.2 |
| SRAM setup margin | at least 0.3 ns | +0.421 ns worst (history) | release-1.2 |
| frame latency | at most 5,000 cycles | 3,260 cycles | release-1.2 |
| MBIST time | under 12,000 cycles | 10,254 cycles, a fault in each macro caught (36 of 36) | release-1.2 |
| broadcast | 3 cycles, hub paths within 20% | 3 cycles, 13.5% | release-1.2 |
| static IR drop | zone 2.0%, top 1.0% | zone 0.12%; top 0.946% in func, **1.016% in mbist** | release-1.2, power-2 |
| power, full load | | zone 38.6 mW, top with zones 194.1 mW | release-1.2 |
| power, nominal rate | | zone 25.4 mW, top with zones 141.0 mW | power-2 |
| power, mbist | | zone 41.4 mW, top with zones 214.3 mW | power-2 |
| scan chains | at most 32 of 720 flops | 32, all shifted on the final databases | release-1.2 |
| antennas into the zones | ratio 200 (stricter deck) | worst 195.8 | release-1.2 |
| DRC, LVS | clean | clean on the kit's main rules at both levels; extra rules clean at the zone, unfinished at the top (76 of 108 windows clean) | release-1.2, drc-extra-1, drc-extra-4 |
| zone utilization | 52% | 51.4% | release-1 |
| size, zone | 16,000 planned, at most 24,000 synthesized | **24,630** synthesized, 34,941 placed | size-1 |
| size, top's own logic | 12,000 planned, at most 18,000 synthesized | **22,181** synthesized, 32,812 placed | size-1 |
| size, placed in all | 76,000 planned | 172,576 (four zones and the top's own cells) | size-1 |
| coverage | 90% lines and branches | zone 99.7%, top 99.8% | bench-5 |
| mutants | 26 of 30, 14 of 20 | zone 28 and 15, top 26 and 17 | bench-5 |

`runs/runs.rst` lists every run with its record.

## Closed

* Both levels signed off by the sign-off command with the release bars
  under release 1.2's limits (32,000 and 24,000 planned cells), and every
  own check of `make signoff` passes (release-1.2). With the
  specification's planned sizes the size check fails at both levels (see
  Open).
* The layouts of release 1.2 are byte-identical to zone-route-7 and
  top-route-14, and a rebuild from an empty build folder on a replaced
  machine gave the same databases again (rebuild-2).
* The bench is ready for the power release (bench-5). A run at the nominal
  frame rate (`make bench-nominal`, in CI) and idle, reset and MBIST phases
  pass, every bench run passes on both levels' netlists, and the bench
  catches the clock-gating faults PR-1 to PR-4 once they are made
  (`scripts/gating_faults.py`).
* The power at the nominal rate and in MBIST is measured with each zone
  counted at its own run, and the planned gates' savings are estimated
  (power-2).

## Open

`signoff/pending` lists each open item with its figure.

* Size: both levels exceed 1.5 times their planned cells after synthesis
  (zone 24,630 against 24,000, the top's own logic 22,181 against 18,000,
  run size-1). The kit has no full-adder cell, so every partial product of
  a multiplier is built from simple gates. While this item is open, no
  sign-off run of this design can pass: both levels end in SIGNOFF OPEN,
  the top with its `levels` check open too, since the zone's run is open
  (signoff-11). `make signoff` therefore ends nonzero, and `make
  power-baseline` stops, because it takes only zone runs that passed. The
  power figures of power-2 were made under release 1.2's limits.
* The top's VSS drop in `mbist` is 1.016% against 1.0%, once each zone
  counts at its own MBIST power (power-2). The power release must bring it
  back.
* The kit's extra DRC rules at the top have never finished. The sign-off
  command runs the deck flat on one thread (5 h 5 min unfinished,
  drc-extra-2, a tool row). Its stand-in now checks windows of the GDS in
  parallel (`make drc-extra`): 76 of 108 windows were clean when it was
  stopped after 4 h, and a whole run takes about 7 h on six threads
  (drc-extra-4). The command also checks a copy of the top that keeps only
  part of each zone, which makes one false M3.d marker (a tool row;
  stand-in `make drc-min-area`).
* The antenna margin into the zones is 195.8 against 200 on the stricter
  deck.
* Mutant survivors: seven at each level, each with a written argument, not
  a proof, in the survivor table of run bench-4.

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
