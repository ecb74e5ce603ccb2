# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP
SG13G2 at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history
in SRAM and broadcasts it to four hardened partitions, `zic_zone`. Each
zone removes the other three seats' speech from its own beam with a
three-reference subband NLMS filter and adapts while its seat is silent. An
8-bit ring on its own 25 MHz clock configures the block, and all 17 SRAMs
have March C- BIST.

<img src="runs/images/zic_top_final.png" width="420" alt="Routed zic_top with its four zones (top-route-18)">

**The design is not signed off.** The top was laid out again from its
floorplan with 6 um TopMetal2 straps and then went through its new
antenna stage (top-route-18); the zone's layout is that of zone-route-11,
whose antenna stage needed no repair. Both levels went through sign-off
again in every configuration (run signoff-15). Every configuration of
the zone ends SIGNOFF OPEN on size alone; the top's full-load run ends
SIGNOFF OPEN on size and on levels, which reads the zone's OPEN, and its
MBIST and nominal-rate power and IR checks pass. The size check fails
at the specification's planned sizes at both levels. The project's
stricter antenna check passes at both levels (`make antenna-zone`, worst
199.1; `make antenna-edge`, worst 199.0), and the top's MBIST drop is
0.76% on VSS against its 1.0% share. The kit's extra DRC rules at the top
stay open as tool rows in `signoff/pending`, with the stand-in run only in
part (see Open). Release 1.2 (commit 7fdc510) was signed off at both
levels with the release bars (run release-1.2) under the limits of that
time, which planned 32,000 cells a zone and 24,000 at the top, twice the
specification's figures. Its layouts no longer follow from the main line.
The figures below come from the layouts of zone-route-11 and
top-route-18, built from the sources of commit 87e5a27 (the zone from
those of commit afda671, which build it the same), and the sign-off runs
of signoff-15, except where a row names another run.
Release notes are in `doc/release_notes.rst`, integration details in
`doc/integration.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 8.68 ns | zone +0.059 ns, top +0.347 ns, flat +0.085 ns | signoff-15 |
| hold, fast corner | at least 0 | zone +0.064 ns, top +0.0216 ns, flat +0.022 ns | signoff-15 |
| zone port budgets | met at all four zones | worst +0.111 ns (`zo_ready`, `u_zone2`, func, fast, early) | signoff-15 |
| SRAM setup margin | at least 0.3 ns | +0.388 ns worst (`u_history/u_hist2`) | signoff-15 |
| frame latency | at most 5,000 cycles | 3,260 cycles | signoff-15 |
| MBIST time | under 12,000 cycles | 10,254 cycles, a fault in each macro caught (36 of 36) | signoff-15 |
| broadcast | 3 cycles, hub paths within 20% | 3 cycles, 12.7% | signoff-15 |
| static IR drop | zone 2.0%, top 1.0% | zone 0.10% in func; top with its zones 0.71% in func (VSS, 8.56 mV; VDD 0.70%); in mbist 0.76% (VSS, 9.16 mV; VDD 0.75%), with each zone counted at a whole MBIST run of its own | signoff-15 |
| power, full load | | zone 38.8 mW, top with zones 195.9 mW | signoff-15 |
| power, nominal rate | | zone 25.5 mW, top with zones 142.0 mW (IR 0.52%) | signoff-15 |
| power, mbist | | zone 41.5 mW, top with zones 215.2 mW | signoff-15 |
| scan chains | at most 32 of 720 flops | 32, 20,016 flops, all shifted on the final databases | signoff-15 |
| antennas (stricter deck) | ratio 200 | zone alone 199.1 inside the zone, 197.1 inside an SRAM; top 199.0 inside the top, 163.5 into a zone, 69.8 out of a zone, 182.9 on a port net, 197.1 inside an SRAM; both pass, after one repair round at the top (3 diodes) | signoff-15 |
| DRC, LVS | clean | zone clean with the kit's extra rules; top clean on the main rules, the extra rules open (tool rows; stand-in: 72 of 108 windows clean, drc-extra-7) | signoff-15 |
| zone utilization | 52% | 51.7% | signoff-15 |
| electrical | 300 fF, port buffers | both levels pass | signoff-15 |
| size, zone | 16,000 planned, at most 24,000 synthesized | **24,648** synthesized, 35,116 placed | signoff-15 |
| size, top's own logic | 12,000 planned, at most 18,000 synthesized | **22,135** synthesized, 32,484 placed | signoff-15 |
| size, placed in all | 76,000 planned | 172,948 (four zones and the top's own cells, antenna cells aside) | signoff-15 |
| coverage | 90% lines and branches | zone 99.7%, top 99.8% lines and branches | signoff-15 |
| mutants | 26 of 30, 14 of 20 | zone 28 and 15, top 26 and 17 | signoff-15 |

`runs/runs.rst` lists every run with its record.

## Closed

* Antennas at both levels: each level has an antenna stage after its
  final stage (`make zone-antenna`, `make top-antenna`). It runs the
  stricter antenna check and, while a gate fails, puts a diode on a free
  site under a wire of the piece of the gate's net that carries the worst
  level's ratio, so that the diode is joined on that level, routes its net
  again, reads the join back and runs the final stage again. On the top
  it found the three nets of top-route-17 again (`net17863` into two
  zones at 313.1 on a 270 um Metal2 run, and the scan inputs of two flops
  at 202.0 and 201.8, which signoff-14's record had put on clock nets),
  joined three diodes on their levels, and the check then passed
  (top-route-18, worst 199.0). The zone's stage passed with no repair.
  The spoiled twins still fail: the zone's copy without its diodes at
  680.3 inside an SRAM, the top's at 550.5 into a zone and 631.0 out of
  one (signoff-15). *Torpoint-ZIC Integration*, section "Antenna stage",
  describes the stage.
* The top's MBIST drop: 0.76% on VSS and 0.75% on VDD against the top's
  1.0% share, with each zone counted at a whole MBIST run of its own
  (signoff-15; 1.018% on VSS in signoff-14). The top's TopMetal2 straps
  are 6 um wide instead of 4 um.
* Sign-off of both levels in every configuration on the new layouts
  (signoff-15): the zone's full-load, MBIST and nominal-rate runs end
  SIGNOFF OPEN on size alone, and the top's full-load run on size and on
  levels; the top's MBIST and nominal-rate power and IR checks pass.
  The top's configuration now names the zone's full-load run as the
  zones' power: without it the command took the newest zone run, which
  was the MBIST one.
* A `W_CMD` whose status byte the top's node samples after the assertion
  of `rst_n` is answered BUSY at every `ring_clk` phase, and one answered
  OK before it is abandoned with `W_STATUS` bit 1 at 0 (probe-3). The
  bench's `core_reset` run sweeps it and fails on the RTL before the mend
  (bench-6). *Torpoint-ZIC Interface*, section "Resets", states the rules.
* The status mirror: the `registers` run fails any read that shows a
  change of the core's status before the mirror's handshake allows or
  after 12 `ring_clk` cycles. It fails the RTL with the snapshot taken on
  every cycle and with `status_copy` loaded on every cycle, which passed
  every test before (bench-7).
* Zone electrical: no pin over 300 fF and every output port buffered
  (zone-route-10, and again on zone-route-11).
* Release 1.2 was signed off at both levels under the limits of its time
  (release-1.2), and its layouts were rebuilt byte-identical from an empty
  build folder (rebuild-2).
* The bench is ready for the power release (bench-5), and the power at the
  nominal rate and in MBIST was measured unit by unit on release 1.2's
  layouts (power-2).

## Open

`signoff/pending` lists each open item with its figure.

* Size: both levels exceed 1.5 times their planned cells after synthesis
  (zone 24,648 against 24,000, the top's own logic 22,135 against
  18,000, signoff-15). The kit has no full-adder cell, so every partial
  product of a multiplier is built from simple gates. While this item is
  open, no sign-off run of this design can pass, `make signoff` ends
  nonzero, and `make power-baseline` stops, because it takes only zone
  runs that passed.
* The kit's extra DRC rules at the top have never finished in the
  sign-off command (a tool row). It runs the deck flat on one thread
  (5 h 5 min unfinished, drc-extra-2), now in six parts side by side. On
  top-route-18 (drc-extra-7) seven of its nine parts finished with no
  marker, the extra deck's LU.a, LU.d and LU.d1 parts and its metal
  rules' part (M1.c to Slt.h4) among them; its part 0 (NW.a and 180 other
  rules) and its LU.c part had not finished when the run was stopped
  after 83 minutes. The
  command checks a copy of the top that keeps only part of each zone,
  which on top-route-14 to 16 made one false M3.d marker; on top-route-18
  the part that holds M3.d finished with no marker, so that tool row is
  removed. The stand-in checks windows of the GDS in parallel
  (`make drc-extra`): on
  top-route-18, 72 of 108 windows finished with no marker in its 2 h 20 min
  limit, every window of the top's region, the channel and the band among
  them; the 36 left lie over the zones' interiors and the west block's
  margins (drc-extra-7).
* Mutant survivors: seven at the zone and those of the top (signoff-15),
  each with an argument, not a proof, in the survivor table of run bench-4.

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
