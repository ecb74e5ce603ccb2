# Torpoint-ZIC

Torpoint-ZIC is a four-zone cabin speech interference canceller in IHP
SG13G2 at 115.2 MHz. The top level, `zic_top`, forms one beam per seat and
band from eight microphones in 32 subbands, keeps 16 frames of beam history
in SRAM and broadcasts it to four hardened partitions, `zic_zone`. Each
zone removes the other three seats' speech from its own beam with a
three-reference subband NLMS filter and adapts while its seat is silent. An
8-bit ring on its own 25 MHz clock configures the block, and all 17 SRAMs
have March C- BIST.

<img src="runs/images/zic_top_final.png" width="420" alt="Routed zic_top with its four zones (top-route-17)">

**The design is not signed off.** Both levels were laid out again from
synthesis (zone-route-11, top-route-17) with an antenna diode beside each
SRAM input, each zone input pin and each top gate that a zone drives, put
in by the last ECO round of each level, and went through sign-off again
(run signoff-14). The zone's run ends SIGNOFF OPEN (28 passed; open:
size) and the top's ends SIGNOFF OPEN (28 passed; open: size, and levels,
which reads the zone's OPEN). The size check fails at the specification's
planned sizes at both levels. The project's stricter antenna check now
judges every gate, those inside the SRAMs and the zones included. It
passes on the zone's own GDS (`make antenna-zone`) and no longer fails on
the nets of the earlier layouts, but on the new top it fails on three
other nets (`make antenna-edge`: 313.1 into two zones, 201.8 and 202.0 on
two clock nets, against 200). The top's VSS drop in MBIST is 1.018%
against 1.0%. These are listed in `signoff/pending` and below. The bench's
`registers` run now times status reads against the status mirror's
handshake (bench-7). Release 1.2 (commit 7fdc510) was signed off at both
levels with the release bars (run release-1.2) under the limits of that
time, which planned 32,000 cells a zone and 24,000 at the top, twice the
specification's figures. Its layouts no longer follow from the main line.
The figures below come from the layouts of zone-route-11 and
top-route-17, built from the sources of commit afda671, and the sign-off
runs of signoff-14, except where a row names another run.
Release notes are in `doc/release_notes.rst`, integration details in
`doc/integration.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 8.68 ns | zone +0.059 ns, top +0.347 ns, flat +0.085 ns | signoff-14 |
| hold, fast corner | at least 0 | zone +0.064 ns, top +0.0215 ns, flat +0.021 ns | signoff-14 |
| zone port budgets | met at all four zones | worst +0.111 ns (`zo_ready`, `u_zone2`, func, fast, early) | signoff-14 |
| SRAM setup margin | at least 0.3 ns | +0.388 ns worst (`u_history/u_hist2`) | signoff-14 |
| frame latency | at most 5,000 cycles | 3,260 cycles | signoff-14 |
| MBIST time | under 12,000 cycles | 10,254 cycles, a fault in each macro caught (36 of 36) | signoff-14 |
| broadcast | 3 cycles, hub paths within 20% | 3 cycles, 12.7% | signoff-14 |
| static IR drop | zone 2.0%, top 1.0% | zone 0.10% in func; top with its zones 0.951% in func (VSS, 11.4 mV); in mbist **1.018%** (VSS, 12.2 mV at `u_zone3`), with each zone counted at a whole MBIST run of its own | signoff-14 |
| power, full load | | zone 38.8 mW, top with zones 195.9 mW | signoff-14 |
| power, nominal rate | | zone 25.4 mW, top with zones 141.0 mW, on release 1.2's layouts | power-2 |
| power, mbist | | zone 41.5 mW, top with zones 215.2 mW | signoff-14 |
| scan chains | at most 32 of 720 flops | 32, 20,016 flops, all shifted on the final databases | signoff-14 |
| antennas (stricter deck) | ratio 200 | zone alone 199.1, passes; top: into a zone **313.1** (`net17863` to `bc_beams[10]` of `u_zone0` and `u_zone2`), inside the top **202.0** and **201.8** (two clock nets), out of a zone 69.8, inside an SRAM 197.1 | signoff-14 |
| DRC, LVS | clean | zone clean with the kit's extra rules; top clean (the kit's extra rules not run at the top) | signoff-14 |
| zone utilization | 52% | 51.7% | signoff-14 |
| electrical | 300 fF, port buffers | both levels pass | signoff-14 |
| size, zone | 16,000 planned, at most 24,000 synthesized | **24,648** synthesized, 35,116 placed | signoff-14 |
| size, top's own logic | 12,000 planned, at most 18,000 synthesized | **22,135** synthesized, 32,484 placed | signoff-14 |
| size, placed in all | 76,000 planned | 172,948 (four zones and the top's own cells, antenna cells aside) | signoff-14 |
| coverage | 90% lines and branches | zone 99.7%, top 99.8% lines and branches | signoff-14 |
| mutants | 26 of 30, 14 of 20 | zone 28 and 15, top 26 and 17 | signoff-14 |

`runs/runs.rst` lists every run with its record.

## Closed

* A `W_CMD` whose status byte the top's node samples after the assertion
  of `rst_n` is answered BUSY at every `ring_clk` phase, and one answered
  OK before it is abandoned with `W_STATUS` bit 1 at 0 (probe-3). The
  bench's `core_reset` run sweeps it and fails on the RTL before the mend
  (bench-6). *Torpoint-ZIC Interface*, section "Resets", states the rules.
* Both levels laid out again from synthesis with the ECO's pin diodes
  (zone-route-11, top-route-17) and through sign-off again (signoff-14):
  the zone ends SIGNOFF OPEN on size alone, the top on size and on levels,
  which reads the zone's OPEN. Every other check passes at both levels,
  gatesim with the status mirror test and the electrical checks included.
* The stricter antenna check's faults on the earlier layouts are gone:
  `A_ADDR[7]` of `u_coef0` in the zone (241 on Metal3 before) and of
  `u_hist3` and `u_hist1` at the top (247 and 222 on Metal4), now worst
  197.1 at any SRAM; `zo_data[9]` out of `u_zone0` (563.8 before), now
  69.8 out of a zone at worst. The zone's own GDS passes alone
  (`make antenna-zone`, worst 199.1), and its spoiled copy without the
  diodes fails (680.3 at an SRAM, 251.6 on a port net).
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
  nominal rate and in MBIST was measured on release 1.2's layouts
  (power-2).

## Open

`signoff/pending` lists each open item with its figure.

* Antennas (`make antenna-edge`, signoff-14) on three nets of the new top,
  against 200: `net17863` into `u_zone0` and `u_zone2` (`bc_beams[10]`)
  at 313.1, 309.2 of it on Metal2, where a 270 um Metal2 run joins the
  two zones' pins and the top's diodes beside them are joined only from
  Metal3; and two clock nets of the top at 201.8
  (`clknet_leaf_364_clk_regs`, Metal2) and 202.0 (a clock net of
  `u_energy`, Metal3). A fix is an ECO stage on the routed top that reads
  the check's markers and joins a diode to each failing net on the failing
  level, or breaks the long Metal2 run. The kit's own deck passes at both
  levels.
* Size: both levels exceed 1.5 times their planned cells after synthesis
  (zone 24,648 against 24,000, the top's own logic 22,135 against
  18,000, signoff-14). The kit has no full-adder cell, so every partial
  product of a multiplier is built from simple gates. While this item is
  open, no sign-off run of this design can pass, `make signoff` ends
  nonzero, and `make power-baseline` stops, because it takes only zone
  runs that passed.
* The top's VSS drop in `mbist` is 1.018% against 1.0% with each zone
  counted at a whole MBIST run of its own (signoff-14; 1.017% in
  signoff-13, 1.016% on release 1.2's layouts, power-2); VDD is 0.993% and func
  0.951%. The top counts a zone at a whole run of the zone's own that
  ended PASS or OPEN, so `make signoff`'s mbist-zone step now runs the
  zone's MBIST configuration whole.
* The kit's extra DRC rules at the top have never finished. The sign-off
  command runs the deck flat on one thread (5 h 5 min unfinished,
  drc-extra-2, a tool row). Its stand-in checks windows of the GDS in
  parallel (`make drc-extra`): on release 1.2's top, 76 of 108 windows
  were clean when it was stopped after 4 h (drc-extra-4). It was not run on
  top-route-16 or top-route-17. The command also checks a copy of the top that keeps only
  part of each zone, which makes one false M3.d marker (a tool row;
  stand-in `make drc-min-area`). Tried again on top-route-16
  (drc-extra-6): the command now runs the extra deck in six parts side by
  side, each still flat on one thread; one part (LU.d) finished clean in
  935 s, and the run was stopped unfinished after 24 minutes of the deck
  to land this round. Both tool rows stay.
* Mutant survivors: seven at the zone (signoff-14) and those of the top
  (signoff-14), each with an argument, not a proof, in the survivor table
  of run bench-4.
* The zone's nominal-rate configuration was not run whole on the new
  layouts, so its rows of `runs/signoff.csv` are those of release 1.2, and
  the nominal-rate power figures are those of power-2.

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
