# Antennas in the top's GDS with the zones' layouts
#
# Run with openroad's Python, from the project's root:
#   openroad -python -exit -no_splash scripts/antenna_edge.py [--level zic_top|zic_zone] [--gds G]
#       [--top-odb T] [--zone-odb Z] [--out build/antenna] [--threads 4] [--spoil diodes] [--report-only]
#
# With --level zic_zone the zone's own GDS is judged alone, its port nets in
# the class "into a zone", and the spoiled copy loses the zone's diodes
# beside its SRAMs' pins and its input ports (eco_pin_diode_*,
# eco_port_diode_*).
# The sign-off command's antenna check and the kit's antenna deck judge the
# top with each zone as a black box, or count a driver's diffusion that only
# a higher metal joins. This check runs a stricter copy of the kit's antenna
# deck on the top's merged GDS, which holds the zones' layouts, so that a top
# wire into a zone is held against the gates inside the zone:
#   - a diode or a driver's diffusion counts for a metal or via level only
#     when the net reaches it at that level (has_diode is 0 and each level's
#     ratio is 0 once a diffusion of over 0.16 um2 is joined at that level);
#   - every gate whose cumulative metal ratio reaches WATCH_METAL, or via
#     ratio WATCH_VIA, is written out with its ratios ("watch").
# The copy is made at run time from the kit's deck, under the output folder,
# and each edit is counted; a deck that does not take an edit stops the check.
#
# Each marker is placed in the databases: the cell whose outline holds the
# gate, in the top or, through the zone's orientation, inside a zone, and
# from that cell's inputs its net's class:
#   into a zone      a top net that reaches a zone input (gates in the zone or the top)
#   out of a zone    a net driven by a zone output (gates in the top)
#   zone to zone     a net from one zone's output to another zone's input
#   top port         a net on a port of the top
#   inside the top / inside a zone   no zone pin on the net
#   inside an SRAM   a gate of the kit's SRAM macro itself (its GDS is merged in)
#   fill and tie cells   the kit's filler cells draw poly over Activ on their
#                    supplies, and tie cells have no signal input
# The table gives, per class, the gates watched and the worst metal and via
# ratios with their cell. The check fails (exit 1) if any gate breaks one of
# the deck's antenna rules, in every class but the fill and tie cells, whose
# markers are listed. Each failing marker is printed with its cell and net.
# It exits 2 if the deck cannot run or a marker cannot be placed.
#
# --spoil diodes writes a copy of the GDS without the diodes that the top's
# flow puts beside the zones' and SRAMs' pins (zone_antenna_*,
# eco_pin_diode_*) and checks that copy.
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/{level}/flow/results/ihp-sg13g2/{level}/base"
WATCH_METAL = 50.0
WATCH_VIA = 5.0
EDGE_CLASSES = ("into a zone", "out of a zone", "zone to zone")
CLASSES = EDGE_CLASSES + ("top port", "inside the top", "inside a zone", "inside an SRAM",
                          "fill and tie cells")
OTHER = "fill and tie cells"


class Failure(Exception):
    pass


def say(text=""):
    print(text, flush=True)


# The stricter deck
EDITS = [
    # the diode flag never allows the higher ratio of rules Ant.e and Ant.f
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # each level's area is evaluated with the diffusion that the net reaches at that level
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
]


