# Antenna values of a hardened level's pins, written into its abstract LEF
# Run with: openroad -python -exit -no_splash scripts/antenna_lef.py DATABASE LEF [--report FILE]
#
# OpenROAD's abstract writer gives the pins of a hardened block no antenna
# values, so the antenna check of the level above sees neither the gates
# inside the block that its nets reach nor the block's drivers. This script
# reads the block's final database and writes, into each signal pin of the
# LEF (in place; earlier antenna lines of the pin are replaced):
#   ANTENNADIFFAREA  the diffusion area on the pin's net inside the block:
#                    the output of the cell that drives it and any diode
#   ANTENNAGATEAREA  (ANTENNAMODEL OXIDE1) the gate area of every cell input
#                    on the pin's net inside the block
# Both come from the cells' own LEF values, as the database holds them, on
# the layer of the pin's shapes. A net that reaches a macro pin with no
# antenna values (an SRAM's) is listed, and its macro pins count no area.
# A pin whose net is unconnected inside, or a signal pin with neither area,
# stops the script: the level above could not judge it.
import argparse
import re
import sys

import odb


def areas(net):
    """Gate area, diffusion area and macro pins without values on a net."""
    gate = 0.0
    diffusion = 0.0
    unknown = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = False
        if mterm.hasDefaultAntennaModel():
            for value, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += value
                found = True
        for value, _layer in mterm.getDiffArea():
            diffusion += value
            found = True
        if not found and master.isBlock():
            unknown.append(f"{iterm.getInst().getName()}/{mterm.getName()}")
    return gate, diffusion, unknown


def pin_facts(block):
    facts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        if net is None or len(net.getITerms()) == 0:
            raise SystemExit(f"antenna_lef: pin {bterm.getName()} reaches no cell inside the block")
        gate, diffusion, unknown = areas(net)
        if gate == 0.0 and diffusion == 0.0 and not unknown:
            raise SystemExit(f"antenna_lef: pin {bterm.getName()} has neither gate nor diffusion area")
        facts[bterm.getName()] = (bterm.getIoType(), gate, diffusion, unknown)
    return facts


ANTENNA_LINE = re.compile(r"^\s*ANTENNA\w+\b.*;\s*$")
PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def rewrite(text, facts):
    """The LEF text with each signal pin's antenna lines set; pins not in facts stay."""
    lines = text.split("\n")
    result = []
    written = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN_START.match(line)
        if not match or match.group(1) not in facts:
            result.append(line)
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while end < len(lines) and lines[end].strip() != f"END {name}":
            end += 1
        if end == len(lines):
            raise SystemExit(f"antenna_lef: pin {name} has no END in the LEF")
        body = [entry for entry in lines[index + 1:end] if not ANTENNA_LINE.match(entry)]
        layers = [LAYER_LINE.match(entry).group(1) for entry in body if LAYER_LINE.match(entry)]
        if not layers:
            raise SystemExit(f"antenna_lef: pin {name} has no shape in the LEF")
        port = next(position for position, entry in enumerate(body) if entry.strip() == "PORT")
        _direction, gate, diffusion, _unknown = facts[name]
        antenna = []
        if diffusion > 0.0:
            antenna.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layers[0]} ;")
        if gate > 0.0:
            antenna.append("    ANTENNAMODEL OXIDE1 ;")
            antenna.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layers[0]} ;")
        result.append(line)
        result.extend(body[:port] + antenna + body[port:])
        result.append(lines[end])
        written.add(name)
        index = end + 1
    missing = sorted(set(facts) - written)
    if missing:
        raise SystemExit(f"antenna_lef: {len(missing)} pins of the database are not in the LEF, e.g. {missing[0]}")
    return "\n".join(result)


def main():
    parser = argparse.ArgumentParser(description="Write antenna values into a block's abstract LEF.")
    parser.add_argument("database")
    parser.add_argument("lef")
    parser.add_argument("--report", help="a table of every pin's values")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    facts = pin_facts(block)

    with open(arguments.lef) as stream:
        text = stream.read()
    with open(arguments.lef, "w") as stream:
        stream.write(rewrite(text, facts))

    inputs = [fact for fact in facts.values() if fact[0] == "INPUT"]
    outputs = [fact for fact in facts.values() if fact[0] == "OUTPUT"]
    unknown = sorted({pin for fact in facts.values() for pin in fact[3]})
    print(f"antenna_lef: {block.getName()}: {len(facts)} signal pins, {len(inputs)} inputs "
          f"(gate area {min(f[1] for f in inputs):.4f} to {max(f[1] for f in inputs):.4f} um2), "
          f"{len(outputs)} outputs (diffusion area {min(f[2] for f in outputs):.4f} to "
          f"{max(f[2] for f in outputs):.4f} um2)")
    diodes = sum(1 for fact in inputs if fact[2] > 0.0)
    print(f"antenna_lef: {diodes} inputs carry diffusion area (a diode or a driver inside)")
    if unknown:
        print(f"antenna_lef: {len(unknown)} macro pins without antenna values count no area, e.g. {unknown[0]}")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("# pin direction gate_um2 diffusion_um2, written by scripts/antenna_lef.py\n")
            for name in sorted(facts):
                direction, gate, diffusion, _ = facts[name]
                stream.write(f"{name} {direction} {gate:.4f} {diffusion:.4f}\n")
    print(f"antenna_lef: wrote {arguments.lef}")


if __name__ == "__main__":
    main()
