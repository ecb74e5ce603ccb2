#!/usr/bin/env python3
"""Clock-gating faults against the bench"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "gating_faults"
PERIOD_NS = 8.68
JOBS = 4
BUILD_SECONDS = 1800
RUN_SECONDS = 300
BIST_SECONDS = 3600
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
COPIED = ["rtl", "tb", "tests", "model", "design.json", "designs", "scripts/bist_faults.py"]

# Runs per patch. A run is a bench test name, or bist_faults for the MBIST
# stuck-at runs of scripts/bist_faults.py on the RTL. A control must pass.
PATCHES = {
    "pr1": ["nominal", "workload", "weights", "registers"],
    "pr2a": ["nominal", "workload", "mbist", "core_reset"],
    "pr2b": ["nominal", "workload", "core_reset", "resets"],
    "pr3a": ["nominal", "workload", "core_reset", "cuts"],
    "pr3b": ["nominal", "workload", "cuts"],
    "pr3c": ["nominal", "workload", "paced", "bounds"],
    "pr4": ["bist_faults"],
}
CONTROLS = {
    "control": ["nominal", "workload", "mbist", "core_reset", "resets", "bist_faults"],
}

# The kit's clock gate as its Liberty function: the latch is open while CLK is
# low. The sign-off command brings its own model, this bench build does not.
CLOCK_GATE = """module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
"""

ERROR_LINE = re.compile(r" ERROR |^%Error|^%Fatal|Assertion failed|BENCH FAIL")


def fail(message):
    print(f"gating-faults: FAIL: {message}", flush=True)
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    folder = Path(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{name}.v" for name in SRAMS]
    for model in models:
        if not model.is_file():
            fail(f"no model at {model}")
    return models


def run_logged(command, log, cwd, seconds):
    """Run a command into a log and return its status, or None on a time-out."""
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {seconds} s\n")
            return None


def prepare(name, patch, work):
    """Copy the sources into the case's folder and apply its patch there."""
    copy = work / name
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for entry in COPIED:
        source = ROOT / entry
        target = copy / entry
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    if patch:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], stdin=text, cwd=copy,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{name}: {patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copy


def build(name, copy, models):
    """Build the copy's bench with Verilator and return the executable."""
    design = json.loads((copy / "design.json").read_text())
    clock_gate = copy / "clock_gate.sv"
    clock_gate.write_text(CLOCK_GATE)
    sources = [str(clock_gate)] + [str(model) for model in models]
    sources += [str(copy / entry) for entry in design["files"] + design["bench"]["files"]]
    obj = copy / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-o", "bench",
               "-j", str(JOBS), "--x-initial", "unique", "--x-assign", "unique"] + sources
    log = copy / "build.log"
    print(f"{name}: building with Verilator, log in {log}", flush=True)
    start = time.time()
    status = run_logged(command, log, copy, BUILD_SECONDS)
    executable = obj / "bench"
    if status != 0 or not executable.exists():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        fail(f"{name}: the build stopped with status {status}")
    print(f"{name}: built in {time.time() - start:.0f} s", flush=True)
    return executable


def judge_bench(log, status):
    """Classify one bench run from its log."""
    # drop the command line and Verilator's closing report
    lines = log.read_text(errors="replace").splitlines()[1:]
    lines = [line for line in lines if not line.startswith("- ")]
    if status is None:
        return "caught", f"time-out after {RUN_SECONDS} s"
    if any("ERROR unknown run" in line for line in lines):
        return "not run", "the bench does not know this run"
    errors = [line.strip() for line in lines if ERROR_LINE.search(line)]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in verdicts and not errors:
        return "missed", "BENCH PASS"
    if errors:
        return "caught", errors[0]
    return "caught", f"exit status {status}, last line: {lines[-1].strip() if lines else 'none'}"


def run_bench(job):
    name, executable, copy, test, plusargs = job
    log = copy / f"run.{test}.log"
    command = [str(executable), "+verilator+seed+1"] + plusargs + [f"+period_ns={PERIOD_NS}"]
    start = time.time()
    status = run_logged(command, log, copy, RUN_SECONDS)
    verdict, line = judge_bench(log, status)
    return {"case": name, "run": test, "verdict": verdict, "line": line, "seconds": time.time() - start,
            "log": str(log)}


