#!/usr/bin/env python3
"""Frame phases of a power workload"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 8.68
FRAME_CYCLES = 115200
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def fail(message):
    print(f"power-phases: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--window-ns", type=float)
    parser.add_argument("--report", help="a power run's report.json, whose workload_ns ends the window")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--figures", nargs=2, metavar=("FROM", "TO"),
                        help="FIGURE lines of the run that start and end the window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.report:
        figures = json.loads(Path(args.report).read_text()).get("figures", {})
        if "workload_ns" not in figures:
            fail(f"no workload_ns in {args.report}")
        args.window_ns = figures["workload_ns"]
    if args.window_ns is None and not args.figures:
        fail("give --window-ns, --report or --figures")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Build the bench with the probe
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    srams = Path(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [srams / f"{name}.v" for name in SRAMS]
    for model in models:
        if not model.is_file():
            fail(f"no model at {model}")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "-j", "4", "--x-initial", "unique", "--x-assign", "unique"]
    command += [str(model) for model in models] + sources + [str(ROOT / "scripts/power_phases.sv")]
    print("power-phases: building the bench with the probe", flush=True)
    with open(out / "build.log", "w") as log:
        if subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT) != 0:
            fail(f"the build failed, see {out / 'build.log'}")

    # Run it as the power check does
    run = [str(out / "obj/bench"), "+verilator+seed+1", f"+test={args.test}", f"+period_ns={PERIOD_NS}"]
    print("power-phases: running", " ".join(run[1:]), flush=True)
    with open(out / "run.log", "w") as log:
        status = subprocess.call(run, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text(errors="replace")
    if status != 0 or "BENCH PASS" not in text:
        fail(f"the run did not pass (exit {status}), see {out / 'run.log'}")

    # Take the window from the run's own figures
    if args.figures:
        values = {}
        for line in text.splitlines():
            match = re.match(r"^FIGURE (\w+) ([\d.]+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        for name in args.figures:
            if name not in values:
                fail(f"the run prints no FIGURE {name}")
        args.from_ns, args.window_ns = values[args.figures[0]], values[args.figures[1]]
        if args.window_ns <= args.from_ns:
            fail(f"the window ends at {args.window_ns} ns, before its start at {args.from_ns} ns")

    # Read the probe's lines
    inputs, done, outputs, events = [], [], [], {}
    pattern = re.compile(r"^PHASE (\w+) (\d+)(?: (tag|zone) (\d+))?$")
    for line in text.splitlines():
        if not line.startswith("PHASE "):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unread probe line: {line}")
        kind, cycle = match.group(1), int(match.group(2))
        if kind == "input":
            inputs.append((cycle, int(match.group(4))))
        elif kind == "done":
            done.append((cycle, int(match.group(4))))
        elif kind == "output":
            outputs.append(cycle)
        else:
            events.setdefault(kind, []).append(cycle)

    # Group the inputs into frames and match each to its zones' frame ends
    frames = []
    for cycle, tag in inputs:
        if tag == 0 or not frames:
            frames.append([cycle, cycle])
        frames[-1][1] = cycle
    ends = {}
    counts = [0, 0, 0, 0]
    for cycle, zone in done:
        ends.setdefault(counts[zone], []).append(cycle)
        counts[zone] += 1
    first = int(args.from_ns / PERIOD_NS)
    last = int(args.window_ns / PERIOD_NS)
    window = last - first
    phase = bytearray(window + 1)
    lines = [f"test {args.test}", f"window {args.from_ns:.2f} to {args.window_ns:.2f} ns, clk cycles {first} to {last}"]
    for name, cycles in sorted(events.items()):
        lines.append(f"event {name} " + " ".join(str(cycle) for cycle in cycles))
    for index, (start, end) in enumerate(frames):
        finish = max(ends[index]) if index in ends and len(ends[index]) == 4 else None
        lines.append(f"frame {index} inputs {start} to {end}" +
                     (f", zones done {finish} ({finish - end} cycles after the last input)" if finish else
                      ", zones not done"))
        for cycle in range(max(start, first), min(end, last) + 1):
            phase[cycle - first] |= 1
        if finish:
            for cycle in range(max(end + 1, first), min(finish, last) + 1):
                phase[cycle - first] |= 2
    share = {code: phase.count(code) for code in range(4)}
    names = {1: "inputs only", 2: "zones computing only", 3: "inputs and zones computing", 0: "neither (idle)"}
    for code in (1, 3, 2, 0):
        lines.append(f"phase {names[code]}: {share[code]} cycles, {100 * share[code] / (window + 1):.2f}% of the window, "
                     f"{100 * share[code] / FRAME_CYCLES:.2f}% of a {FRAME_CYCLES}-cycle frame")
    # A March runs from a bist_start to the next bist_done, unless a reset cuts it
    for end in events.get("bist_done", []):
        starts = [cycle for cycle in events.get("bist_start", []) if cycle < end]
        if not starts:
            fail(f"bist_done at cycle {end} without a bist_start")
        start = starts[-1]
        if start > last or end < first:
            continue
        inside = max(0, min(end, last) - max(start, first))
        lines.append(f"phase MBIST March: cycles {start} to {end}, {inside} cycles, "
                     f"{100 * inside / (window + 1):.2f}% of the window")
    starts = events.get("bist_start", [])
    for index, start in enumerate(starts):
        if start > last:
            continue
        following = starts[index + 1] if index + 1 < len(starts) else last + 1
        if not any(start < end <= following for end in events.get("bist_done", [])):
            resets = [cycle for cycle in events.get("reset_release", []) if start < cycle < following]
            lines.append(f"phase MBIST March cut: started at cycle {start}, no bist_done before "
                         + (f"the reset released at cycle {resets[0]}" if resets else "the window ends"))
    lines.append(f"window {window + 1} cycles, {(window + 1) / FRAME_CYCLES:.3f} of a {FRAME_CYCLES}-cycle frame, "
                 f"{len(frames)} frames of inputs, {len(inputs)} inputs, {len(outputs)} outputs")
    (out / "phases.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("frame ")))
    print("power-phases: PASS")


if __name__ == "__main__":
    main()