def write_deck(out):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = kit / "antenna.drc"
    if not source.exists():
        raise Failure(f"no kit antenna deck {source}")
    text = source.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise Failure(f"the kit's antenna deck holds '{old}' {found} times, not {count}")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit}'", text, flags=re.M)
    if count != 1:
        raise Failure(f"the kit's antenna deck sets script_dir {count} times, not once")
    watch = (
        "logger.info('Writing gates to watch')\n"
        f"watch = ar_all_layers.selected_if(\"value('sum_m1_tm2') >= {WATCH_METAL} || value('sum_v1_tv2') >= {WATCH_VIA}\")\n"
        f"watch.output('watch', 'gates with a cumulative metal ratio of {WATCH_METAL} or a via ratio of {WATCH_VIA} or more')\n"
        "watch.forget\n"
    )
    marker = "ar_all_layers.forget\n"
    if text.count(marker) != 1:
        raise Failure(f"the kit's antenna deck frees its ratio layer {text.count(marker)} times, not once")
    text = text.replace(marker, watch + marker)
    deck = out / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top_cell, report, threads, log):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    say("antenna-edge: " + " ".join(command))
    started = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    say(f"antenna-edge: deck finished in {time.monotonic() - started:.0f} s, exit {result.returncode}")
    if result.returncode != 0:
        raise Failure(f"klayout exited {result.returncode}; see {log}")
    if not report.exists():
        raise Failure(f"klayout wrote no {report}")


# The report
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def read_report(report):
    tree = ElementTree.parse(report)
    items = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category").strip("'\"")
        context = (item.findtext("cell") or "").strip("'\"")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in pair.split(",")) for pair in match.group(1).split(";")]
                polygon = points
                continue
            tag = re.match(r"^\[#([^\]]+)\] (\w+): (.*)$", text)
            if tag:
                name, kind, content = tag.groups()
                try:
                    values[name] = float(content)
                except ValueError:
                    values[name] = content
                continue
            if text.startswith("box: "):
                numbers = [float(c) for c in re.findall(r"-?[0-9.]+", text)]
                polygon = [(numbers[0], numbers[1]), (numbers[2], numbers[3])]
                continue
            raise Failure(f"unparsed value in {report}: {text[:80]}")
        if polygon is None:
            raise Failure(f"an item of {category} in {report} has no polygon")
        items.append((category, context, polygon, values))
    return items


