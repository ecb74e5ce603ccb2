#!/usr/bin/env python3
# Reset probe of zic_top
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "probe_resets")
BENCH = "tb/probe/zic_probe_resets.sv"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
RING_NS = 40.0
INIT_CYCLES = 512
SIM_TIMEOUT = 1800

# Phases are the time of the first rising ring_clk edge. The 5 ps offset keeps
# every ring_clk edge off the clk edges and off the reset edges, which fall on
# a 10 ps grid. M4 counts its reset from a ring_clk edge, so its offsets end in
# half a nanosecond. No reset edge therefore meets a clock edge in one time step.
PHASES = [0.505 + 2.0 * step for step in range(20)]
M0_SHIFTS = 40
SWEEPS = {
    "m1": list(range(-400, 401, 2)),
    "m2": list(range(0, 400, 2)) + list(range(400, 701)),
    "m3": list(range(450, 651)),
    "m4a": [step + 0.5 for step in range(-80, 200)],
    "m4b": [step + 0.5 for step in range(-80, 200)],
    "m5": list(range(0, 241, 2)),
    "m6": list(range(1, 17)),
}
NODE_NAMES = ["top", "zone 0", "zone 1", "zone 2", "zone 3"]


def fail(message):
    print(f"probe_resets: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"probe_resets: {message}", flush=True)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(srams, f"{sram}.v") for sram in SRAMS]
    libraries = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    for model in models + libraries:
        if not os.path.exists(model):
            fail(f"no model at {model}")
    return models, libraries


def build(top, bench, folder, name):
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    models, libraries = kit_models()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", top, "--Mdir", os.path.join(folder, "obj"),
               "-o", name, "-j", "2", "--x-initial", "unique", "--x-assign", "unique"]
    command += models
    for library in libraries:
        command += ["-v", library]
    command += files + [bench]
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    progress(f"building {bench} into {os.path.join(folder, 'obj')}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            fail("verilator is not on the PATH")
    binary = os.path.join(folder, "obj", name)
    if status != 0 or not os.path.exists(binary):
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"the build of {bench} exited {status}, log in {log}")
    progress(f"built in {time.time() - start:.0f} s")
    return binary


# The signed-off bench's own count of the rise, from every run of its list
RISE_LINE = re.compile(r"^\[[0-9.]+ ns, cycle [0-9]+\] (.*): fb_in_ready rose ([0-9]+) cycles after rst_n release$")


def bench_one(binary, plusargs, log):
    arguments = [binary, "+verilator+seed+1"] + plusargs.split()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"bench run {plusargs} timed out")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"bench run {plusargs} did not pass, log in {log}")
    return [(match.group(1), int(match.group(2))) for match in map(RISE_LINE.match, result.stdout.splitlines())
            if match]


def bench_figures(jobs):
    folder = os.path.join(OUT, "bench")
    binary = build("zic_tb", "tb/zic_tb.sv", folder, "bench")
    with open(os.path.join(ROOT, "design.json")) as design:
        runs = json.load(design)["bench"]["plusargs"]
    rows = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        logs = [os.path.join(folder, f"run_{index}.log") for index in range(len(runs))]
        futures = [pool.submit(bench_one, binary, plusargs, log) for plusargs, log in zip(runs, logs)]
        for plusargs, future in zip(runs, futures):
            rises = future.result()
            progress(f"bench {plusargs}: {len(rises)} rises")
            labels = {}
            for label, value in rises:
                labels.setdefault(label, []).append(value)
            for label, values in labels.items():
                rows.append([plusargs, label, len(values), span(values)])
    return table("Bench  the signed-off bench's own rise lines, every run of its list",
                 ["run", "step", "rises", "cycles"], rows)


def run_one(binary, probe, phase):
    name = f"{probe}_{phase:06.3f}"
    arguments = [binary, "+verilator+seed+1", f"+probe={probe}", f"+ring_phase_ns={phase}"]
    if probe == "m0":
        arguments.append(f"+shifts={M0_SHIFTS}")
        expected = list(range(M0_SHIFTS))
    else:
        expected = SWEEPS[probe]
        points = os.path.join(OUT, "points", f"{probe}.txt")
        arguments.append(f"+points={points}")
    log = os.path.join(OUT, "logs", f"{name}.log")
    start = time.time()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=SIM_TIMEOUT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        status = "timeout"
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(output)
    return probe, phase, expected, output, status, seconds, log


