#!/usr/bin/env python3
"""History broadcast latency check on the top's netlist"""
import argparse
import os
import re
import shutil
import subprocess
import sys

import netlist_graph

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
WORK = os.path.join(BUILD, "simchecks", "broadcast")
TOP_RESULTS = os.path.join(BUILD, "zic_top", "flow", "results", "ihp-sg13g2", "zic_top", "base")
ZONE_RESULTS = os.path.join(BUILD, "zic_zone", "flow", "results", "ihp-sg13g2", "zic_zone", "base")
ZONE_LIBERTY = os.path.join(BUILD, "zic_zone", "views", "zic_zone_typ.lib")
HISTORY_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", HISTORY_SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The read is launched at E0, R1 captures at E1, R2 at E2 and the zone's
# port register at E3.
SPECIFIED_CYCLES = 3
TOP_STAGES = 2
ZONE_STAGES = 1
SEARCH_DEPTH = 6
FIELDS = {"bc_valid": 1, "bc_kind": 2, "bc_band": 5, "bc_tap": 4, "bc_beams": 128, "bc_adapt": 4}

# Spoiled copies for the check's own test
SPOIL_ZONE = {"extra": "u_zone2", "remove": "u_zone1"}
SPOIL_BIT = {"extra": 37, "remove": 5}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def liberty_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    library_root = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    standard = os.path.join(library_root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    files = [standard] + [os.path.join(library_root, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib")
                          for sram in SRAMS]
    return files + [ZONE_LIBERTY], {standard}


def default_netlist(results, level, work):
    """Return the final netlist, or write one from the placed database."""
    final = os.path.join(results, "6_final.v")
    if os.path.exists(final):
        copy = os.path.join(work, f"{level}_6_final.v")
        shutil.copyfile(final, copy)
        print(f"Copied {final}")
        return copy
    odb = os.path.join(results, "3_place.odb")
    if not os.path.exists(odb):
        fail(f"neither {final} nor {odb} exists")
    odb_copy = os.path.join(work, f"{level}_3_place.odb")
    shutil.copyfile(odb, odb_copy)
    netlist = os.path.join(work, f"{level}_3_place.v")
    script = os.path.join(work, f"{level}_write.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb_copy}\nwrite_verilog {netlist}\n")
    print(f"No final netlist, writing {netlist} from {odb}")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("openroad could not write the netlist")
    return netlist


class Tracer:
    """Follow nets forward and backward through one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.reach_cache = {}

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]].kind

    def output_nets(self, instance):
        cell_name, pins = self.netlist.instances[instance]
        nets = []
        for pin in self.cells[cell_name].outputs:
            for net in pins.get(pin, []):
                if not net.startswith("const:"):
                    nets.append(self.netlist.resolve(net))
        return nets

    def is_buffer(self, instance):
        """A combinational cell with one input and one output."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        used = [pin for pin in pins if pin in cell.inputs and pin not in ("VDD", "VSS")]
        return cell.kind == "comb" and len(used) == 1 and len(cell.outputs) == 1

    def combinational_reach(self, net):
        """Flops whose D and macro pins that a net reaches through logic."""
        if net in self.reach_cache:
            return self.reach_cache[net]
        flops = set()
        macro_pins = set()
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.netlist.loads.get(current, []):
                kind = self.kind(instance)
                if kind == "comb":
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                elif kind in ("flop", "latch"):
                    if pin == "D":
                        flops.add(instance)
                elif kind == "macro":
                    macro_pins.add((instance, pin))
        self.reach_cache[net] = (flops, macro_pins)
        return flops, macro_pins

    def forward_stages(self, net, targets):
        """Count the flops on every simple path from a net to the target instances.

        Returns {(instance, pin): set of flop counts}, with paths cut at
        SEARCH_DEPTH flops.
        """
        found = {}

        def visit(current, path):
            flops, macro_pins = self.combinational_reach(current)
            for instance, pin in macro_pins:
                if instance in targets:
                    found.setdefault((instance, pin), set()).add(len(path))
            if len(path) >= SEARCH_DEPTH:
                return
            for flop in flops:
                if flop in path:
                    continue
                for output in self.output_nets(flop):
                    visit(output, path + (flop,))

        visit(net, ())
        return found

    def driver_through_buffers(self, net):
        """Return the first driver that is not a buffer, and the inversions on the way."""
        inversions = 0
        hops = 0
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if not self.is_buffer(instance):
                return instance, pin, inversions
            cell_name, pins = self.netlist.instances[instance]
            if "inv" in cell_name:
                inversions += 1
            input_pin = [name for name in pins if name in self.cells[cell_name].inputs and name not in ("VDD", "VSS")][0]
            net = self.netlist.resolve(pins[input_pin][0])
            hops += 1
            if hops > 200:
                raise netlist_graph.NetlistError(f"buffer loop at {net}")


def field_pins():
    pins = []
    for field, width in FIELDS.items():
        if width == 1:
            pins.append(field)
        else:
            pins.extend(f"{field}[{bit}]" for bit in range(width))
    return pins


def find_history(netlist):
    memories = {}
    for instance, (cell_name, _) in netlist.instances.items():
        if cell_name == HISTORY_SRAM:
            match = re.search(r"u_hist(\d)", instance)
            if match is None:
                fail(f"history macro {instance} has no seat in its name")
            memories[int(match.group(1))] = instance
    if sorted(memories) != [0, 1, 2, 3]:
        fail(f"found history macros of seats {sorted(memories)}, expected 0 to 3")
    return memories


def find_zones(netlist):
    zones = {}
    for instance, (cell_name, _) in netlist.instances.items():
        if cell_name == "zic_zone":
            match = re.fullmatch(r"u_zone(\d)", instance)
            if match is None:
                fail(f"zone instance {instance} has an unexpected name")
            zones[int(match.group(1))] = instance
    if sorted(zones) != [0, 1, 2, 3]:
        fail(f"found zones {sorted(zones)}, expected 0 to 3")
    return zones


def check_top(netlist, cells):
    """Check every leg from the history macros to the zones' bc_* pins."""
    tracer = Tracer(netlist, cells)
    memories = find_history(netlist)
    zones = find_zones(netlist)
    errors = []
    print(f"History macros: {', '.join(memories[seat] for seat in range(4))}")
    print(f"Zones: {', '.join(zones[zone] for zone in range(4))}")

    # Trace every data output of every history macro forward
    reached = {}
    for seat, memory in memories.items():
        for bit in range(32):
            net = netlist_graph.pin_net(netlist, memory, f"A_DOUT[{bit}]")
            for (zone, pin), counts in tracer.forward_stages(net, set(zones.values())).items():
                if pin.startswith("bc_"):
                    reached.setdefault((zone, pin), set()).update((seat, bit, count) for count in counts)
        print(f"Traced seat {seat}: 32 data outputs")

    # Each beam bit comes from its own macro bit through exactly the top's stages
    legs = 0
    for zone in zones.values():
        counts_seen = set()
        for beam_bit in range(128):
            pin = f"bc_beams[{beam_bit}]"
            expected = {(beam_bit // 32, beam_bit % 32, TOP_STAGES)}
            found = reached.get((zone, pin), set())
            counts_seen.update(count for _, _, count in found)
            legs += 1
            if found != expected:
                described = ", ".join(f"seat {seat} bit {bit} through {count} flops" for seat, bit, count in sorted(found))
                errors.append(f"{zone}/{pin}: reached from {described or 'no history output'}, "
                              f"expected seat {beam_bit // 32} bit {beam_bit % 32} through {TOP_STAGES} flops")
        print(f"{zone}: bc_beams reached through {sorted(counts_seen)} flops from the history outputs")
    for (zone, pin) in sorted(reached):
        if not pin.startswith("bc_beams"):
            errors.append(f"{zone}/{pin}: reached from a history output, which only bc_beams should be")

    # Every bc_* pin is driven by a hub flop with buffers only, the same for all zones
    drivers = {}
    for zone_index, zone in zones.items():
        for pin in field_pins():
            net = netlist_graph.pin_net(netlist, zone, pin)
            instance, driver_pin, inversions = tracer.driver_through_buffers(net)
            if instance is None or tracer.kind(instance) != "flop":
                what = "a port or constant" if instance is None else f"{instance}/{driver_pin}"
                errors.append(f"{zone}/{pin}: driven by {what}, not by a hub flop")
                continue
            if inversions % 2:
                errors.append(f"{zone}/{pin}: inverted between the hub flop and the zone")
            drivers.setdefault(pin, {})[zone_index] = instance
    shared = 0
    for pin, by_zone in drivers.items():
        if len(set(by_zone.values())) == 1 and len(by_zone) == 4:
            shared += 1
        else:
            listed = ", ".join(f"zone {zone} from {flop}" for zone, flop in sorted(by_zone.items()))
            errors.append(f"{pin}: zones driven by different flops: {listed}")
    print(f"bc_* pins driven by one hub flop for all four zones: {shared} of {len(field_pins())}")

    # bc_valid runs in step with the read: count flops back to the read launch
    history = set(memories.values())
    valid_driver = drivers.get("bc_valid", {}).get(0)
    if valid_driver is not None:
        chain = [valid_driver]
        launched = False
        while len(chain) <= SEARCH_DEPTH and not launched:
            net = netlist_graph.pin_net(netlist, chain[-1], "D")
            instance, _, _ = tracer.driver_through_buffers(net)
            if instance is None or tracer.kind(instance) != "flop":
                break
            chain.append(instance)
            for output in tracer.output_nets(instance):
                for macro, pin in tracer.combinational_reach(output)[1]:
                    if macro in history and pin == "A_MEN":
                        launched = True
        if not launched:
            errors.append("bc_valid: no chain of flops leads back to the history read enable")
        else:
            # the flop next to the launch captures at E0, like the macro
            valid_cycles = len(chain) - 2 + ZONE_STAGES
            print(f"bc_valid: {len(chain) - 1} flops after the read launch flop {chain[-1]}, "
                  f"{valid_cycles} cycles to the zone's port register")
            if valid_cycles != SPECIFIED_CYCLES:
                errors.append(f"bc_valid: {valid_cycles} cycles from the read launch, expected {SPECIFIED_CYCLES}")
    print(f"Checked {legs} data legs and {len(field_pins()) * 4} bc_* pins")
    return errors


def check_zone(netlist, cells):
    """Check that every bc_* input goes straight into a port register."""
    tracer = Tracer(netlist, cells)
    errors = []
    registers = 0
    for pin in field_pins():
        net = netlist.resolve(pin)
        queue = [net]
        seen = {net}
        flops = 0
        while queue:
            current = queue.pop()
            for instance, load_pin in netlist.loads.get(current, []):
                if tracer.is_buffer(instance):
                    for output in tracer.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                elif tracer.kind(instance) == "flop" and load_pin == "D":
                    flops += 1
                else:
                    errors.append(f"zone input {pin} reaches {instance}/{load_pin} ahead of its port register")
        if flops == 0:
            errors.append(f"zone input {pin} has no port register")
        registers += flops
    print(f"Zone: {len(field_pins())} bc_* inputs go through buffers only into {registers} port register flops")
    return errors


def spoil(netlist_path, netlist, cells, mode, work):
    """Write a copy of the top netlist with one leg changed."""
    zone = SPOIL_ZONE[mode]
    bit = SPOIL_BIT[mode]
    with open(netlist_path) as source:
        text = source.read()
    start = text.find(f"zic_zone {zone} (")
    if start < 0:
        fail(f"cannot spoil: no instance {zone}")
    end = text.find(";", start)
    block = text[start:end]
    bus = re.search(r"\.bc_beams\(\{(.*?)\}\)", block, re.S)
    if bus is None:
        fail(f"cannot spoil: {zone} has no bc_beams concatenation")
    elements = bus.group(1).split(",")
    position = len(elements) - 1 - bit
    original = elements[position].strip()
    net = netlist.resolve(netlist_graph.pin_net(netlist, zone, f"bc_beams[{bit}]"))
    tracer = Tracer(netlist, cells)
    if mode == "extra":
        replacement = "spoiled_leg"
        addition = (f" wire spoiled_leg;\n sg13g2_dfrbpq_1 spoiled_flop (.CLK(clk),\n    .D({original}),\n"
                    f"    .RESET_B(1'b1),\n    .Q(spoiled_leg));\n")
        print(f"Spoiled copy: one extra flop between the hub and {zone}/bc_beams[{bit}]")
    else:
        flop, _, _ = tracer.driver_through_buffers(net)
        if flop is None:
            fail("cannot spoil: the leg has no driving flop")
        d_net = netlist_graph.pin_net(netlist, flop, "D")
        replacement = "\\" + d_net + " " if not re.fullmatch(r"[A-Za-z_]\w*", d_net) else d_net
        addition = ""
        print(f"Spoiled copy: {zone}/bc_beams[{bit}] bypasses the hub flop {flop}")
    elements[position] = elements[position].replace(original, replacement)
    block = block[:bus.start(1)] + ",".join(elements) + block[bus.end(1):]
    text = text[:start] + block + text[end:]
    close = text.rfind("endmodule")
    text = text[:close] + addition + text[close:]
    copy = os.path.join(work, f"zic_top_spoiled_{mode}.v")
    with open(copy, "w") as target:
        target.write(text)
    print(f"Wrote {copy}")
    return copy


# Count the flops on every leg of the history broadcast, from the history
# macros' data outputs to each zone's bc_* pins, and into the zone's port
# registers.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="top netlist (default: final netlist, else the placed database)")
    parser.add_argument("--zone-netlist", help="zone netlist (default: final netlist, else the placed database)")
    parser.add_argument("--spoil", choices=["extra", "remove"],
                        help="check a copy with one extra flop or one missing stage on one leg, which must fail")
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    if shutil.which("openroad") is None and not (args.netlist and args.zone_netlist):
        fail("openroad is not on PATH")
    top_path = os.path.abspath(args.netlist) if args.netlist else default_netlist(TOP_RESULTS, "zic_top", work)
    zone_path = os.path.abspath(args.zone_netlist) if args.zone_netlist else default_netlist(ZONE_RESULTS, "zic_zone", work)
    files, standard = liberty_files()
    try:
        cells = netlist_graph.read_liberty(files, standard)
        print(f"Reading {top_path}")
        top = netlist_graph.read_verilog(top_path, cells, "zic_top")
        if args.spoil:
            top_path = spoil(top_path, top, cells, args.spoil, work)
            top = netlist_graph.read_verilog(top_path, cells, "zic_top")
        print(f"Top: {len(top.instances)} instances")
        errors = check_top(top, cells)
        print(f"Reading {zone_path}")
        zone = netlist_graph.read_verilog(zone_path, cells, "zic_zone")
        print(f"Zone: {len(zone.instances)} instances")
        errors += check_zone(zone, cells)
    except netlist_graph.NetlistError as error:
        fail(str(error))

    for error in errors[:40]:
        print(error)
    if errors:
        fail(f"{len(errors)} broadcast legs or pins differ from the specification")
    total = TOP_STAGES + ZONE_STAGES
    print(f"PASS: every leg to all four zones has {TOP_STAGES} flops in the top and {ZONE_STAGES} in the zone, "
          f"{total} cycles from the history read, as specified ({SPECIFIED_CYCLES})")


if __name__ == "__main__":
    main()
