#!/usr/bin/env python3
"""Zone scan shift simulation"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "zic_zone")
RESULTS = os.path.join(BUILD, "flow", "results", "ihp-sg13g2", "zic_zone", "base")
CHAINS = 6
CLOCK_TO_OUTPUT_NS = 0.1
SEQUENTIAL = re.compile(r"^\s*(sg13g2_s?dfrbpq?_\d|sg13g2_dllrq_\d)\s+(\\\S+|\S+)\s*\(")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Return the flop count of each chain, by scan port index."""
    if not os.path.exists(path):
        fail(f"no chain list at {path}")
    lengths = {}
    counted = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 6:
                    fail(f"{path}:{number}: chain line needs 6 fields")
                port = re.fullmatch(r"scan_in\[(\d+)\]", fields[2])
                if port is None:
                    fail(f"{path}:{number}: bad scan input {fields[2]}")
                current = int(port.group(1))
                lengths[current] = int(fields[5])
                counted[current] = 0
            elif fields[0] == "lockup":
                if current is None or len(fields) != 4:
                    fail(f"{path}:{number}: bad lockup line")
            else:
                if current is None or len(fields) != 1:
                    fail(f"{path}:{number}: flop outside a chain")
                counted[current] += 1
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for port, length in lengths.items():
        if counted[port] != length:
            fail(f"{path}: chain {port} lists {counted[port]} flops but says {length}")
    return lengths


def write_netlist(odb, netlist):
    """Write a flat Verilog netlist of the database."""
    script = netlist + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb}\n")
        tcl.write(f"write_verilog {netlist}\n")
    print(f"Writing netlist from {odb}")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("openroad could not write the netlist")


def write_annotation(netlist, work):
    """Give every flop and latch a clock-to-output delay.

    Icarus cannot look up SDF instance names that hold dots or brackets, so
    each instance is annotated in its own scope from a file for its cell.
    """
    delay = f"({CLOCK_TO_OUTPUT_NS}) ({CLOCK_TO_OUTPUT_NS})"
    calls = []
    written = set()
    with open(netlist) as source:
        for line in source:
            match = SEQUENTIAL.match(line)
            if match is None:
                continue
            cell, name = match.groups()
            sdf = os.path.join(work, f"{cell}.sdf")
            if cell not in written:
                if "dllrq" in cell:
                    paths = f"(IOPATH (negedge GATE_N) Q {delay}) (IOPATH D Q {delay})"
                else:
                    paths = f"(IOPATH (posedge CLK) Q {delay})"
                with open(sdf, "w") as out:
                    out.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n'
                              f'(CELL (CELLTYPE "{cell}") (INSTANCE) (DELAY (ABSOLUTE {paths})))\n)\n')
                written.add(cell)
            calls.append(f'$sdf_annotate("{sdf}", dut.{name} );\n')
    with open(os.path.join(work, "scan_shift_annotate.vh"), "w") as out:
        out.writelines(calls)
    print(f"Annotating {len(calls)} flops and latches with {CLOCK_TO_OUTPUT_NS} ns clock to output")
    if not calls:
        fail("no flops found in the netlist")


# Shift a random stream through every chain of the placed zone netlist and
# check that each bit leaves after the length that the chain list gives.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"))
    parser.add_argument("--chains", default=os.path.join(BUILD, "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(BUILD, "scan_shift"))
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.chains = os.path.abspath(args.chains)
    args.work = os.path.abspath(args.work)

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not os.path.exists(args.odb):
        fail(f"no database at {args.odb}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

    lengths = read_chains(args.chains)
    print("Chain lengths from", args.chains, ":", " ".join(str(lengths[i]) for i in range(CHAINS)))

    # Write the netlist and its delays
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "zic_zone.v")
    write_netlist(args.odb, netlist)
    write_annotation(netlist, args.work)

    # Compile with the kit's models
    image = os.path.join(args.work, "scan_shift.vvp")
    sources = [
        os.path.join(ROOT, "tests", "scan", "zic_scan_tb.v"),
        netlist,
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    ]
    print("Compiling with Icarus")
    result = subprocess.run(["iverilog", "-gspecify", "-g2012", "-DANNOTATE", "-I", args.work,
                             "-s", "zic_scan_tb", "-o", image] + sources,
                            capture_output=True, text=True, cwd=args.work)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "warning" not in line]
        print("\n".join(errors[-40:]))
        fail("iverilog could not compile the netlist")

    # Shift and compare
    plusargs = [f"+length{i}={lengths[i]}" for i in range(CHAINS)]
    print("Simulating")
    result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, cwd=args.work)
    print(result.stdout)
    if result.returncode != 0 or "SDF ERROR" in result.stdout + result.stderr:
        print(result.stderr[-4000:])
        fail("vvp stopped with an error")
    lines = result.stdout.strip().splitlines()
    if not lines or not any(line.startswith("PASS:") for line in lines):
        sys.exit(1)
    print("scan_shift: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