# ---------------------------------------------------------------------------
# Parsing

TRIAL = re.compile(r"^TRIAL (m0|m1|m2|m3|m4a|m4b|m5|m6) ((?:\S+=\S+ ?)+)$")
FIELDS = {
    "m0": ["phase", "shift", "ring_offset", "rise", "in_reset", "unknown", "out_valid"],
    "m1": ["phase", "g", "rise", "rise_ring", "in_reset", "unknown", "out_valid"],
    "m2": ["phase", "k", "rise", "rise_ring", "ring_pulse", "drops", "in_reset", "unknown", "out_valid"],
    "m3": ["phase", "k", "rise", "rise_ring", "ring_pulse", "drops", "nodes", "values", "in_reset", "unknown",
           "out_valid"],
    "m4a": ["phase", "d", "answer", "rise", "old", "new", "mu", "kept", "in_reset", "unknown", "out_valid"],
    "m4b": ["phase", "d", "answer", "rise", "w_status_before", "w_status_rise", "w_status", "weight", "accepted",
            "launched", "reached", "in_reset", "unknown", "out_valid"],
    "m5": ["phase", "g", "rise", "rise_ring", "nodes", "values", "in_reset", "unknown", "out_valid"],
    "m6": ["phase", "j", "offset", "id", "reg", "values", "valid", "in_reset", "unknown", "out_valid"],
}
SWEPT = {"m0": "shift", "m1": "g", "m2": "k", "m3": "k", "m4a": "d", "m4b": "d", "m5": "g", "m6": "j"}


def parse(probe, phase, expected, output, status, log):
    problems = []
    trials = []
    ended = None
    for line in output.splitlines():
        if line.startswith("PROBE ERROR"):
            problems.append(line)
        elif line.startswith("PROBE END"):
            ended = line
        elif line.startswith("TRIAL"):
            match = TRIAL.match(line)
            if not match or match.group(1) != probe:
                problems.append(f"unparsed line: {line}")
                continue
            fields = dict(item.split("=", 1) for item in match.group(2).split())
            if sorted(fields) != sorted(FIELDS[probe]):
                problems.append(f"unexpected fields: {line}")
                continue
            trials.append(fields)
        elif line.startswith("%Error") or line.startswith("%Warning"):
            problems.append(line)
    if status != 0:
        problems.append(f"the simulation exited {status}")
    if ended is None:
        problems.append("no PROBE END line")
    elif ended != f"PROBE END errors=0 trials={len(expected)}":
        problems.append(ended)
    seen = [round(float(trial[SWEPT[probe]]), 3) for trial in trials]
    if seen != [round(float(point), 3) for point in expected]:
        problems.append(f"{len(seen)} trials for {len(expected)} points")
    for trial in trials:
        if abs(float(trial["phase"]) - phase) > 0.0005:
            problems.append(f"trial of phase {trial['phase']} in the run of phase {phase}")
            break
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        fail(f"{probe} at phase {phase:.3f} did not run cleanly, log in {log}")
    return trials


# ---------------------------------------------------------------------------
# Tables

def number(text):
    return None if text in ("never", "none") else int(text)


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values)}..{max(values)}" if min(values) != max(values) else f"{min(values)}"


def ranges(values, step=1):
    values = sorted(set(values))
    if not values:
        return "-"
    parts = []
    first = last = values[0]
    for value in values[1:]:
        if value - last <= step:
            last = value
            continue
        parts.append(f"{first}..{last}" if first != last else f"{first}")
        first = last = value
    parts.append(f"{first}..{last}" if first != last else f"{first}")
    return ", ".join(parts)


def table(title, header, rows):
    lines = [title]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def monitor_faults(trials):
    return sum(int(trial["in_reset"]) + int(trial["unknown"]) + int(trial["out_valid"]) for trial in trials)


