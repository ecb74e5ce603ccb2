#!/usr/bin/env python3
"""Flat timing of zic_top with its four zones"""

import argparse
import concurrent.futures
import fnmatch
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
PLATFORM_CONFIG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/config.mk"
ZONES = ["u_zone0", "u_zone1", "u_zone2", "u_zone3"]
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

# Five SRAMs in the top and three in each zone
EXPECTED_MACROS = 5 + 3 * len(ZONES)
SRAM_MARGIN_NS = 0.3

# Corners: the sign-off tool's name (and SPEF name), the platform variable
# that names the standard cells, and the suffix of the SRAM Liberty files
CORNERS = {
    "slow": ("slow_1p08V_125C", "SLOW_LIB_FILES", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "FAST_LIB_FILES", "fast_1p32V_m55C"),
}

# Warnings that a correct flat session prints, each with the reason it is harmless
KNOWN_MESSAGES = [
    (r"^Warning 1010: No common period was found between clocks clk and ring_clk\.$",
     "clk and ring_clk are asynchronous; every crossing carries a set_max_delay, and one that doesn't shows as a violation"),
]


def say(text=""):
    print(text, flush=True)


class Failure(Exception):
    pass


def load_toml(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def platform_cells(variable):
    """The standard-cell Liberty file that the platform names for a corner."""
    text = PLATFORM_CONFIG.read_text()
    match = re.search(r"^export %s \?= \$\(PLATFORM_DIR\)/lib/(\S+\.lib)" % variable, text, re.M)
    if not match:
        raise Failure(f"{PLATFORM_CONFIG} names no {variable}")
    # Take the file from the platform, as the flow and both sign-offs do. The
    # kit's libs.ref holds a later release under the same name, whose pin
    # capacitance ranges slow every path by a few percent (flat-6).
    return PLATFORM_CONFIG.parent / "lib" / match.group(1)


def macro_names(configs):
    names = []
    for config in configs:
        for macro in config.get("macro", []):
            if macro["name"] != "zic_zone" and macro["name"] not in names:
                names.append(macro["name"])
    return names


def mode_sdc(config, mode):
    for entry in config.get("mode", []):
        if entry["name"] == mode:
            return [str(ROOT / path) for path in entry["sdc"]]
    raise Failure(f"no mode {mode} in the configuration")


def orientations(def_path):
    """Orientation of each zone instance, read from the top's DEF when there is one."""
    found = {}
    if not def_path.is_file():
        return found
    pattern = re.compile(r"^\s*-\s+(u_zone\d)\s+zic_zone\s.*\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)")
    with open(def_path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = DEF_ORIENTATIONS.get(match.group(2), match.group(2))
    return found


def parse_log(text):
    """Records of the session; any other line is an error."""
    records = []
    unparsed = []
    known = {}
    for line in text.splitlines():
        if line.startswith("flat: "):
            records.append(line[6:].split("\t"))
            continue
        if not line.strip():
            continue
        for pattern, reason in KNOWN_MESSAGES:
            if re.match(pattern, line):
                known[line] = known.get(line, 0) + 1
                break
        else:
            unparsed.append(line)
    return records, unparsed, known


def run_session(job):
    mode, corner, checks, settings, out = job
    spef_corner, _, _ = CORNERS[corner]
    folder = out / f"{mode}_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": spef_corner,
        "FLAT_ZONES": " ".join(ZONES),
        "FLAT_MACROS": " ".join(settings["macros"]),
        "FLAT_CHECKS": " ".join(checks),
        "FLAT_REPORTS": str(folder),
        "FLAT_LIBERTY": " ".join(str(path) for path in settings["liberty"][corner]),
        "FLAT_TOP_NETLIST": str(settings["top_netlist"]),
        "FLAT_ZONE_NETLIST": str(settings["zone_netlist"]),
        "FLAT_TOP_SPEF": str(settings["top_spef"][corner]),
        "FLAT_ZONE_SPEF": str(settings["zone_spef"][corner]),
        "FLAT_TOP_SDC": " ".join(settings["top_sdc"][mode]),
        "FLAT_ZONE_SDC": " ".join(settings["zone_sdc"][mode]),
        "FLAT_TRACE": " ".join(settings.get("trace", [])),
    })
    say(f"flat-timing: {mode} {corner}: started")
    started = time.monotonic()
    command = ["sta", "-threads", "1", "-no_splash", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True,
                                timeout=settings["timeout"])
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\nflat-timing: time-out after {settings['timeout']} s"
        code = None
    seconds = time.monotonic() - started
    (folder / "sta.log").write_text(text)
    say(f"flat-timing: {mode} {corner}: finished in {seconds:.0f} s, exit {code}")
    return mode, corner, checks, text, code, seconds