# The databases
class Level:
    def __init__(self, path):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, str(path))
        self.block = self.database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.grid = {}
        self.other = {}
        self.macros = []
        self.step = 20 * self.dbu
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                if master.getName() != "zic_zone":
                    self.macros.append(inst)
                continue
            grid = self.grid
            if master.isFiller() or master.getType() in ("CORE_ANTENNACELL", "CORE_WELLTAP") \
                    or not input_nets(inst):
                grid = self.other
            box = inst.getBBox()
            for gx in range(box.xMin() // self.step, box.xMax() // self.step + 1):
                for gy in range(box.yMin() // self.step, box.yMax() // self.step + 1):
                    grid.setdefault((gx, gy), []).append(inst)

    def cell_at(self, x, y, grid=None):
        """The standard cell whose outline holds the point (database units)."""
        for inst in (self.grid if grid is None else grid).get((x // self.step, y // self.step), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                return inst
        return None

    def macro_at(self, x, y):
        """The SRAM macro whose outline holds the point (database units)."""
        for inst in self.macros:
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                return inst
        return None


def zone_frames(top):
    frames = []
    for inst in top.block.getInsts():
        if inst.getMaster().getName() != "zic_zone":
            continue
        box = inst.getBBox()
        frames.append((inst, inst.getOrient(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(frames) != 4:
        raise Failure(f"the top holds {len(frames)} zones, not 4")
    return frames


def to_zone(frame, x, y):
    _, orient, x0, y0, x1, y1 = frame
    local = {"R0": (x - x0, y - y0), "MY": (x1 - x, y - y0), "MX": (x - x0, y1 - y), "R180": (x1 - x, y1 - y)}
    if orient not in local:
        raise Failure(f"zone orientation {orient} is not handled")
    return local[orient]


def input_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal() and net.getSigType() in ("SIGNAL", "CLOCK"):
            nets.append(net)
    return nets


def input_iterms(inst):
    return [(iterm, iterm.getNet()) for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.isInputSignal()
            and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK")]


def cell_anchor(cell, iterm, net):
    """Where a repair joins a gate of a cell of the level's own: its input pin."""
    return {"kind": "cell", "inst": cell.getName(), "pin": iterm.getMTerm().getName(), "net": net.getName()}


def top_net_class(net):
    zone_inputs = [i for i in net.getITerms() if i.getInst().getMaster().isBlock() and i.isInputSignal()
                   and i.getInst().getMaster().getName() == "zic_zone"]
    zone_outputs = [i for i in net.getITerms() if i.getInst().getMaster().isBlock() and i.isOutputSignal()
                    and i.getInst().getMaster().getName() == "zic_zone"]
    if zone_outputs and zone_inputs:
        return "zone to zone"
    if zone_outputs:
        return "out of a zone"
    if zone_inputs:
        return "into a zone"
    if len(net.getBTerms()) > 0:
        return "top port"
    return "inside the top"


def place_in_zone(zone, x, y, prefix):
    """A gate at zone coordinates: its cell and the classes of its inputs' nets."""
    macro = zone.macro_at(x, y)
    if macro is not None:
        return f"{prefix}{macro.getName()}", [("inside an SRAM", macro.getMaster().getName(), None)]
    cell = zone.cell_at(x, y)
    if cell is None:
        other = zone.cell_at(x, y, zone.other)
        if other is not None:
            return f"{prefix}{other.getName()}", [(OTHER, other.getMaster().getName(), None)]
        return None, None
    return f"{prefix}{cell.getName()}", cell


def place(top, zone, frames, context, polygon):
    """The cell of a marker and the classes of its nets.

    The deck reports a marker in the cell where it holds for every placement
    of that cell: in zic_top (top coordinates), in zic_zone (zone coordinates,
    the same in all four zones) or in an SRAM macro's own cell."""
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    x = int(round((min(xs) + max(xs)) / 2 * top.dbu))
    y = int(round((min(ys) + max(ys)) / 2 * top.dbu))
    if context == "zic_zone":
        name, cell = place_in_zone(zone, x, y, "zic_zone/")
        if name is None or isinstance(cell, list):
            return name, cell
        classes = []
        for iterm, net in input_iterms(cell):
            pins = list(net.getBTerms())
            # A net on a zone pin would differ between the zones; the deck
            # reports it in the top. Count it as crossing the edge anyway.
            classes.append(("into a zone" if pins else "inside a zone", f"zic_zone/{net.getName()}",
                            cell_anchor(cell, iterm, net)))
        return name, classes
    if context.startswith("RM_IHPSG13"):
        return context, [("inside an SRAM", context, None)]
    if context != "zic_top":
        return None, None
    for frame in frames:
        inst, _, x0, y0, x1, y1 = frame
        if x0 <= x <= x1 and y0 <= y <= y1:
            lx, ly = to_zone(frame, x, y)
            name, cell = place_in_zone(zone, lx, ly, f"{inst.getName()}/")
            if name is None or isinstance(cell, list):
                return name, cell
            classes = []
            for net in input_nets(cell):
                pins = list(net.getBTerms())
                if not pins:
                    classes.append(("inside a zone", f"{inst.getName()}/{net.getName()}", None))
                    continue
                outer = inst.findITerm(pins[0].getName()).getNet()
                if outer is None:
                    classes.append(("inside a zone", f"{inst.getName()}/{net.getName()}", None))
                    continue
                # Repaired at the top, on the zone pin that the gate's net enters by
                anchor = {"kind": "zone", "inst": inst.getName(), "pin": pins[0].getName(), "net": outer.getName()}
                classes.append((top_net_class(outer), outer.getName(), anchor))
            return name, classes
    macro = top.macro_at(x, y)
    if macro is not None:
        return macro.getName(), [("inside an SRAM", macro.getMaster().getName(), None)]
    cell = top.cell_at(x, y)
    if cell is None:
        other = top.cell_at(x, y, top.other)
        if other is not None:
            return other.getName(), [(OTHER, other.getMaster().getName(), None)]
        return None, None
    return cell.getName(), [(top_net_class(net), net.getName(), cell_anchor(cell, iterm, net))
                            for iterm, net in input_iterms(cell)]


def judge(items, top, zone, frames):
    table = {name: {"watched": 0, "metal": (0.0, ""), "via": (0.0, ""), "markers": {}} for name in CLASSES}
    unplaced = 0
    failing = []
    for category, context, polygon, values in items:
        cell, classes = place(top, zone, frames, context, polygon)
        if cell is None or not classes:
            unplaced += 1
            say(f"antenna-edge: {category} marker at {polygon[0]} in {context} lies on no cell")
            continue
        order = {name: index for index, name in enumerate(CLASSES)}
        chosen, net, _ = sorted(classes, key=lambda entry: order[entry[0]])[0]
        row = table[chosen]
        if category == "watch":
            row["watched"] += 1
            metal = values.get("sum_m1_tm2")
            via = values.get("sum_v1_tv2")
            if not isinstance(metal, float) or not isinstance(via, float):
                raise Failure(f"a watched gate at {polygon[0]} carries no ratios: {values}")
            if metal > row["metal"][0]:
                row["metal"] = (metal, f"{cell} on {net}")
            if via > row["via"][0]:
                row["via"] = (via, f"{cell} on {net}")
        else:
            row["markers"][category] = row["markers"].get(category, 0) + 1
            row.setdefault("list", []).append(f"{category} at {cell} on {net}")
            if chosen != OTHER:
                xs = [p[0] for p in polygon]
                ys = [p[1] for p in polygon]
                ratios = {k: v for k, v in values.items() if isinstance(v, float)}
                failing.append({"rule": category, "class": chosen, "cell": cell, "context": context,
                                "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2, "ratios": ratios,
                                "anchors": [entry[2] for entry in classes if entry[0] != OTHER]})
    return table, unplaced, failing


SPOIL_SCRIPT = """
import json, sys
import klayout.db as kdb
gds, places_file, spoiled = sys.argv[1:4]
places = {tuple(place) for place in json.load(open(places_file))}
layout = kdb.Layout()
layout.read(gds)
cell = layout.top_cell()
removed = 0
for instance in list(cell.each_inst()):
    if instance.cell.name != "sg13g2_antennanp":
        continue
    trans = instance.trans
    if (trans.disp.x, trans.disp.y, trans.to_s().split()[0]) in places:
        instance.delete()
        removed += 1
layout.write(spoiled)
print(removed)
"""


def spoil_diodes(gds, level_odb, out, prefixes):
    """A copy of the GDS without the level's diodes beside the zones', SRAMs' and ports' pins."""
    top = Level(level_odb)
    places = []
    for inst in top.block.getInsts():
        if inst.getName().startswith(prefixes):
            x, y = inst.getOrigin()
            code = {"R0": "r0", "R180": "r180", "MX": "m0", "MY": "m90"}.get(inst.getOrient())
            if code is None:
                raise Failure(f"diode {inst.getName()} has orientation {inst.getOrient()}")
            places.append([x, y, code])
    if not places:
        raise Failure(f"the level holds no {'* or '.join(prefixes)}* diodes to remove")
    if top.dbu != 1000:
        raise Failure(f"the top's database unit is 1/{top.dbu} um, the GDS's 1/1000")
    places_file = out / "zone_diodes.json"
    places_file.write_text(json.dumps(places))
    spoiled = out / "spoiled_no_zone_diodes.gds"
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise Failure("PYTHON_EXE (a Python with the klayout module) is not set")
    result = subprocess.run([python, "-c", SPOIL_SCRIPT, str(gds), str(places_file), str(spoiled)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"the spoiled copy failed: {result.stderr.strip()[-300:]}")
    removed = int(result.stdout.strip().split()[-1])
    if removed != len(places):
        raise Failure(f"removed {removed} diodes from the GDS, the database has {len(places)}")
    say(f"antenna-edge: spoiled copy without {removed} diodes: {spoiled}")
    return spoiled


def main():
    parser = argparse.ArgumentParser(description="Antennas in a level's GDS by a stricter copy of the kit's deck.")
    parser.add_argument("--level", choices=["zic_top", "zic_zone"], default="zic_top")
    parser.add_argument("--gds")
    parser.add_argument("--top-odb", default=str(ROOT / RESULTS.format(level="zic_top") / "6_final.odb"))
    parser.add_argument("--zone-odb", default=str(ROOT / RESULTS.format(level="zic_zone") / "6_final.odb"))
    parser.add_argument("--out", default=str(ROOT / "build/antenna"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", choices=["diodes"])
    parser.add_argument("--report-only", action="store_true", help="judge an earlier run's report in --out")
    parser.add_argument("--markers", help="write each failing marker with its cell, nets and ratios (JSON)")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    if arguments.gds is None:
        arguments.gds = str(ROOT / RESULTS.format(level=level) / "6_final.gds")
    try:
        needed = [arguments.gds, arguments.zone_odb] + ([arguments.top_odb] if level == "zic_top" else [])
        for path in needed:
            if not Path(path).exists():
                raise Failure(f"no {path}")
        gds = Path(arguments.gds)
        if arguments.spoil == "diodes" and level == "zic_top":
            gds = spoil_diodes(gds, arguments.top_odb, out, ("zone_antenna_", "eco_pin_diode_"))
        elif arguments.spoil == "diodes":
            gds = spoil_diodes(gds, arguments.zone_odb, out, ("eco_pin_diode_", "eco_port_diode_"))
        report = out / "strict_antenna.lyrdb"
        if not arguments.report_only:
            deck = write_deck(out)
            if report.exists():
                report.unlink()
            run_deck(deck, gds, level, report, arguments.threads, out / "strict_antenna.log")
        items = read_report(report)
        say(f"antenna-edge: {len(items)} items in {report}")
        zone = Level(arguments.zone_odb)
        # Judge the zone alone with its own database standing for the top
        if level == "zic_zone":
            table, unplaced, failing = judge(items, zone, zone, [])
        else:
            top = Level(arguments.top_odb)
            frames = zone_frames(top)
            table, unplaced, failing = judge(items, top, zone, frames)
    except Failure as failure:
        say(f"antenna-edge: ERROR {failure}")
        return 2

    say("")
    say(f"Antenna ratios per net class (stricter copy of the kit's deck; gates watched from a cumulative "
        f"metal ratio of {WATCH_METAL:g} or a via ratio of {WATCH_VIA:g}; the deck's limits are 200 and 20)")
    say(f"{'class':15} {'watched':>7} {'metal':>8} {'via':>7}  markers; worst metal gate")
    failed = False
    for name in CLASSES:
        row = table[name]
        markers = ", ".join(f"{rule} {count}" for rule, count in sorted(row["markers"].items())) or "none"
        metal = f"{row['metal'][0]:8.1f}" if row["watched"] else f"{'<' + format(WATCH_METAL, 'g'):>8}"
        via = f"{row['via'][0]:7.2f}" if row["watched"] else f"{'<' + format(WATCH_VIA, 'g'):>7}"
        say(f"{name:15} {row['watched']:7d} {metal} {via}  {markers}; {row['metal'][1] or '-'}")
        if name != OTHER and row["markers"]:
            failed = True
    for name in CLASSES:
        for line in table[name].get("list", [])[:40]:
            say(f"antenna-edge: {'listed' if name == OTHER else 'FAIL'} {name}: {line}")
    if arguments.markers:
        Path(arguments.markers).write_text(json.dumps(failing, indent=1))
        say(f"antenna-edge: {len(failing)} failing markers written to {arguments.markers}")
    if unplaced:
        say(f"antenna-edge: {unplaced} markers could not be placed on a cell")
        say("antenna-edge: ERROR")
        return 2
    say("antenna-edge: FAIL" if failed else "antenna-edge: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