def class_of(nodes):
    if "U" in nodes:
        return "unread"
    if nodes == "WWWWW":
        return "all written"
    if nodes == "DDDDD":
        return "all default"
    if "M" in nodes:
        return "node mixture " + nodes
    default = [NODE_NAMES[index] for index, state in enumerate(nodes) if state == "D"]
    return "mixed, default: " + ", ".join(default)


def table_m0(results):
    rows = []
    everything = []
    for phase in PHASES:
        trials = results[("m0", phase)]
        rises = [number(trial["rise"]) for trial in trials]
        everything += rises
        rows.append([f"{phase:.3f}", len(trials), span(rises), rises[0] if rises[0] is not None else "never",
                     sum(rise is None for rise in rises), monitor_faults(trials)])
    rows.append(["all", len(everything), span(everything), "", sum(rise is None for rise in everything), ""])
    return table(f"M0  rst_n alone, 160 ns, configured and idle ({M0_SHIFTS} release times a phase, "
                 "shifted by whole clk periods)",
                 ["phase ns", "trials", "rise", "rise, shift 0", "never", "monitor faults"], rows)


def table_m1(results):
    rows = []
    totals = {"pos": [], "neg": [], "pos_ring": [], "neg_ring": [], "count_pos": 0, "count_neg": 0}
    for phase in PHASES:
        trials = results[("m1", phase)]
        late = [trial for trial in trials if int(trial["g"]) >= 0]
        early = [trial for trial in trials if int(trial["g"]) <= 0]
        row = [f"{phase:.3f}"]
        for key, chosen in (("pos", late), ("neg", early)):
            rises = [number(trial["rise"]) for trial in chosen]
            ring_rises = [number(trial["rise_ring"]) for trial in chosen]
            totals[key] += rises
            totals[key + "_ring"] += ring_rises
            totals["count_" + key] += len(chosen)
            row += [len(chosen), span(rises), span(ring_rises)]
        row.append(sum(number(trial["rise"]) is None for trial in trials))
        row.append(monitor_faults(trials))
        rows.append(row)
    rows.append(["all", totals["count_pos"], span(totals["pos"]), span(totals["pos_ring"]), totals["count_neg"],
                 span(totals["neg"]), span(totals["neg_ring"]), "", ""])
    first = table("M1  both asserted together 160 ns, ring_rst_n released g ns after rst_n (g -400..400, step 2)",
                  ["phase ns", "g 0..400", "rise", "rise after ring", "g -400..0", "rise", "rise after ring",
                   "never", "monitor faults"], rows)

    # rise against g over every phase
    bins = [(-400, -201), (-200, -101), (-100, -41), (-40, -1), (0, 0), (2, 40), (42, 100), (102, 200), (202, 300),
            (302, 400)]
    rows = []
    for low, high in bins:
        chosen = [trial for phase in PHASES for trial in results[("m1", phase)] if low <= int(trial["g"]) <= high]
        rows.append([f"{low}..{high}" if low != high else f"{low}", len(chosen),
                     span([number(trial["rise"]) for trial in chosen]),
                     span([number(trial["rise_ring"]) for trial in chosen])])
    second = table("M1  rise against g, every phase", ["g ns", "trials", "rise", "rise after ring"], rows)
    return first + "\n\n" + second


def reference_rise(results, phase):
    return number(results[("m0", phase)][0]["rise"])