def session_problems(text, code, records, unparsed):
    problems = []
    if code != 0:
        problems.append(f"sta exited with {code}")
    for line in unparsed[:10]:
        problems.append(f"unparsed line: {line}")
    if len(unparsed) > 10:
        problems.append(f"{len(unparsed) - 10} more unparsed lines")
    if not any(record[0] == "done" for record in records):
        problems.append("the session did not finish")
    return problems


def budget_groups(config):
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        budget = {}
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                budget[direction] = ("ns", entry[f"{direction}_ns"])
            elif f"{direction}_pct" in entry:
                budget[direction] = ("pct", entry[f"{direction}_pct"])
        if budget:
            groups.append((names, budget))
    return groups


def group_of(groups, port):
    base = port.split("[")[0]
    for names, budget in groups:
        for pattern in names:
            if fnmatch.fnmatchcase(base, pattern):
                return " ".join(names), budget
    return None, None


def port_clock(port):
    return "ring_clk" if port.startswith("ring_") else "clk"


def value(text):
    return None if text == "none" else float(text)


def judge_slack(sessions, report):
    failed = False
    report.append("")
    report.append("Slack (ns); setup includes recovery and max_delay, hold includes removal")
    report.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'viol':>5} "
                  f"{'hold WNS':>10} {'hold TNS':>10} {'viol':>5} {'unconstr':>8}")
    for (mode, corner), records in sessions.items():
        slack = {record[1]: record[2:] for record in records if record[0] == "slack"}
        unconstrained = [record[1] for record in records if record[0] == "unconstrained"]
        if set(slack) != {"max", "min"} or not unconstrained:
            report.append(f"{mode:6} {corner:6} FAIL: the slack records are missing")
            failed = True
            continue
        setup = [float(slack["max"][0]), float(slack["max"][1]), int(slack["max"][2])]
        hold = [float(slack["min"][0]), float(slack["min"][1]), int(slack["min"][2])]
        report.append(f"{mode:6} {corner:6} {setup[0]:10.3f} {setup[1]:10.3f} {setup[2]:5d} "
                      f"{hold[0]:10.3f} {hold[1]:10.3f} {hold[2]:5d} {unconstrained[0]:>8}")
        if setup[0] < 0 or hold[0] < 0:
            failed = True
    for (mode, corner), records in sessions.items():
        report.append("")
        report.append(f"Worst paths, {mode} {corner}")
        for record in records:
            if record[0] == "path":
                side = "setup" if record[1] == "max" else "hold"
                report.append(f"  {side:5} {float(record[2]):8.3f}  {record[3]} -> {record[4]}")
    return failed


def judge_zone_constraints(sessions, report):
    """Table of what became of each zone SDC command; a mismatch fails."""
    failed = False
    report.append("")
    report.append("Zone constraints in the flat design (same for every instance unless listed)")
    for (mode, corner), records in sessions.items():
        if corner != "slow":
            continue
        rows = {}
        for record in records:
            if record[0] != "zone_sdc":
                continue
            zone, line, command, action, reason = record[1:6]
            reason = reason.replace(zone + "/", "ZONE/")
            rows.setdefault((int(line), command, action, reason), []).append(zone)
        report.append(f"  {mode}:")
        for (line, command, action, reason), zones in sorted(rows.items()):
            who = "" if sorted(zones) == ZONES else f" [{' '.join(zones)}]"
            report.append(f"    line {line:3} {command:22} {action:8} {reason}{who}")
    for (mode, corner), records in sessions.items():
        for record in records:
            if record[0] == "zone_sdc" and record[4] == "mismatch":
                report.append(f"  FAIL {mode} {corner} {record[1]} line {record[2]}: {record[5]}")
                failed = True
    return failed


