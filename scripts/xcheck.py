#!/usr/bin/env python3
"""Four-state reset check of zic_top"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
WORK = os.path.join(BUILD, "simchecks", "xcheck")
TOP_SYNTH = os.path.join(BUILD, "zic_top", "flow", "results", "ihp-sg13g2", "zic_top", "base", "1_2_yosys.v")
ZONE_SYNTH = os.path.join(BUILD, "zic_zone", "flow", "results", "ihp-sg13g2", "zic_zone", "base", "1_2_yosys.v")
BENCH = os.path.join(ROOT, "tests", "xcheck", "zic_xcheck_tb.v")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
TIMEOUT_SECONDS = 3600

# Icarus 13 cannot select a part of a packed array element picked by a
# variable, so the simulation copy rewrites those selects as equivalent
# casts and shifts.
ICARUS_REWRITES = [
    ("rtl/zic_nlms.sv", "coef_q[r] <= coef_rdata[r][55:0];", "coef_q[r] <= 56'(coef_rdata[r]);"),
    ("rtl/zic_nlms.sv", "first_a_re = coef_q[issue_ref][55:38];", "first_a_re = 18'(coef_q[issue_ref] >> 38);"),
    ("rtl/zic_nlms.sv", "first_a_im = coef_q[issue_ref][27:10];", "first_a_im = 18'(coef_q[issue_ref] >> 10);"),
]

# The spoiled copy loses the reset of the hold-off band counter, which
# decides fb_in_ready once the reload has finished.
SPOIL_FILE = "rtl/zic_ingress.sv"
SPOIL_LINE = "      band_limit <= 6'd32;\n"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v"),
              os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(srams, f"{sram}.v") for sram in SRAMS]
    for model in models:
        if not os.path.exists(model):
            fail(f"no model at {model}")
    return models


def copy_rtl(work, spoil):
    """Copy the RTL of design.json, rewritten for Icarus and optionally spoiled."""
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    rewritten = 0
    for name in files:
        with open(os.path.join(ROOT, name)) as source:
            text = source.read()
        for file_name, old, new in ICARUS_REWRITES:
            if file_name == name and old in text:
                text = text.replace(old, new)
                rewritten += 1
        if spoil and name == SPOIL_FILE:
            if text.count(SPOIL_LINE) != 1:
                fail(f"cannot spoil {name}: the reset line was not found exactly once")
            text = text.replace(SPOIL_LINE, "")
            print(f"Spoiled copy: removed '{SPOIL_LINE.strip()}' from the reset of {name}")
        copy = os.path.join(folder, os.path.basename(name))
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)
    print(f"Copied {len(copies)} RTL files, {rewritten} selects rewritten for Icarus")
    return copies


def copy_netlists(work):
    """Copy the synthesized netlists of the top and the zone."""
    copies = []
    for source in (TOP_SYNTH, ZONE_SYNTH):
        if not os.path.exists(source):
            fail(f"no synthesized netlist at {source}")
        level = "zic_top" if "zic_top" in os.path.basename(os.path.dirname(os.path.dirname(source))) else "zic_zone"
        copy = os.path.join(work, f"{level}_synth.v")
        shutil.copyfile(source, copy)
        copies.append(copy)
        print(f"Copied {source} to {copy}")
    return copies


def simulate(label, sources, work):
    """Compile and run the bench, and return whether it passed."""
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "xcheck.vvp")
    print(f"== {label}: compiling {len(sources)} files with Icarus")
    start = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-s", "zic_xcheck_tb", "-o", image, BENCH] + sources,
                            capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "warning" not in line and "sorry" not in line]
        print("\n".join(errors[-40:]))
        fail(f"{label}: iverilog could not compile")
    print(f"Compiled in {time.time() - start:.0f} s, simulating")

    start = time.time()
    try:
        process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        lines = []
        for line in process.stdout:
            print(line, end="", flush=True)
            lines.append(line.strip())
        process.wait(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{label}: vvp ran past {TIMEOUT_SECONDS} s")
    print(f"Simulated in {time.time() - start:.0f} s")
    if process.returncode != 0:
        fail(f"{label}: vvp stopped with status {process.returncode}")
    if any(line.startswith("PASS:") for line in lines):
        print(f"{label}: pass")
        return True
    if not any(line.startswith("FAIL:") for line in lines):
        print(f"{label}: the bench gave no result")
    return False


# Simulate the top after both resets and look for unknown control outputs,
# first on the RTL and then on the synthesized netlists.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["rtl", "netlist", "both"], default="both")
    parser.add_argument("--spoil", action="store_true",
                        help="run the RTL with one control register's reset removed, which must fail")
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()
    work = os.path.abspath(args.work)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    models = kit_models()

    results = []
    if args.spoil:
        sources = copy_rtl(os.path.join(work, "spoiled"), True)
        results.append(("spoiled RTL", simulate("spoiled RTL", sources + models, os.path.join(work, "spoiled"))))
    else:
        if args.level in ("rtl", "both"):
            sources = copy_rtl(os.path.join(work, "rtl_run"), False)
            results.append(("RTL", simulate("RTL", sources + models, os.path.join(work, "rtl_run"))))
        if args.level in ("netlist", "both"):
            netlist_work = os.path.join(work, "netlist_run")
            os.makedirs(netlist_work, exist_ok=True)
            sources = copy_netlists(netlist_work)
            results.append(("synthesized netlist", simulate("synthesized netlist", sources + models, netlist_work)))

    passed = sum(1 for _, good in results if good)
    print(f"xcheck: {passed} passed, {len(results) - passed} failed")
    for label, good in results:
        if not good:
            print(f"FAIL: {label} has an unknown control output or no ready")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