def table_m2(results):
    rows = []
    totals = {}
    delays = []
    held = []
    for phase in PHASES:
        trials = [trial for trial in results[("m2", phase)] if int(trial["k"]) >= 400]
        reference = reference_rise(results, phase)
        order = {}
        for trial in trials:
            order.setdefault(trial["ring_pulse"], []).append(trial)
        after = order.get("after", [])
        rises = [number(trial["rise"]) for trial in trials]
        ring_rises = [number(trial["rise_ring"]) for trial in after]
        delays += [value for value in ring_rises if value is not None]
        held += [number(trial["rise_ring"]) for trial in after if int(trial["k"]) >= INIT_CYCLES]
        later = [int(trial["k"]) for trial in trials if number(trial["rise"]) is None or number(trial["rise"]) > reference]
        pulse_after_rise = order.get("before", []) + order.get("during", [])
        drops = sum(int(trial["drops"]) for trial in pulse_after_rise)
        for key, values in (("rise", rises), ("ring", ring_rises), ("later", later)):
            totals.setdefault(key, []).extend(values)
        totals.setdefault("pulse_after_rise", []).extend(pulse_after_rise)
        rows.append([f"{phase:.3f}", len(trials), reference, span(rises), ranges([int(t["k"]) for t in after]),
                     span(ring_rises), ranges(later), ranges([int(t["k"]) for t in order.get("during", [])]),
                     ranges([int(t["k"]) for t in order.get("before", [])]), drops,
                     len(order.get("never", [])), monitor_faults(trials)])
    rows.append(["all", len(totals["rise"]), "", span(totals["rise"]), "", span(totals["ring"]),
                 f"{len(totals['later'])} trials", "", f"{len(totals['pulse_after_rise'])} trials",
                 sum(int(trial["drops"]) for trial in totals["pulse_after_rise"]), "", ""])
    first = table("M2  rst_n 160 ns, ring_rst_n 160 ns asserted k clk cycles after rst_n's release (k 400..700, "
                  "step 1)",
                  ["phase ns", "trials", "M0 rise", "rise", "k, rise after ring release", "rise after ring",
                   "k, rise later than M0", "k, rise during ring pulse", "k, rise before ring pulse", "drops",
                   "never", "monitor faults"], rows) \
        + f"\n  largest delay from ring_rst_n's release to the rise: {max(delays) if delays else '-'} clk cycles " \
        f"over k 400..700, {max(held) if held else '-'} over k {INIT_CYCLES}..700 (ring reset after the memory " \
        "initialization)"

    # the ring reset during the memory initialization
    rows = []
    every = []
    for phase in PHASES:
        trials = [trial for trial in results[("m2", phase)] if int(trial["k"]) < 400]
        every += trials
        reference = reference_rise(results, phase)
        rises = [number(trial["rise"]) for trial in trials]
        earlier = [t for t in trials if number(t["rise"]) is not None and number(t["rise"]) < reference]
        later = [t for t in trials if number(t["rise"]) is None or number(t["rise"]) > reference]
        rows.append([f"{phase:.3f}", len(trials), reference, span(rises),
                     span([number(trial["rise_ring"]) for trial in trials]), len(earlier),
                     len(trials) - len(earlier) - len(later), len(later),
                     sum(number(trial["rise"]) is None for trial in trials), monitor_faults(trials)])
    rows.append(["all", len(every), "", span([number(trial["rise"]) for trial in every]),
                 span([number(trial["rise_ring"]) for trial in every]), "", "", "", "", ""])
    second = table("M2  the same with k 0..398 (step 2), the ring reset during the memory initialization",
                   ["phase ns", "trials", "M0 rise", "rise", "rise after ring", "earlier than M0", "as M0",
                    "later than M0", "never", "monitor faults"], rows)
    return first + "\n\n" + second


def class_table(probe, key, title, results):
    rows = []
    classes = {}
    for phase in PHASES:
        trials = results[(probe, phase)]
        by_class = {}
        for trial in trials:
            by_class.setdefault(class_of(trial["nodes"]), []).append(int(trial[key]))
        for name, values in by_class.items():
            classes.setdefault(name, []).extend(values)
        step = 2 if probe == "m5" else 1
        for index, (name, values) in enumerate(sorted(by_class.items())):
            rows.append([f"{phase:.3f}" if index == 0 else "", name, len(values), ranges(values, step)])
    node_mixtures = sum(trial["nodes"].count("M") for phase in PHASES for trial in results[(probe, phase)])
    summary = ", ".join(f"{name} {len(values)}" for name, values in sorted(classes.items()))
    return table(title, ["phase ns", "outcome", "trials", f"{key} values"], rows) \
        + f"\n  every phase: {summary}; nodes reading a mixture of written and default values: {node_mixtures}"