def judge_budgets(sessions, groups, places, report):
    failed = False
    worst = {}
    notes = {}
    for (mode, corner), records in sessions.items():
        periods = {record[1]: float(record[2]) for record in records if record[0] == "period"}
        uncertainty = {(record[1], record[2]): float(record[3]) for record in records if record[0] == "uncertainty"}
        references = {(record[1], record[2]): float(record[3]) for record in records if record[0] == "reference"}
        ports = [record for record in records if record[0] == "port"]
        if not ports or not references:
            report.append(f"FAIL {mode} {corner}: no port records")
            failed = True
            continue
        for _, zone, port, direction, constant, early, late in ports:
            group, budget = group_of(groups, port)
            if group is None or direction not in budget:
                continue
            clock = port_clock(port)
            if (zone, clock) not in references or clock not in periods:
                report.append(f"FAIL {mode} {corner} {zone}: no mean arrival of {clock}")
                failed = True
                continue
            if constant != "X":
                notes.setdefault((zone, group), set()).add(f"{port} constant {constant} in {mode}")
                continue
            reference = references[(zone, clock)]
            period = periods[clock]
            kind, (low, high) = budget[direction]
            if kind == "pct":
                low, high = low * periods["clk"] / 100.0, high * periods["clk"] / 100.0
            early, late = value(early), value(late)
            margins = {}
            if direction == "input":
                if late is None:
                    report.append(f"FAIL {mode} {corner} {zone}/{port}: no arrival")
                    failed = True
                    continue
                margins["late"] = reference + high - late
                if early is not None:
                    margins["early"] = early - (reference + low)
            else:
                if late is None and early is None:
                    notes.setdefault((zone, group), set()).add(f"{port} has no requirement in {mode}")
                    continue
                if late is not None:
                    margins["late"] = late - (reference + period - uncertainty[(clock, "setup")] - high)
                if early is not None:
                    margins["early"] = reference + uncertainty[(clock, "hold")] - low - early
            for side, margin in margins.items():
                key = (zone, group, direction, side)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, port, mode, corner)
    report.append("")
    report.append("Zone port budgets: worst margin (ns) per instance and port group; "
                  "late is the budget's maximum, early its minimum")
    report.append(f"{'instance':8} {'orient':6} {'group':24} {'dir':6} {'side':5} {'margin':>8}  worst port, mode, corner")
    for key in sorted(worst):
        zone, group, direction, side = key
        margin, port, mode, corner = worst[key]
        verdict = "" if margin >= 0 else "  FAIL"
        if margin < 0:
            failed = True
        report.append(f"{zone:8} {places.get(zone, '?'):6} {group:24} {direction:6} {side:5} {margin:8.3f}  "
                      f"{port}, {mode}, {corner}{verdict}")
    chosen = sorted({(record[1], record[2]) for records in sessions.values() for record in records
                     if record[0] == "top_reference"})
    for clock, pin in chosen:
        report.append(f"  note: the top's at_mean_arrival {clock} took {pin} in the flat design")
    for (zone, group), texts in sorted(notes.items()):
        texts = sorted(texts)
        report.append(f"  note {zone} {group}: {len(texts)} port-mode pairs left out, e.g. {texts[0]}")
    if not worst:
        report.append("FAIL: no port was judged")
        failed = True
    return failed


def judge_sram(sessions, report):
    failed = False
    records = sessions.get(("func", "slow"))
    report.append("")
    report.append(f"SRAM setup slack in func at the slow corner (ns), at least {SRAM_MARGIN_NS}")
    if records is None:
        report.append("FAIL: the func slow session is missing")
        return True
    counts = [int(record[1]) for record in records if record[0] == "sram_count"]
    if counts != [EXPECTED_MACROS]:
        report.append(f"FAIL: found {counts} SRAM macros, expected {EXPECTED_MACROS}")
        failed = True
    worst = {}
    for record in records:
        if record[0] != "sram":
            continue
        instance, master, side = record[1:4]
        slack = value(record[4])
        if slack is None:
            report.append(f"FAIL {instance}: no timed path {side}")
            failed = True
            continue
        if instance not in worst or slack < worst[instance][0]:
            worst[instance] = (slack, side, record[5], record[6])
    for instance in sorted(worst):
        slack, side, start, end = worst[instance]
        verdict = "" if slack >= SRAM_MARGIN_NS else "  FAIL"
        if slack < SRAM_MARGIN_NS:
            failed = True
        report.append(f"  {instance:48} {slack:7.3f} {side:3} {start} -> {end}{verdict}")
    return failed