def run_bist_faults(name, copy):
    """Run scripts/bist_faults.py on the copy's RTL."""
    log = copy / "run.bist_faults.log"
    command = [sys.executable, str(copy / "scripts" / "bist_faults.py"), "--netlist", "rtl",
               "--work", str(copy / "bistfault")]
    print(f"{name}: bist_faults on the copy's RTL, log in {log}", flush=True)
    start = time.time()
    status = run_logged(command, log, copy, BIST_SECONDS)
    lines = log.read_text(errors="replace").splitlines()
    failed = [line.strip() for line in lines if line.startswith("FAIL: rtl ")]
    if status is None:
        verdict, line = "caught", f"time-out after {BIST_SECONDS} s"
    elif status == 0:
        summary = [line for line in lines if line.startswith("bist_faults: ")]
        verdict, line = "missed", summary[-1] if summary else "exit status 0"
    elif failed:
        summary = [line for line in lines if line.startswith("bist_faults: ")]
        errors = [line.split("first: ", 1)[1] for line in lines if " error lines, first: " in line]
        detail = f"{summary[-1] if summary else ''}; {failed[0].split(',')[0][6:]}"
        verdict, line = "caught", detail + (f": {errors[0]}" if errors else "")
    else:
        fail(f"{name}: bist_faults stopped before its runs (status {status}), see {log}")
    return {"case": name, "run": "bist_faults", "verdict": verdict, "line": line, "seconds": time.time() - start,
            "log": str(log)}


def shown(row):
    """Name a verdict as a fault's, or as a pass or fail where no fault is expected."""
    if row["case"] == "clean" or row["case"] in CONTROLS:
        return {"missed": "pass", "caught": "FAIL"}.get(row["verdict"], row["verdict"])
    return row["verdict"]


def listed_runs():
    """The bench's listed runs by test name, with their plusargs."""
    design = json.loads((ROOT / "design.json").read_text())
    runs = {}
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split()
        test = next(part.split("=", 1)[1] for part in plusargs if part.startswith("+test="))
        runs[test] = plusargs
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="+", help="patches to try (default: all, with the controls)")
    parser.add_argument("--all-runs", action="store_true", help="try every listed run and nominal on each patch")
    parser.add_argument("--work", default=str(WORK))
    parser.add_argument("--reuse", action="store_true", help="keep a case's copy and bench if it was built before")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models()
    listed = listed_runs()
    started = time.time()

    # Cases: the unpatched copy, then each patch
    table = dict(PATCHES)
    table.update(CONTROLS)
    names = args.only or list(table)
    for name in names:
        if name not in table:
            fail(f"no patch named {name}")
    every = sorted({run for name in names for run in table[name]}, key=lambda run: (run != "nominal", run))
    if args.all_runs:
        every = ["nominal"] + list(listed) + ["bist_faults"]
    cases = [("clean", None, every)]
    for name in names:
        patch = ROOT / "runs" / f"bench-5-{name}.patch"
        if not patch.is_file():
            fail(f"no patch file {patch}")
        runs = [run for run in every if run != "bist_faults" or run in table[name]] if args.all_runs else table[name]
        cases.append((name, patch, runs))

    rows = []
    for name, patch, runs in cases:
        copy = work / name
        executable = copy / "obj" / "bench"
        tests = [test for test in runs if test != "bist_faults"]
        if args.reuse and (executable.exists() or not tests and (copy / "rtl").is_dir()):
            print(f"{name}: reusing the copy in {copy}", flush=True)
        else:
            copy = prepare(name, patch, work)
            print(f"{name}: copied the sources to {copy}" + (f" and applied {patch.name}" if patch else ""),
                  flush=True)
            if tests:
                executable = build(name, copy, models)

        # Simulate the bench runs, at most JOBS at a time
        jobs = [(name, executable, copy, test, listed.get(test, [f"+test={test}"])) for test in tests]
        with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
            for row in pool.map(run_bench, jobs):
                rows.append(row)
                print(f"{name} {row['run']}: {shown(row)} in {row['seconds']:.0f} s ({row['line']})", flush=True)

        # The MBIST stuck-at runs use all JOBS threads themselves
        if "bist_faults" in runs:
            row = run_bist_faults(name, copy)
            rows.append(row)
            print(f"{name} bist_faults: {shown(row)} in {row['seconds']:.0f} s ({row['line']})", flush=True)

    # Summarize
    lines = [f"{'case':8} {'run':13} {'verdict':8} {'seconds':>7}  line"]
    for row in rows:
        lines.append(f"{row['case']:8} {row['run']:13} {shown(row):8} {row['seconds']:7.1f}  {row['line']}")
    problems = []
    for name, _, _ in cases:
        own = [row for row in rows if row["case"] == name]
        if name == "clean" or name in CONTROLS:
            problems += [f"{name} fails {row['run']}" for row in own if row["verdict"] == "caught"]
        elif not any(row["verdict"] == "caught" for row in own):
            problems.append(f"{name} is caught by none of its runs")
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print()
    print(report, end="")
    print(f"gating-faults: {len(cases)} cases, {len(rows)} runs, {time.time() - started:.0f} s, report in "
          f"{work / 'report.txt'}")
    for problem in problems:
        print(f"gating-faults: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("gating-faults: PASS")


if __name__ == "__main__":
    main()