def table_m3(results):
    text = class_table("m3", "k", "M3  settings written, rst_n 160 ns, ring_rst_n 160 ns k clk cycles after its release "
                       "(k 450..650), read back", results)
    every = [trial for phase in PHASES for trial in results[("m3", phase)]]
    rises = [number(trial["rise"]) for trial in every]
    ring_rises = [number(trial["rise_ring"]) for trial in every if trial["ring_pulse"] == "after"]
    drops = sum(int(trial["drops"]) for trial in every if trial["ring_pulse"] in ("before", "during"))
    faults = sum(monitor_faults(results[("m3", phase)]) for phase in PHASES)
    orders = ", ".join(f"{name} {ranges([int(t['k']) for t in every if t['ring_pulse'] == name])}"
                       for name in ("before", "during", "after", "never"))
    return text + f"\n  rise {span(rises)} after rst_n, {span(ring_rises)} after ring_rst_n's release when it " \
        f"came later; k by the rise against the ring pulse: {orders}; drops {drops}; monitor faults {faults}"


def cycles(value):
    return f"{value} ns ({value / RING_NS:+.3f} ring_clk)" if value is not None else "-"


def table_m4(results, probe):
    rows = []
    every = [trial for phase in PHASES for trial in results[(probe, phase)]]
    for phase in PHASES:
        trials = results[(probe, phase)]
        answers = {}
        for trial in trials:
            answers.setdefault(trial["answer"], []).append(float(trial["d"]))
        row = [f"{phase:.3f}", ranges(answers.get("OK", [])), ranges(answers.get("BUSY", []))]
        others = {name: values for name, values in answers.items() if name not in ("OK", "BUSY")}
        row.append("; ".join(f"{name} {ranges(values)}" for name, values in sorted(others.items())) or "-")
        ok = [trial for trial in trials if trial["answer"] == "OK"]
        if probe == "m4a":
            row.append(ranges([float(trial["d"]) for trial in ok if trial["kept"] == "1"]))
            row.append(ranges([float(trial["d"]) for trial in ok if trial["kept"] != "1"]))
            busy_kept = [float(trial["d"]) for trial in trials if trial["answer"] == "BUSY" and trial["mu"] != trial["old"]]
            row.append(ranges(busy_kept))
        else:
            for chosen in (ok, [trial for trial in trials if trial["answer"] != "OK"]):
                outcomes = {}
                for trial in chosen:
                    outcomes.setdefault(weight_outcome(trial), []).append(float(trial["d"]))
                row.append("; ".join(f"{name}: {ranges(values)}" for name, values in sorted(outcomes.items())) or "-")
        row.append(span([number(trial["rise"]) for trial in trials]))
        row.append(monitor_faults(trials))
        rows.append(row)
    if probe == "m4a":
        header = ["phase ns", "d answered OK", "d answered BUSY", "other", "OK, kept", "OK, lost",
                  "BUSY, changed", "rise", "monitor faults"]
        title = "M4a  MU write at zone 0 (node 1), rst_n asserted d ns before the commit edge (d -79.5..199.5, step 1)"
    else:
        header = ["phase ns", "d answered OK", "d answered BUSY", "other",
                  "OK: W_STATUS[1:0] before/rise/settled, weight, path", "BUSY: the same", "rise", "monitor faults"]
        title = "M4b  W_CMD 0x01 at the top (node 0), rst_n asserted d ns before the status edge (d -79.5..199.5, " \
            "step 1)"
    ok = [float(trial["d"]) for trial in every if trial["answer"] == "OK"]
    largest_ok = max(ok) if ok else None
    busy_from = None
    for value in sorted({float(trial["d"]) for trial in every}, reverse=True):
        if all(trial["answer"] == "BUSY" for trial in every if float(trial["d"]) == value):
            busy_from = value
        else:
            break
    text = table(title, header, rows) + f"\n  largest d answered OK: {cycles(largest_ok)}; " \
        f"smallest d from which every trial is BUSY: {cycles(busy_from)}"
    if probe == "m4a":
        lost = [trial for trial in every if trial["answer"] == "OK" and trial["kept"] != "1"]
        return text + f"\n  OK answers not kept after the reload: {len(lost)}"

    # answers against the new rule for the top node's weight commands
    late_ok = [trial for trial in every if trial["answer"] == "OK" and float(trial["d"]) > 0]
    early_busy = [trial for trial in every if trial["answer"] != "OK" and float(trial["d"]) < 0]
    stale = [trial for trial in every if trial["answer"] == "OK" and trial["w_status"][0] != "0"]
    busy_changed = [trial for trial in every if trial["answer"] != "OK"
                    and (trial["accepted"] != "0" or trial["w_status"][0] != trial["w_status_before"][0])]
    open_left = [trial for trial in every if trial["w_status"][1] != "0"]
    return text + f"\n  OK with the status byte sampled after the assertion (d > 0): {len(late_ok)}; " \
        f"BUSY with d < 0: {len(early_busy)}; OK with W_STATUS bit 1 at 1 after the reload: {len(stale)}; " \
        f"BUSY that was accepted or changed W_STATUS bit 1: {len(busy_changed)}; W_STATUS bit 0 still 1 at the " \
        f"second read: {len(open_left)}"


