#!/usr/bin/env python3
# Ring and port probe runner

import argparse
import collections
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "probe_ring"
CASES = ROOT / "tests" / "cases"
CASE = "workload"
FRAMES = 12
PHASES = [1.013, 9.021, 17.029, 25.037, 33.045]
STOP_CYCLES = 20000

# Each phase's offsets from a ring_clk edge to the next clk edge lie on a 0.04 ns
# grid (40 and 8.68 ns share no larger step). The phases above differ by 8.008 ns,
# so their grids interleave at 0.008 ns.
OFFSETS_PER_PHASE = 217

KNOWN_TAGS = {
    "START", "END", "FINDING", "ABORT", "spacing", "spacing_traffic", "age", "wstatus", "stop",
    "stop_inside", "restart", "stopped_packet", "nodecheck", "after_restart", "stream", "errstream",
    "errstream_check", "pulse", "pulses", "reload_stop", "reload_restart", "reload_ready",
    "reload_register", "reload_frames", "zone", "mirror",
}
FREE_TEXT = {"FINDING", "ABORT"}


class ProbeFailure(Exception):
    pass


def log(message):
    print(message, flush=True)


# ---------------------------------------------------------------------------
# Build

def verilator_command(top, mdir):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    design = json.loads((ROOT / "design.json").read_text())["files"]
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x32", "512x32", "512x64")]
    for path in models + [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]:
        if not path.exists():
            raise ProbeFailure(f"missing model {path}")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "--top-module", top, "--Mdir", str(mdir), "-o", "probe", "-j", "2",
        "--x-initial", "unique", "--x-assign", "unique",
    ]
    command += [str(path) for path in models]
    command += ["-v", str(cells / "sg13g2_stdcell.v"), "-v", str(cells / "sg13g2_udp.v")]
    command += design + ["tb/probe/zic_probe_zone.sv", "tb/probe/zic_probe_ring.sv"]
    return command