def spoil(kind, settings, out):
    """A copy of one input made bad on purpose, so that a check must fail."""
    folder = out / "spoiled"
    folder.mkdir(parents=True, exist_ok=True)
    if kind == "period":
        for mode, paths in settings["top_sdc"].items():
            spoiled = []
            for path in paths:
                text = Path(path).read_text()
                text, count = re.subn(r"create_clock -name clk -period ([\d.]+)",
                                      lambda match: f"create_clock -name clk -period {float(match.group(1)) / 2:.2f}", text)
                if count != 1:
                    raise Failure(f"no clk period in {path}")
                target = folder / Path(path).name
                target.write_text(text)
                spoiled.append(str(target))
            settings["top_sdc"][mode] = spoiled
        say("flat-timing: spoiled input: the top's clk period halved")
    elif kind == "budget":
        for names, budget in settings["groups"]:
            for direction in budget:
                budget[direction] = (budget[direction][0], [0.0, 0.0])
        say("flat-timing: spoiled input: every zone port budget set to 0")
    elif kind == "spef":
        source = settings["top_spef"]["slow"]
        target = folder / "top_truncated.spef"
        with open(source) as stream:
            lines = stream.readlines()
        target.write_text("".join(lines[: len(lines) // 2]))
        settings["top_spef"]["slow"] = target
        say("flat-timing: spoiled input: the top's SPEF cut in half")


def main():
    parser = argparse.ArgumentParser(
        description="Slack in every mode and corner, the zone port budgets and the SRAM setup margin, on the flat design.",
        epilog="Exit status: 0 every check passed, 1 a check failed, 2 a session could not run or be read "
               "(a missing file, a link or SPEF error, a line of the tool's output that is not understood, "
               "a crash or a time-out).")
    parser.add_argument("--top", default=str(ROOT / "build/signoff/zic_top"),
                        help="the top's sign-off output folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--zone", default=str(ROOT / "build/signoff/zic_zone"),
                        help="the zone's sign-off output folder")
    parser.add_argument("--top-netlist", help="instead of TOP/layout/final.v")
    parser.add_argument("--zone-netlist", help="instead of ZONE/layout/final.v")
    parser.add_argument("--top-spef", help="instead of TOP/parasitics/CORNER.spef; {corner} stands for the corner")
    parser.add_argument("--zone-spef", help="instead of ZONE/parasitics/CORNER.spef; {corner} stands for the corner")
    parser.add_argument("--checks", default="slack,budgets,sram")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", default=str(ROOT / "build/flat/run"))
    parser.add_argument("--trace", default="",
                        help="comma-separated pins: each session writes the worst hold path through each, "
                             "with its clocks expanded, to trace.rpt in its folder")
    parser.add_argument("--spoil", choices=["period", "budget", "spef"],
                        help="run on a bad input, which must fail: period (slack, sram), budget (budgets), spef (all)")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    checks = arguments.checks.split(",")
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    if arguments.spoil:
        modes, corners = ["func"], ["slow"]
        checks = {"period": ["slack", "sram"], "budget": ["budgets"], "spef": ["slack", "budgets", "sram"]}[arguments.spoil]
    for check in checks:
        if check not in ("slack", "budgets", "sram"):
            raise Failure(f"unknown check {check}")

    # Inputs
    top_config = load_toml(ROOT / "signoff/zic_top.common.toml")
    zone_config = load_toml(ROOT / "signoff/zic_zone.toml")
    top = Path(arguments.top)
    zone = Path(arguments.zone)
    settings = {
        "timeout": arguments.timeout,
        "macros": macro_names([zone_config, top_config]),
        "top_netlist": Path(arguments.top_netlist or top / "layout/final.v"),
        "zone_netlist": Path(arguments.zone_netlist or zone / "layout/final.v"),
        "top_spef": {}, "zone_spef": {}, "liberty": {},
        "top_sdc": {mode: mode_sdc(top_config, mode) for mode in modes},
        "zone_sdc": {mode: mode_sdc(zone_config, mode) for mode in modes},
        "groups": budget_groups(zone_config),
        "trace": [pin for pin in arguments.trace.split(",") if pin],
    }
    sram_folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    for corner in corners:
        spef_corner, variable, sram_suffix = CORNERS[corner]
        settings["top_spef"][corner] = Path((arguments.top_spef or str(top / "parasitics/{corner}.spef")).format(corner=spef_corner))
        settings["zone_spef"][corner] = Path((arguments.zone_spef or str(zone / "parasitics/{corner}.spef")).format(corner=spef_corner))
        settings["liberty"][corner] = [platform_cells(variable)] + \
            [sram_folder / f"{name}_{sram_suffix}.lib" for name in settings["macros"]]
    if arguments.spoil:
        spoil(arguments.spoil, settings, out)

    missing = [str(path) for path in [settings["top_netlist"], settings["zone_netlist"]]
               + list(settings["top_spef"].values()) + list(settings["zone_spef"].values())
               + [path for paths in settings["liberty"].values() for path in paths]
               + [path for paths in settings["top_sdc"].values() for path in paths]
               + [path for paths in settings["zone_sdc"].values() for path in paths]
               if not Path(path).is_file()]
    if missing:
        for path in missing:
            say(f"flat-timing: missing {path}")
        say("flat-timing: FAIL")
        return 2
    places = orientations(settings["top_netlist"].parent / "final.def")
    say(f"flat-timing: top {settings['top_netlist']}, zone {settings['zone_netlist']}")
    say(f"flat-timing: checks {' '.join(checks)}; modes {' '.join(modes)}; corners {' '.join(corners)}")
    say("flat-timing: zone orientations " + (", ".join(f"{zone} {places[zone]}" for zone in sorted(places))
                                             if places else "not read (no final.def beside the top netlist)"))
    for corner in corners:
        say(f"flat-timing: {corner} Liberty " + " ".join(str(path) for path in settings["liberty"][corner]))

    # Sessions
    jobs = []
    for mode in modes:
        for corner in corners:
            session_checks = [check for check in checks if check != "sram" or (mode, corner) == ("func", "slow")]
            if session_checks:
                jobs.append((mode, corner, session_checks, settings, out))
    sessions = {}
    problems = []
    times = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode, corner, session_checks, text, code, seconds in pool.map(run_session, jobs):
            records, unparsed, known = parse_log(text)
            found = session_problems(text, code, records, unparsed)
            for problem in found:
                problems.append(f"{mode} {corner}: {problem}")
            for line, count in known.items():
                say(f"flat-timing: {mode} {corner}: known message x{count}: {line}")
            sessions[(mode, corner)] = records
            times.append((mode, corner, seconds))

    # Verdicts
    report = []
    verdicts = {}
    if problems:
        report.append("Sessions that could not be judged:")
        report.extend(f"  {problem}" for problem in problems)
    if "slack" in checks:
        verdicts["slack"] = judge_zone_constraints(sessions, report) | judge_slack(sessions, report) | bool(problems)
    if "budgets" in checks:
        verdicts["budgets"] = judge_budgets(sessions, settings["groups"], places, report) | bool(problems)
    if "sram" in checks:
        verdicts["sram"] = judge_sram(sessions, report) | bool(problems)
    report.append("")
    report.append("Run time per session: " + ", ".join(f"{mode} {corner} {seconds:.0f} s" for mode, corner, seconds in times))
    for check, failed in verdicts.items():
        report.append(f"flat-timing: {check} {'FAIL' if failed else 'PASS'}")
    overall = any(verdicts.values()) or bool(problems)
    report.append(f"flat-timing: {'FAIL' if overall else 'PASS'}")
    text = "\n".join(report)
    say(text)
    (out / "summary.txt").write_text(text + "\n")
    if problems:
        return 2
    return 1 if overall else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"flat-timing: {failure}")
        say("flat-timing: FAIL")
        sys.exit(2)