def weight_outcome(trial):
    path = "".join(letter for letter, key in (("a", "accepted"), ("l", "launched"), ("r", "reached"))
                   if trial[key] == "1") or "none"
    return f"{trial['w_status_before']}/{trial['w_status_rise']}/{trial['w_status']} {trial['weight']} {path}"


def table_m5(results):
    text = class_table("m5", "g", "M5  settings written, ring_rst_n 160 ns, rst_n 160 ns asserted g ns after "
                       "ring_rst_n's release (g 0..240, step 2), read back", results)
    every = [trial for phase in PHASES for trial in results[("m5", phase)]]
    defaults = [int(trial["g"]) for trial in every if trial["nodes"] != "WWWWW"]
    written_from = None
    for value in sorted({int(trial["g"]) for trial in every}, reverse=True):
        if all(trial["nodes"] == "WWWWW" for trial in every if int(trial["g"]) == value):
            written_from = value
        else:
            break
    rises = [number(trial["rise"]) for trial in every]
    faults = sum(monitor_faults(results[("m5", phase)]) for phase in PHASES)
    return text + f"\n  largest g not all written: {max(defaults) if defaults else '-'} ns; smallest g from which " \
        f"every trial keeps the written values: {written_from} ns; rise {span(rises)}; monitor faults {faults}"


def answer_runs(answers):
    runs = []
    for index, letter in enumerate(answers, start=1):
        if runs and runs[-1][0] == letter:
            runs[-1][2] = index
        else:
            runs.append([letter, index, index])
    return " ".join(f"{letter}{first}" + (f"-{last}" if last != first else "") for letter, first, last in runs)


def table_m6(results):
    rows = []
    summary = {}
    for phase in PHASES:
        trials = sorted(results[("m6", phase)], key=lambda trial: int(trial["j"]))
        offset = float(trials[0]["offset"])
        for node in range(5):
            row = [f"{phase:.3f}" if node == 0 else "", f"{offset:.3f}" if node == 0 else "", NODE_NAMES[node]]
            entry = summary.setdefault(node, {"valid": [], "busy_after": 0, "values": set()})
            for key in ("id", "reg"):
                answers = [trial[key][node] for trial in trials]
                row.append(answer_runs(answers))
                answered = [int(trial["j"]) for trial in trials if trial[key][node] not in ("B", "L")]
                first = min(answered) if answered else None
                if first is not None:
                    entry.setdefault(key, []).append((first, offset + RING_NS * (first - 1)))
                    entry["busy_after"] += sum(1 for trial in trials if int(trial["j"]) > first
                                               and trial[key][node] != "O")
                else:
                    entry.setdefault(key, []).append((None, None))
            valid = {int(trial["valid"].split(",")[node]) for trial in trials}
            entry["valid"] += list(valid)
            entry["values"] |= {trial["values"][node] for trial in trials if trial["reg"][node] == "O"}
            row.append(span(list(valid)))
            rows.append(row)
    text = table("M6  ring_rst_n alone 160 ns, one read whose status edge is the j-th rising ring_clk edge after the "
                 "release (j 1..16; O OK, B BUSY, L lost)",
                 ["phase ns", "release to edge 1 ns", "node", "ID read by j", "register read by j", "copies_valid at edge"],
                 rows)
    rows = []
    for node in range(5):
        entry = summary[node]
        row = [NODE_NAMES[node]]
        for key in ("id", "reg"):
            firsts = [first for first, _ in entry[key]]
            times = [when for _, when in entry[key]]
            if None in firsts:
                row += ["never in some phase", "-"]
            else:
                row += [span(firsts), f"{min(times):.3f}..{max(times):.3f}"]
        row += [span(entry["valid"]), entry["busy_after"], "".join(sorted(entry["values"])) or "-"]
        rows.append(row)
    faults = sum(monitor_faults(results[("m6", phase)]) for phase in PHASES)
    return text + "\n\n" + table("M6  first answer other than BUSY or lost, every phase",
                                  ["node", "ID, first j", "ID, ns after release", "register, first j",
                                   "register, ns after release", "copies_valid at edge", "not OK after the first",
                                   "register values"], rows) + f"\n  monitor faults {faults}"