def build(top):
    if shutil.which("verilator") is None:
        raise ProbeFailure("verilator is not on the PATH")
    mdir = BUILD / f"obj_{top}"
    build_log = BUILD / f"build_{top}.log"
    log(f"probe_ring: building {top} into {mdir.relative_to(ROOT)}")
    start = time.time()
    with open(build_log, "w") as handle:
        result = subprocess.run(verilator_command(top, mdir), cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    binary = mdir / "probe"
    if result.returncode != 0 or not binary.exists():
        tail = build_log.read_text().splitlines()[-20:]
        raise ProbeFailure(f"build of {top} failed, see {build_log}:\n" + "\n".join(tail))
    log(f"probe_ring: built {top} in {time.time() - start:.0f} s")
    return binary


# ---------------------------------------------------------------------------
# Runs

def parse_line(line, name):
    words = line.split()
    tag = words[1] if len(words) > 1 else ""
    if tag not in KNOWN_TAGS:
        raise ProbeFailure(f"{name}: unparsed line '{line}'")
    if tag in FREE_TEXT:
        return tag, {"text": " ".join(words[2:])}
    fields = {}
    for word in words[2:]:
        key, sign, value = word.partition("=")
        if not sign or not key:
            raise ProbeFailure(f"{name}: unparsed line '{line}'")
        fields[key] = value
    return tag, fields


def run_one(job):
    name, binary, arguments = job
    run_log = BUILD / "logs" / f"{name}.log"
    start = time.time()
    try:
        with open(run_log, "w") as handle:
            result = subprocess.run([str(binary)] + arguments, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=900)
    except subprocess.TimeoutExpired:
        raise ProbeFailure(f"{name}: no end after 900 s, see {run_log}")
    seconds = time.time() - start
    records = []
    ended = False
    for line in run_log.read_text().splitlines():
        if line.startswith("%Error") or line.startswith("%Fatal"):
            raise ProbeFailure(f"{name}: {line}")
        if not line.startswith("PROBE"):
            continue
        tag, fields = parse_line(line, name)
        if tag == "ABORT":
            raise ProbeFailure(f"{name}: {fields['text']}")
        if tag == "END":
            ended = True
        records.append((tag, fields))
    if result.returncode != 0:
        raise ProbeFailure(f"{name}: exit code {result.returncode}, see {run_log}")
    if not ended:
        raise ProbeFailure(f"{name}: the log has no end line, see {run_log}")
    return name, records, seconds


def make_jobs(ring, zone, quick):
    jobs = []
    spacing_trials = 4 if quick else 30
    traffic_trials = 2 if quick else 10
    stop_cycles = STOP_CYCLES
    for index, phase in enumerate(PHASES):
        common = [f"+ring_phase_ns={phase}", f"+seed={index + 1}", f"+cases={CASES}", f"+frames={FRAMES}"]
        tag = f"p{index}"
        jobs.append((f"{tag}_spacing", ring, common + ["+probe=spacing", f"+trials={spacing_trials}"]))
        jobs.append((f"{tag}_spacing_traffic", ring, common + ["+probe=spacing", "+traffic=1", f"+trials={traffic_trials}"]))
        jobs.append((f"{tag}_age", ring, common + ["+probe=age", "+batches=8"]))
        jobs.append((f"{tag}_wstatus", ring, common + ["+probe=wstatus"]))
        dump = BUILD / "streams" / f"{tag}_reference.txt"
        jobs.append((f"{tag}_reference", ring, common + ["+probe=stream", f"+dump={dump}"]))
        stops = [("idle", 1), ("packet", 1)] + [("request", after) for after in range(1, 6)]
        for point, after in stops:
            for level in (0, 1):
                suffix = f"{point}{after if point == 'request' else ''}_l{level}"
                dump = BUILD / "streams" / f"{tag}_{suffix}.txt"
                jobs.append((f"{tag}_stop_{suffix}", ring, common + [
                    "+probe=stream", f"+stop_point={point}", f"+stop_level={level}", f"+stop_after={after}",
                    f"+stop_cycles={stop_cycles}", f"+dump={dump}"]))
        dump = BUILD / "streams" / f"{tag}_backpressure.txt"
        jobs.append((f"{tag}_backpressure", ring, common + ["+probe=stream", "+ready_level=8", f"+dump={dump}"]))
        dump = BUILD / "streams" / f"{tag}_bist.txt"
        jobs.append((f"{tag}_bist", ring, common + ["+probe=bist", "+pulses=20", f"+dump={dump}"]))
        for level in (0, 1):
            dump = BUILD / "streams" / f"{tag}_reload_l{level}.txt"
            jobs.append((f"{tag}_reload_l{level}", ring, common + [
                "+probe=reload", f"+stop_level={level}", f"+stop_cycles={stop_cycles}", f"+dump={dump}"]))
        jobs.append((f"{tag}_zone", zone, [f"+ring_phase_ns={phase}", f"+seed={index + 11}", "+frames=40",
                                          f"+zone={index % 4}"]))
    return jobs


# ---------------------------------------------------------------------------
# Streams

def load_expected():
    expected = collections.defaultdict(list)
    path = CASES / f"{CASE}.exp"
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ProbeFailure(f"{path}: unparsed line '{line}'")
        expected[int(fields[0], 16)].append((int(fields[1], 16), int(fields[2], 16), int(fields[3])))
    return expected


def load_stream(path):
    if not path.exists():
        raise ProbeFailure(f"missing stream dump {path}")
    words = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ProbeFailure(f"{path}: unparsed line '{line}'")
        words.append((int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return words


def model_check(words, expected, frames):
    per_zone = collections.defaultdict(list)
    for _, _, tag, data in words:
        per_zone[tag >> 5].append((tag & 31, data))
    matched = 0
    wrong = 0
    for zone in range(4):
        wanted = [(band, data) for band, data, frame in expected[zone] if frame < frames]
        seen = per_zone[zone]
        for index, item in enumerate(wanted):
            if index < len(seen) and seen[index] == item:
                matched += 1
            else:
                wrong += 1
        wrong += max(0, len(seen) - len(wanted))
    return matched, wrong


def compare_streams(reference, other):
    if reference == other:
        return "equal"
    for index, (first, second) in enumerate(zip(reference, other)):
        if first != second:
            return f"differs at word {index} (cycle {first[1]} against {second[1]})"
    return f"differs in length ({len(reference)} against {len(other)})"


# ---------------------------------------------------------------------------
# Tables

def span(values, digits=0):
    if not values:
        return "none"
    low, high = min(values), max(values)
    if digits:
        return f"{low:.{digits}f}..{high:.{digits}f}"
    return f"{low}..{high}"


def table(title, header, rows):
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    lines = [title, "-" * len(title)]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    lines.append("  ".join("=" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    text = "\n".join(lines) + "\n"
    print(text, flush=True)
    return text


def records_of(results, suffix, tag):
    found = []
    for name, records in results.items():
        if name.endswith(suffix):
            phase = int(name[1:name.index("_")])
            found += [(phase, fields) for record_tag, fields in records if record_tag == tag]
    return found


def report_spacing(results):
    text = ""
    kinds = ["config", "zone", "command_first", "command_second"]
    labels = {
        "config": "top RW core, then RW core",
        "zone": "zone RW core, then RW core",
        "command_first": "top W_CMD 0x01, then RW core",
        "command_second": "top RW core, then W_CMD 0x01",
    }
    trials = [fields for _, fields in records_of(results, "_spacing", "spacing")]
    trials += [fields for _, fields in records_of(results, "_spacing_traffic", "spacing")]
    if not trials:
        raise ProbeFailure("no spacing trials")
    rows = []
    summary = []
    for kind in kinds:
        for traffic in ("0", "1"):
            subset = [t for t in trials if t["kind"] == kind and t["traffic"] == traffic]
            busy = sorted({int(t["s"]) for t in subset if t["second"] == "BUSY"})
            ok = sorted({int(t["s"]) for t in subset if t["second"] == "OK"})
            other = [t for t in subset if t["second"] not in ("OK", "BUSY") or t["first"] != "OK"]
            counts = collections.Counter((int(t["s"]), t["second"]) for t in subset)
            always_ok = min(s for s in range(4, 16) if all(b < s for b in busy))
            summary.append([labels[kind], "frames" if traffic == "1" else "idle", len(subset),
                            busy[-1] if busy else "none", always_ok, len(other)])
            if traffic == "0":
                rows.append([labels[kind]] + [f"{counts[(s, 'BUSY')]}/{counts[(s, 'OK')]}" for s in range(4, 15)])
    text += table("R1 answer of the second write (BUSY/OK trials over all phases, idle core)",
                  ["first and second"] + [f"s={s}" for s in range(4, 15)], rows)
    text += table("R1 write spacing limits (s in ring_clk cycles between the two byte 0s)",
                  ["first and second", "core", "trials", "largest s BUSY", "always OK from s", "first not OK"], summary)

    # request length after the status edge, by request kind and phase
    samples = collections.defaultdict(list)
    for phase, fields in records_of(results, "_spacing", "spacing") + records_of(results, "_spacing_traffic", "spacing"):
        first_kind = "W_CMD" if fields["kind"] == "command_first" else ("zone" if fields["kind"] == "zone" else "top")
        second_kind = "W_CMD" if fields["kind"] == "command_second" else ("zone" if fields["kind"] == "zone" else "top")
        core = "frames" if fields["traffic"] == "1" else "idle"
        if fields["first"] == "OK":
            samples[(first_kind, core, phase)].append((int(fields["open_first"]), float(fields["offset_first"]),
                                                       int(fields["start_first"])))
        if fields["second"] == "OK":
            samples[(second_kind, core, phase)].append((int(fields["open_second"]), float(fields["offset_second"]),
                                                        int(fields["start_second"])))
    rows = []
    for request in ("top", "zone", "W_CMD"):
        for core in ("idle", "frames"):
            every = []
            for phase in range(len(PHASES)):
                items = samples[(request, core, phase)]
                every += items
                if core == "idle":
                    rows.append([request, core, f"{PHASES[phase]:.3f}", len(items), span([i[2] for i in items]),
                                 span([i[0] for i in items]),
                                 f"{len({round(i[1], 3) for i in items})} of {OFFSETS_PER_PHASE}",
                                 span([i[1] for i in items], 3)])
            rows.append([request, core, "all", len(every), span([i[2] for i in every]), span([i[0] for i in every]),
                         f"{len({round(i[1], 3) for i in every})} of {OFFSETS_PER_PHASE * len(PHASES)}",
                         span([i[1] for i in every], 3)])
    text += table("R1 request open after the status edge (ring_clk edges at which a further write is BUSY)",
                  ["request", "core", "phase (ns)", "requests", "first open edge", "last open edge",
                   "clk offsets seen", "offset range (ns)"], rows)
    applied = [t for t in trials if t["applied"] != "1"]
    traffic = [fields for _, fields in records_of(results, "_spacing_traffic", "spacing_traffic")]
    line = (f"R1 check: {len(trials)} trials, {len(applied)} with a core value or ring copy other than the writes "
            f"answered OK; runs with frames took {sum(int(t['inputs']) for t in traffic)} inputs and gave "
            f"{sum(int(t['outputs']) for t in traffic)} outputs\n")
    print(line, flush=True)
    return text + line + "\n"


def report_age(results):
    rows = []
    every_exact = []
    every_low = []
    stale = 0
    inconsistent = 0
    total = 0
    for phase in range(len(PHASES)):
        reads = [fields for p, fields in records_of(results, "_age", "age") if p == phase]
        top = [r for r in reads if r["node"] == "0"]
        zones = [r for r in reads if r["node"] != "0"]
        exact = [float(r["age"]) for r in reads]
        low = [float(r["low"]) for r in top]
        every_exact += exact
        every_low += low
        stale += sum(1 for value in low if value > 0)
        inconsistent += sum(1 for r in top if r["consistent"] != "1")
        total += len(reads)
        rows.append([f"{PHASES[phase]:.3f}", len(top), len(zones), span(exact, 2),
                     span([float(r["age"]) for r in top], 2), span([float(r["age"]) for r in zones], 2), span(low, 2)])
    rows.append(["all", "", "", span(every_exact, 2), "", "", span(every_low, 2)])
    text = table("R2 age of an RO read at the status edge (ring_clk cycles)",
                 ["phase (ns)", "TAG_ERRORS reads", "zone STATUS reads", "age, every read", "age, top", "age, zones",
                  "TAG_ERRORS superseded by"], rows)
    loops = [fields for _, fields in records_of(results, "_age", "mirror")]
    rows = []
    for node in range(5):
        mine = [fields for fields in loops if fields["node"] == str(node)]
        rows.append([node, sum(int(f["loops"]) for f in mine), f"{min(float(f['shortest']) for f in mine):.2f}..{max(float(f['longest']) for f in mine):.2f}"])
    text += table("R2 status mirror, time between snapshots (ring_clk cycles, all phases)",
                  ["node", "snapshots", "gap"], rows)
    line = (f"R2 check: {total} reads, {stale} TAG_ERRORS reads already superseded in the core at the status edge, "
            f"{inconsistent} whose value differs from the core value at the snapshot edge\n")
    print(line, flush=True)
    return text + line + "\n"


def report_stop(results, expected):
    rows = []
    reference = {}
    for phase in range(len(PHASES)):
        words = load_stream(BUILD / "streams" / f"p{phase}_reference.txt")
        reference[phase] = words
        matched, wrong = model_check(words, expected, FRAMES)
        rows.append([f"{PHASES[phase]:.3f}", "reference", "", "", "", "", "", f"{matched} match, {wrong} not", "reference"])
    for name in sorted(results):
        if "_stop_" not in name:
            continue
        phase = int(name[1:name.index("_")])
        records = results[name]
        stop = next(fields for tag, fields in records if tag == "stop")
        packet = [fields["answer"] for tag, fields in records if tag == "stopped_packet"]
        checks = [fields for tag, fields in records if tag == "nodecheck" and "match" in fields]
        good = sum(1 for fields in checks if fields["match"] == "1")
        words = load_stream(BUILD / "streams" / f"{name[:name.index('_')]}_{name.split('_stop_')[1]}.txt")
        matched, wrong = model_check(words, expected, FRAMES)
        point = stop["point"] + (f" +{stop['after']}" if stop["point"] == "request" else "")
        inside = next(fields for tag, fields in records if tag == "stop_inside")
        state = f"{stop['req'][-1]} {stop['core_ack'][-1]} {stop['ack_ring'][-1]}"
        later = f"{inside['req'][-1]} {inside['core_ack'][-1]} {inside['ack_ring'][-1]}"
        rows.append([f"{PHASES[phase]:.3f}", point, stop["level"], state, later, packet[0] if packet else "",
                     f"{good} of {len(checks)}", f"{matched} match, {wrong} not", compare_streams(reference[phase], words)])
    for phase in range(len(PHASES)):
        words = load_stream(BUILD / "streams" / f"p{phase}_backpressure.txt")
        matched, wrong = model_check(words, expected, FRAMES)
        rows.append([f"{PHASES[phase]:.3f}", "none, fb_out_ready 3%", "", "", "", "", "", f"{matched} match, {wrong} not", ""])
    return table(f"R3 ring_clk stopped for {STOP_CYCLES:,} clk cycles while frames run",
                 ["phase (ns)", "stop point", "level", "req ack ack_ring at the stop", "40 clk later", "stopped packet",
                  "write and read OK after restart", "stream against the model", "stream against the reference"], rows)


def report_reload(results, expected):
    rows = []
    for name in sorted(results):
        if "_reload_" not in name:
            continue
        phase = int(name[1:name.index("_")])
        records = dict((tag, fields) for tag, fields in results[name] if tag in ("reload_stop", "reload_restart", "reload_ready", "reload_frames"))
        registers = [fields for tag, fields in results[name] if tag == "reload_register"]
        same = sum(1 for fields in registers if fields["answer"] == "OK" and fields["read"] == fields["configured"] and fields["core"] == fields["configured"])
        words = load_stream(BUILD / "streams" / f"{name[:name.index('_')]}_reload_l{records['reload_stop']['level']}.txt")
        matched, wrong = model_check(words, expected, 2)
        stop = records["reload_stop"]
        rows.append([f"{PHASES[phase]:.3f}", stop["level"], stop["cycle_after_release"], stop["reload_sent"], stop["cfg_valid"],
                     records["reload_restart"]["ready_in_stop"], records["reload_ready"]["after_restart"],
                     f"{same} of {len(registers)}", f"{matched} match, {wrong} not"])
    return table("R3 ring_clk stopped at the first reload request after rst_n (nodes 4..0)",
                 ["phase (ns)", "level", "stop, clk after release", "reload sent", "core cfg_valid",
                  "fb_in_ready in stop", "fb_in_ready, clk after restart", "registers as configured", "two frames against the model"], rows)


def report_bist(results, expected):
    rows = []
    for name in sorted(results):
        if not name.endswith("_bist"):
            continue
        phase = int(name[1:name.index("_")])
        records = results[name]
        pulses = next(fields for tag, fields in records if tag == "pulses")
        stream = next(fields for tag, fields in records if tag == "stream")
        words = load_stream(BUILD / "streams" / f"p{phase}_bist.txt")
        reference = load_stream(BUILD / "streams" / f"p{phase}_reference.txt")
        matched, wrong = model_check(words, expected, FRAMES)
        rows.append([f"{PHASES[phase]:.3f}", pulses["count"], f"{float(pulses['shortest']):.2f}..{float(pulses['longest']):.1f}",
                     stream["bist_events"], f"{matched} match, {wrong} not", compare_streams(reference, words)])
    return table("R4 bist_start pulses with bist_mode 0 while frames run",
                 ["phase (ns)", "pulses", "widths (ns)", "bist_done or bist_fail changes", "stream against the model",
                  "stream against the reference"], rows)


def report_weight_status(results):
    runs = collections.defaultdict(list)
    for phase, fields in records_of(results, "_wstatus", "wstatus"):
        runs[phase].append(tuple(sorted(fields.items())))
    first = runs[0]
    same = all(runs[phase] == first for phase in runs)
    rows = []
    for item in first:
        fields = dict(item)
        rows.append([fields["step"], fields.get("write", ""), fields.get("answer", ""), fields.get("polls", ""),
                     fields.get("w_status_next", ""), fields.get("w_status_later", fields.get("w_status", "")),
                     fields.get("word", "")])
    text = table("R5 W_STATUS after a completed weight read (top node, W_ADDR 0x25)",
                 ["step", "W_CMD", "answer", "polls", "W_STATUS next packet", "W_STATUS after the answer", "word"], rows)
    line = f"R5 check: the {len(runs)} phases give {'the same' if same else 'different'} answers and W_STATUS values\n"
    print(line, flush=True)
    return text + line + "\n"


def error_bucket(taken):
    if taken < 0:
        return (0, "before T")
    if taken <= 12:
        return (1, "T+0..T+12")
    if taken == 13:
        return (2, "T+13")
    if taken <= 30:
        return (3, "T+14..T+30")
    return (4, "T+31 or later")


def report_error_stream(results):
    groups = {}
    checks = collections.Counter()
    buffer = []
    for name, records in results.items():
        for tag, fields in records:
            if tag == "errstream":
                if fields["source"] == "zone":
                    source = (0, "zone alone")
                elif name.endswith("_backpressure"):
                    source = (2, "top, fb_out_ready 3%")
                else:
                    source = (1, "top, fb_out_ready 75%")
                taken = int(fields["taken"])
                entry = groups.setdefault((source, error_bucket(taken)), {"words": 0, "delay": [], "after": [], "rises": 0, "taken": []})
                entry["words"] += int(fields["words"])
                entry["delay"] += [int(fields["delay_min"]), int(fields["delay_max"])]
                entry["taken"].append(taken)
                if taken >= 0:
                    entry["after"] += [int(fields["delay_min"]) - taken, int(fields["delay_max"]) - taken]
                entry["rises"] += int(fields["low_before"])
            if tag == "errstream_check":
                buffer.append(int(fields["buffer_min"]))
                buffer.append(int(fields["buffer_max"]))
                checks["band_errors"] += int(fields["band_errors"])
                checks["orphans"] += int(fields["orphans"])
                checks["pending"] += int(fields["pending"])
    rows = []
    for key in sorted(groups):
        entry = groups[key]
        (_, source), (_, label) = key
        low, high = min(entry["delay"]), max(entry["delay"])
        after = f"{min(entry['after'])}..{max(entry['after'])}" if entry["after"] else ""
        rows.append([source, label, len(set(entry["taken"])) if entry["after"] else "", entry["words"],
                     f"T+{low}..T+{high}", after, f"{entry['rises']} of {entry['words']}"])
    text = table("R6 first zo_valid of the band's error against the take of the word before it",
                 ["driver", "word before taken", "distinct takes", "words", "first zo_valid", "cycles after that take",
                  "zo_valid 0 the cycle before"], rows)
    line = (f"R6 check: the error is in the buffer at T+{min(buffer)}..T+{max(buffer)}, "
            f"{checks['band_errors']} words out of band order, {checks['orphans']} words without a slot, "
            f"{checks['pending']} slots without a word at the end\n")
    print(line, flush=True)
    return text + line + "\n"


def report_findings(results):
    findings = [(name, fields["text"]) for name, records in sorted(results.items())
                for tag, fields in records if tag == "FINDING"]
    lines = [f"findings: {len(findings)}"] + [f"  {name}: {text}" for name, text in findings[:40]]
    print("\n".join(lines) + "\n", flush=True)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure ring and port behaviours of zic_top on the RTL")
    parser.add_argument("--quick", action="store_true", help="few trials and a short stop, to try the runner")
    parser.add_argument("--no-build", action="store_true", help="use the probes already built")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="simulations at a time (at most 2)")
    options = parser.parse_args()
    global STOP_CYCLES
    if options.quick:
        STOP_CYCLES = 2000
    jobs_at_once = max(1, min(options.jobs, 2))
    started = time.time()

    try:
        BUILD.mkdir(parents=True, exist_ok=True)
        (BUILD / "logs").mkdir(exist_ok=True)
        (BUILD / "streams").mkdir(exist_ok=True)
        if options.no_build:
            ring = BUILD / "obj_zic_probe_ring" / "probe"
            zone = BUILD / "obj_zic_probe_zone" / "probe"
            if not ring.exists() or not zone.exists():
                raise ProbeFailure("--no-build given but the probes are not built")
        else:
            ring = build("zic_probe_ring")
            zone = build("zic_probe_zone")
        built = time.time()

        jobs = make_jobs(ring, zone, options.quick)
        log(f"probe_ring: {len(jobs)} runs, {jobs_at_once} at a time, phases {', '.join(f'{p:.3f}' for p in PHASES)} ns")
        results = {}
        seconds = {}
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs_at_once)
        futures = [pool.submit(run_one, job) for job in jobs]
        try:
            for future in concurrent.futures.as_completed(futures):
                name, records, taken = future.result()
                results[name] = records
                seconds[name] = taken
                log(f"probe_ring: {name} done in {taken:.1f} s ({len(results)} of {len(jobs)})")
        finally:
            pool.shutdown(wait=True, cancel_futures=True)
        simulated = time.time()

        expected = load_expected()
        text = ""
        text += report_spacing(results)
        text += report_age(results)
        text += report_stop(results, expected)
        text += report_reload(results, expected)
        text += report_bist(results, expected)
        text += report_weight_status(results)
        text += report_error_stream(results)
        text += report_findings(results)
        timing = (f"probe_ring: build {built - started:.0f} s, {len(jobs)} runs {simulated - built:.0f} s "
                  f"(sum of run times {sum(seconds.values()):.0f} s), total {time.time() - started:.0f} s")
        print(timing, flush=True)
        (BUILD / "summary.txt").write_text(text + timing + "\n")
    except (ProbeFailure, StopIteration, KeyError, ValueError) as error:
        print(f"probe_ring: FAIL {type(error).__name__}: {error}", flush=True)
        return 1
    print("probe_ring: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
