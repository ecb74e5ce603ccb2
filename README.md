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

![Placed zic_top](runs/images/zic_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size with scan, and the zone has a clock tree and a global route; detailed
routing, GDS and the whole sign-off run are open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns) | zone -0.076 ns, top +0.568 ns worst setup slack after placement, ideal clocks | zone-place-3, top-place-3 |
| frame latency, last input to last coefficient write | at most 5,000 cycles | 3,260 cycles | bench-2 |
| MBIST of all 17 macros | under 12,000 cycles | 10,254 cycles | bench-2 |
| zone utilization | 52% | 48.4% after placement with scan | zone-place-3 |
| zone cells | 16,000 planned, 32,000 ceiling | 27,176 logic cells (29,147 with buffers) | zone-synth-1 |
| top cells | 12,000 planned, 24,000 ceiling | 22,115 logic cells (23,537 with buffers) | top-synth-1 |
| scan chains | at most 32 of at most 720 flops | 32: each zone 6 of 684 or 685 flops, top 8 of 432 or 433 | zone-place-3, top-place-3 |
| plain channels between zones | at most 30 um | 29.76 um | top-place-1 |
| band opening track use | at most 70% per layer | Metal3 82%, Metal5 40% | top-place-4 |
| static IR drop | 2.0% zone, 1.0% top | not run | |
| setup and hold in every mode, DRC, LVS | sign-off | not run | |

Figures come from the runs recorded in `runs/`; the commit that added each
record holds the sources that made it.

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
sign-off command (with mutants), the zone's flow through placement, the
early sign-off of both levels and the floorplan and scan check. The flow
stages are `make zone-synth`, `zone-floorplan`, `zone-place`, `zone-views`,
`top-synth`, `top-floorplan` and `top-place`. A stage reruns when the content
of its inputs changes.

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

See `signoff/pending` for the items that stand open with their figures, and
`runs/runs.rst` for the state of each level.