def main():
    parser = argparse.ArgumentParser(description="Reset probe of zic_top")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    parser.add_argument("--no-build", action="store_true", help="reuse the built probe")
    parser.add_argument("--bench", action="store_true", help="also collect the signed-off bench's rise lines")
    parser.add_argument("--phases", help="comma-separated ring_clk phases in ns instead of the 20 standard ones")
    parser.add_argument("--probes", help="comma-separated subset of m0..m6 (m2 brings m0 for its reference)")
    arguments = parser.parse_args()
    chosen = ["m3", "m2", "m4a", "m4b", "m1", "m5", "m6", "m0"]
    if arguments.probes:
        wanted = set(arguments.probes.split(","))
        unknown = wanted - set(chosen)
        if unknown:
            fail(f"unknown probes {', '.join(sorted(unknown))}")
        if "m2" in wanted:
            wanted.add("m0")
        chosen = [probe for probe in chosen if probe in wanted]
    if arguments.phases:
        PHASES[:] = [float(phase) for phase in arguments.phases.split(",")]

    os.environ.setdefault("TMPDIR", "/tmp")
    start = time.time()
    os.makedirs(os.path.join(OUT, "logs"), exist_ok=True)
    os.makedirs(os.path.join(OUT, "points"), exist_ok=True)
    binary = os.path.join(OUT, "obj", "probe")
    if not arguments.no_build:
        binary = build("zic_probe_resets", BENCH, OUT, "probe")
    elif not os.path.exists(binary):
        fail(f"no probe at {binary}")

    # write one points file a sweep
    for probe, points in SWEEPS.items():
        with open(os.path.join(OUT, "points", f"{probe}.txt"), "w") as handle:
            handle.write("\n".join(str(point) for point in points) + "\n")

    # run every sweep at every phase, the longest first
    jobs = [(probe, phase) for probe in chosen for phase in PHASES]
    results = {}
    progress(f"{len(jobs)} simulations, {arguments.jobs} at a time, logs in {os.path.join(OUT, 'logs')}")
    pool = ThreadPoolExecutor(max_workers=arguments.jobs)
    futures = [pool.submit(run_one, binary, probe, phase) for probe, phase in jobs]
    try:
        for future in futures:
            probe, phase, expected, output, status, seconds, log = future.result()
            trials = parse(probe, phase, expected, output, status, log)
            results[(probe, phase)] = trials
            progress(f"{probe} at phase {phase:.3f} ns: {len(trials)} trials in {seconds:.1f} s")
    finally:
        pool.shutdown(wait=True, cancel_futures=True)

    makers = [("m0", table_m0), ("m1", table_m1), ("m2", table_m2), ("m3", table_m3),
              ("m4a", lambda found: table_m4(found, "m4a")), ("m4b", lambda found: table_m4(found, "m4b")),
              ("m5", table_m5), ("m6", table_m6)]
    tables = [maker(results) for probe, maker in makers if probe in chosen]
    if arguments.bench:
        tables.append(bench_figures(arguments.jobs))
    minutes = (time.time() - start) / 60.0
    text = "\n\n".join(tables) + f"\n\nprobe_resets: {len(jobs)} simulations, " \
        f"{sum(len(trials) for trials in results.values())} trials, {minutes:.1f} min wall time\n"
    with open(os.path.join(OUT, "tables.txt"), "w") as handle:
        handle.write(text)
    print()
    print(text, end="")


if __name__ == "__main__":
    main()
