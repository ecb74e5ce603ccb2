#!/usr/bin/env python3
"""Expected savings of the planned clock gates"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Gates of the specification's section "Power management", by level. Each
# names the registers and macros behind it; a fine gate sits inside the
# coarse gate named as its parent. The pattern's registers are counted
# unless the exclusion matches.
NLMS_FREE = (r"^u_nlms/(clear_|zs_|zo_|count_q|read_pointer_q|frame_active_q|adapt_frame_q|mu_frame_q"
             r"|delta_frame_q|adapted_q)")
# The open share of a gate comes from its enable registers where named: the
# largest share of cycles in which one is high, plus the edge after each load.
GATES = {
    "zone": [
        ("zone datapath", None, r"^(u_nlms/|g_lane\[|u_coef\d/)", NLMS_FREE, None),
        ("lane and accumulators", "zone datapath", r"^(g_lane\[|u_nlms/accumulator_)", None,
         r"^u_nlms/op_valid_q\[[4-7]\]"),
        ("pass and divider banks", "zone datapath",
         r"^u_nlms/(own_capture_q|own_use_q|power_sum_q|g_use_|error_last_q|divide_band_q|negative_"
         r"|scaled_|divisor_q|g_re_q|g_im_q)", None, None),
        ("coefficient SRAM 0", "zone datapath", r"^u_coef0/", None, None),
        ("coefficient SRAM 1", "zone datapath", r"^u_coef1/", None, None),
        ("coefficient SRAM 2", "zone datapath", r"^u_coef2/", None, None),
    ],
    "top": [
        ("beamformer stages", None,
         r"^u_beamformer/(stage\d_|product_|sum_|partial_|total_|beam_data)", r"_valid",
         r"^u_beamformer/(stage\d_valid|beam_valid)"),
        ("weight SRAM", None, r"^u_beamformer/u_weights/", None, None),
        ("history SRAM 0", None, r"^u_history/u_hist0/", None, None),
        ("history SRAM 1", None, r"^u_history/u_hist1/", None, None),
        ("history SRAM 2", None, r"^u_history/u_hist2/", None, None),
        ("history SRAM 3", None, r"^u_history/u_hist3/", None, None),
        ("broadcast counters and data", None,
         r"^u_broadcast/(tap|band|kind|group|phase|count|stage\d_(tap|kind|band)|bc_beams|bc_tap|bc_kind|bc_band"
         r"|bc_adapt)", r"_valid", r"^u_broadcast/(stage\d_valid|bc_valid)"),
    ],
}

# Registers already behind a gate of release 1.2: one clock sink per gate
GATED = {"zone": r"^u_nlms/g_(error|power)\[(\d+)\]", "top": r"^u_energy/g_seat\[(\d+)\]\.g_group\[(\d+)\]"}


def fail(message):
    print(f"power-gates: FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "unit", "kind", "clock", "power_mw", "load_share", "high_share"]:
            fail(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"unread line in {path}: {line[:80]}")
            share = None if fields[5] == "-" else float(fields[5])
            high = None if fields[6] == "-" else float(fields[6])
            rows[fields[0]] = (fields[1], fields[2], fields[3], float(fields[4]), share, high)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_busy(path):
    """Share of the window in which the zones compute, from power_phases.py."""
    busy = 0.0
    found = False
    for line in Path(path).read_text().splitlines():
        match = re.match(r"phase (zones computing only|inputs and zones computing): \d+ cycles, ([\d.]+)% of the window",
                         line)
        if match:
            busy += float(match.group(2)) / 100
            found = True
    if not found:
        fail(f"no zone phases in {path}")
    return busy


def members(rows, pattern, exclude):
    match = re.compile(pattern)
    skip = re.compile(exclude) if exclude else None
    return [name for name, row in rows.items() if row[1] in ("register", "macro") and match.search(name)
            and not (skip and skip.search(name))]


def sinks(rows, level, names):
    """Clock sinks of the tree among names: ungated registers, macros and release 1.2 gates."""
    gated = re.compile(GATED[level])
    count = 0
    groups = set()
    for name in names:
        if rows[name][2] != "clk":
            continue
        found = gated.search(name)
        if found:
            groups.add(found.groups())
        else:
            count += 1
    return count + len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GATES))
    parser.add_argument("--full", required=True, help="instances of the full-load run (power_units.py --instances)")
    parser.add_argument("--nominal", required=True, help="instances of the nominal-rate run")
    parser.add_argument("--full-phases", required=True, help="phases.txt of the full-load window")
    parser.add_argument("--nominal-phases", required=True, help="phases.txt of the nominal-rate window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {"full": read_instances(args.full), "nominal": read_instances(args.nominal)}
    busy = {"full": read_busy(args.full_phases), "nominal": read_busy(args.nominal_phases)}
    if set(runs["full"]) != set(runs["nominal"]):
        fail("the two runs list different instances")
    rows = runs["full"]

    # Tree power per clock sink, each workload
    tree = {}
    all_sinks = sinks(rows, args.level, [name for name, row in rows.items() if row[1] in ("register", "macro")])
    for workload, table in runs.items():
        tree[workload] = sum(row[3] for row in table.values() if row[0] == "clock tree" and row[2] == "clk")

    # Split each bank's power into a clock part and a load part from the two
    # workloads: power = clock + load_share * per_load, fitted over the bank
    def split(names):
        result = {}
        for workload, table in runs.items():
            power = sum(table[name][3] for name in names)
            shares = [table[name][4] for name in names if table[name][4] is not None]
            share = sum(shares) / len(shares) if shares else 0.0
            result[workload] = (power, share)
        (power_a, share_a), (power_b, share_b) = result["full"], result["nominal"]
        if abs(share_a - share_b) > 1e-6:
            per_load = (power_a - power_b) / (share_a - share_b)
            clock = power_a - per_load * share_a
        else:
            clock = min(power_a, power_b)
        clock = max(0.0, min(clock, power_a, power_b))
        return clock, result

    parents = {}
    lines = [f"level {args.level}", f"zones computing: full load {100 * busy['full']:.2f}%, "
             f"nominal rate {100 * busy['nominal']:.2f}% of the window",
             f"clock tree on clk: full load {tree['full']:.3f} mW, nominal rate {tree['nominal']:.3f} mW, "
             f"{all_sinks} sinks", "",
             "gate\tparent\tregisters\tmacros\tsinks\tbank_full_mw\tbank_nominal_mw\tclock_part_mw\t"
             "open_full_pct\topen_nominal_pct\tsaves_full_mw\tsaves_nominal_mw"]
    totals = defaultdict(float)
    for name, parent, pattern, exclude, enable in GATES[args.level]:
        names = members(rows, pattern, exclude)
        if not names:
            fail(f"gate {name}: no register or macro matches")
        registers = [item for item in names if rows[item][1] == "register"]
        macros = [item for item in names if rows[item][1] == "macro"]
        count = sinks(rows, args.level, names)
        clock, result = split(names)
        opened = {}
        saves = {}
        for workload in runs:
            # A coarse gate opens while the zones compute, a fine gate or a
            # top gate on its own loads: its registers' mean load share, or
            # for a macro its enable share and the capture in the next cycle
            if parent is None and args.level == "zone":
                share = busy[workload]
            elif enable:
                sources = members(runs[workload], enable, None)
                if not sources:
                    fail(f"gate {name}: no enable register matches")
                share = min(1.0, max(runs[workload][item][5] + runs[workload][item][4] / 2 for item in sources))
            elif macros:
                share = min(1.0, 2 * max(runs[workload][item][4] or 0.0 for item in macros))
            else:
                shares = [runs[workload][item][4] for item in registers]
                share = min(1.0, max(shares) if shares else 1.0)
            if parent is not None:
                share_of_parent = parents[parent]
                closed = share_of_parent[workload] * (1 - share)
            else:
                closed = 1 - share
            opened[workload] = share
            per_sink = tree[workload] / all_sinks
            saves[workload] = closed * (clock + per_sink * count)
        if parent is None:
            parents[name] = {workload: opened[workload] for workload in runs}
            for workload in runs:
                totals[workload] += saves[workload]
        else:
            for workload in runs:
                totals[workload + "_fine"] += saves[workload]
        lines.append("\t".join([name, parent or "-", str(len(registers)), str(len(macros)), str(count),
                                f"{result['full'][0]:.3f}", f"{result['nominal'][0]:.3f}", f"{clock:.3f}",
                                f"{100 * opened['full']:.2f}", f"{100 * opened['nominal']:.2f}",
                                f"{saves['full']:.3f}", f"{saves['nominal']:.3f}"]))
    lines.append("")
    lines.append(f"coarse and top gates: saves {totals['full']:.3f} mW at full load, "
                 f"{totals['nominal']:.3f} mW at the nominal rate")
    lines.append(f"fine gates inside them: saves {totals['full_fine']:.3f} mW at full load, "
                 f"{totals['nominal_fine']:.3f} mW at the nominal rate")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("power-gates: PASS")


if __name__ == "__main__":
    main()
