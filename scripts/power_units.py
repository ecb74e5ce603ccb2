#!/usr/bin/env python3
"""Power by unit from a sign-off power run"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph  # noqa: E402

PERIODS_NS = {"clk": 8.68, "ring_clk": 40.0}

# Units by instance name, first match wins. Combinational cells that carry
# no unit in their name, or only the NLMS module's, take the unit of the
# registers and macros that they drive.
UNITS = {
    "zone": [
        ("lane", r"^g_lane\[\d+\]\.u_lane/"),
        ("error buffer", r"^u_nlms/g_error\["),
        ("power normalizer", r"^u_nlms/(g_power\[|power_sum_q|negative_|scaled_|divisor_q|divide_"
                             r"|saturate_|remainder_|quotient_|g_re_q|g_im_q)"),
        ("NLMS control", r"^u_nlms/"),
        ("coefficient SRAMs and collars", r"^u_coef\d/"),
        ("MBIST", r"^u_mbist/"),
        ("ring node", r"^u_ring_node/"),
        ("resets and port registers", r"^(u_core_reset|u_ring_reset|u_bist_start_sync)/|^[^/]*\$_"),
        ("scan lockup latches", r"^scan_lockup"),
    ],
    "top": [
        ("ingress", r"^u_ingress/"),
        ("beamformer and weight SRAM", r"^u_beamformer/"),
        ("history and its SRAMs", r"^u_history/"),
        ("energy", r"^u_energy/"),
        ("broadcast", r"^u_broadcast/"),
        ("egress", r"^u_egress/"),
        ("MBIST", r"^u_mbist/"),
        ("ring node", r"^u_node/"),
        ("zones", r"^u_zone\d$"),
        ("resets and port registers", r"^(u_core_reset|u_ring_reset|u_bist_start_sync)/|^[^/]*\$_"),
        ("scan lockup latches", r"^scan_lockup"),
    ],
}
AMBIGUOUS = {"NLMS control"}
CLOCK_TREE = "clock tree"
FILL = "fill, taps and diodes"
PORTS = "port buffers"
KINDS = ("clock", "sequential", "combinational", "macro")


def fail(message):
    print(f"power-units: FAIL: {message}")
    sys.exit(1)


def read_libs(power_tcl):
    match = re.search(r"set ::so::libs \[list (.*)\]", power_tcl.read_text())
    if not match:
        fail(f"no Liberty list in {power_tcl}")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    if not paths:
        fail(f"empty Liberty list in {power_tcl}")
    return paths


def read_activity(path):
    """Toggle rate (per second) and high share of each pin, by instance.pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unread activity line: {line[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line in {path}: {line[:80]}")
            power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--zone-run", help="the zone's run, whose power each zone instance adds")
    parser.add_argument("--instances", help="also write each register, macro and clock cell with its power")
    args = parser.parse_args()
    run = Path(args.run)

    # Read the run's inputs
    for part in ("layout/final.v", "power/power.tcl", "power/instances.tsv", "activity/activity.tcl",
                 "report.json"):
        if not (run / part).is_file():
            fail(f"missing {run / part}")
    print("power-units: reading the netlist and Liberty files", flush=True)
    libs = read_libs(run / "power/power.tcl")
    cells = netlist_graph.read_liberty(libs, {libs[0]})
    netlist = netlist_graph.read_verilog(str(run / "layout/final.v"), cells)
    print("power-units: reading power and activity", flush=True)
    power = read_instances(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    window_ns = figures.get("workload_ns")
    if not window_ns:
        fail("no workload_ns in report.json")

    def plain(name):
        return name.replace("\\", "")

    kind_of = {}
    for instance, (cell_name, _) in netlist.instances.items():
        cell = cells.get(cell_name)
        kind_of[instance] = cell.kind if cell else "physical"

    # Trace each clock from its port through buffers, inverters and gates
    clock_of = {}
    clock_cells = {}
    for port in PERIODS_NS:
        if port not in netlist.ports:
            fail(f"no clock port {port}")
        front = [netlist.resolve(port)]
        while front:
            net = front.pop()
            for instance, pin in netlist.loads.get(net, []):
                kind = kind_of[instance]
                if kind in ("flop", "latch", "macro"):
                    clock_of.setdefault(instance, port)
                    continue
                if instance in clock_cells:
                    continue
                clock_cells[instance] = port
                cell_name, pins = netlist.instances[instance]
                for output in cells[cell_name].outputs:
                    if output in pins and pins[output]:
                        front.append(netlist.resolve(pins[output][0]))

    # Name each instance's unit
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]

    def named_unit(instance):
        name = plain(instance)
        for unit, pattern in rules:
            if pattern.search(name):
                return unit
        return None

    unit_of = {}
    for instance in netlist.instances:
        kind = kind_of[instance]
        if kind == "physical" or re.match(r"^(FILLER|TAP|ANTENNA|PHY|decap)", plain(instance)):
            unit_of[instance] = FILL
        else:
            unit_of[instance] = named_unit(instance)

    # Gated clock branches belong to the gate's unit, the rest to the tree
    def clock_unit(instance):
        seen = set()
        net_stack = [instance]
        while net_stack:
            current = net_stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if kind_of[current] == "gate" and unit_of.get(current) not in (None, FILL):
                return unit_of[current]
            cell_name, pins = netlist.instances[current]
            for input_pin in cells[cell_name].inputs:
                for net in pins.get(input_pin, []):
                    driver = netlist.drivers.get(netlist.resolve(net))
                    if driver and driver[0] in clock_cells:
                        net_stack.append(driver[0])
        return CLOCK_TREE

    for instance in clock_cells:
        if kind_of[instance] == "gate" and unit_of[instance] not in (None, FILL):
            continue
        unit_of[instance] = clock_unit(instance)

    # Give unnamed combinational cells the unit of what they drive
    resolved = {}

    def load_unit(instance):
        stack = [(instance, False)]
        while stack:
            current, expanded = stack.pop()
            if current in resolved:
                continue
            unit = unit_of.get(current)
            if kind_of[current] != "comb" or current in clock_cells or (unit is not None and unit not in AMBIGUOUS):
                resolved[current] = unit
                continue
            cell_name, pins = netlist.instances[current]
            loads = []
            for output in cells[cell_name].outputs:
                for net in pins.get(output, []):
                    loads.extend(load for load, _ in netlist.loads.get(netlist.resolve(net), []))
            if not expanded:
                stack.append((current, True))
                stack.extend((load, False) for load in loads if load not in resolved)
                continue
            votes = defaultdict(int)
            for load in loads:
                if resolved.get(load):
                    votes[resolved[load]] += 1
            if votes:
                best = max(sorted(votes), key=lambda key: votes[key])
                if unit in AMBIGUOUS and best not in UNITS_OF_MODULE.get(unit, {best}):
                    best = unit
                resolved[current] = best
            else:
                resolved[current] = unit or PORTS
        return resolved[instance]

    UNITS_OF_MODULE = {"NLMS control": {"NLMS control", "error buffer", "power normalizer"}}
    for instance in netlist.instances:
        if kind_of[instance] == "comb" and instance not in clock_cells:
            unit = unit_of[instance]
            if unit is None or unit in AMBIGUOUS:
                unit_of[instance] = load_unit(instance)
    for instance in netlist.instances:
        if unit_of[instance] is None:
            unit_of[instance] = PORTS if kind_of[instance] == "comb" else "other"

    # Sum power by unit and kind
    table = defaultdict(lambda: defaultdict(float))
    total = 0.0
    unmatched = []
    for instance, (cell_name, values) in power.items():
        match = instance if instance in netlist.instances else None
        if match is None:
            escaped = "\\" + instance
            match = escaped if escaped in netlist.instances else None
        if match is None:
            # fill and tap cells are left out of the exported netlist
            if re.match(r"^(FILLER|TAP|PHY|ANTENNA)", instance):
                table[FILL]["combinational"] += values[3] * 1e3
                total += values[3] * 1e3
            else:
                unmatched.append(instance)
            continue
        kind = kind_of[match]
        if match in clock_cells:
            column = "clock"
        elif kind in ("flop", "latch"):
            column = "sequential"
        elif kind == "macro":
            column = "macro"
        else:
            column = "combinational"
        table[unit_of[match]][column] += values[3] * 1e3
        total += values[3] * 1e3
    if unmatched:
        fail(f"{len(unmatched)} instances of the power table are not in the netlist, e.g. {unmatched[:3]}")
    # A hardened zone counts its own run's power, which the table leaves out
    if args.zone_run:
        zone_report = json.loads(Path(args.zone_run, "report.json").read_text())
        zone_mw = zone_report["figures"]["power_mw"]
        zones = [instance for instance in netlist.instances if netlist.instances[instance][0] == "zic_zone"]
        table["zones"]["macro"] += zone_mw * len(zones)
        total += zone_mw * len(zones)
    run_total = figures.get("power_mw")
    if run_total is None or abs(total - run_total) > 1e-3 * run_total:
        fail(f"the units add up to {total:.3f} mW, the run says {run_total}")

    # Registers that load a new value, per cycle of their clock
    loads = defaultdict(list)
    missing = 0
    for instance, (cell_name, pins) in netlist.instances.items():
        if kind_of[instance] not in ("flop", "latch"):
            continue
        output = "Q" if "Q" in cells[cell_name].outputs else "Q_N"
        key = plain(instance).replace("/", ".") + "." + output
        if key not in activity:
            missing += 1
            continue
        clock = clock_of.get(instance)
        if clock is None:
            fail(f"register {plain(instance)} has no traced clock")
        rate = activity[key][0]
        loads[unit_of[instance]].append(rate * PERIODS_NS[clock] * 1e-9)
    if missing:
        fail(f"{missing} registers without activity on their output")

    # Chip enables of the SRAMs
    enables = []
    for instance, (cell_name, pins) in sorted(netlist.instances.items()):
        if kind_of[instance] != "macro" or not cell_name.startswith("RM_IHPSG13"):
            continue
        base = plain(instance).replace("/", ".")
        try:
            bist = activity[base + ".A_BIST_EN"][1]
            functional = activity[base + ".A_MEN"][1]
            in_bist = activity[base + ".A_BIST_MEN"][1]
        except KeyError as error:
            fail(f"no activity for {error} of {plain(instance)}")
        enables.append((plain(instance), unit_of[instance], functional, in_bist, bist))

    # Write the tables
    lines = [f"run {run}", f"level {args.level}", f"window {window_ns:.2f} ns, "
             f"{window_ns / PERIODS_NS['clk']:.0f} clk cycles", f"total {total:.3f} mW (run: {run_total:.3f} mW)",
             "", "unit\tclock_mw\tsequential_mw\tcombinational_mw\tmacro_mw\ttotal_mw\tregisters\tload_share_pct"]
    sums = defaultdict(float)
    for unit in sorted(table, key=lambda key: -sum(table[key].values())):
        row = table[unit]
        shares = loads.get(unit, [])
        share = f"{100 * sum(shares) / len(shares):.2f}" if shares else "-"
        lines.append("\t".join([unit] + [f"{row[kind]:.3f}" for kind in KINDS] +
                               [f"{sum(row.values()):.3f}", str(len(shares)), share]))
        for kind in KINDS:
            sums[kind] += row[kind]
    lines.append("\t".join(["all"] + [f"{sums[kind]:.3f}" for kind in KINDS] + [f"{total:.3f}"]))
    lines.append("run's own split: " + " ".join(
        f"{kind}={figures.get(kind + '_power_mw', float('nan')):.3f}" for kind in KINDS))
    lines += ["", "sram\tunit\tA_MEN_high_pct\tA_BIST_MEN_high_pct\tA_BIST_EN_high_pct"]
    for name, unit, functional, in_bist, bist in enables:
        lines.append(f"{name}\t{unit}\t{100 * functional:.2f}\t{100 * in_bist:.2f}\t{100 * bist:.2f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # List registers, macros and clock cells for the gate estimates
    if args.instances:
        rows = ["instance\tunit\tkind\tclock\tpower_mw\tload_share\thigh_share"]
        for instance, (cell_name, values) in sorted(power.items()):
            match = instance if instance in netlist.instances else "\\" + instance
            if match not in netlist.instances:
                continue
            kind = kind_of[match]
            if match in clock_cells:
                column = "clock"
            elif kind in ("flop", "latch"):
                column = "register"
            elif kind == "macro":
                column = "macro"
            else:
                continue
            share = "-"
            high = "-"
            if column == "register":
                output = "Q" if "Q" in cells[netlist.instances[match][0]].outputs else "Q_N"
                rate, probability = activity[plain(match).replace("/", ".") + "." + output]
                share = f"{rate * PERIODS_NS[clock_of[match]] * 1e-9:.6f}"
                high = f"{probability if output == 'Q' else 1 - probability:.6f}"
            elif column == "macro" and cell_name.startswith("RM_IHPSG13"):
                share = f"{activity[plain(match).replace('/', '.') + '.A_MEN'][1]:.6f}"
            clock = clock_of.get(match) or clock_cells.get(match) or "-"
            rows.append(f"{plain(match)}\t{unit_of[match]}\t{column}\t{clock}\t{values[3] * 1e3:.6f}\t{share}\t{high}")
        Path(args.instances).write_text("\n".join(rows) + "\n")
        print(f"power-units: {len(rows) - 1} instances written to {args.instances}")
    print("power-units: PASS")


if __name__ == "__main__":
    main()
