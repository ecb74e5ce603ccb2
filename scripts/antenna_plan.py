# Antenna repair plan: a diode joined on the metal level that needs it
#
# Run with openroad's Python, from the project's root:
#   openroad -python -exit -no_splash scripts/antenna_plan.py --odb ROUTED.odb --markers M.json
#       --plan PLAN.txt [--prefix antenna_fix_1_]
#   openroad -python -exit -no_splash scripts/antenna_plan.py --odb ROUTED.odb --verify PLAN.txt
#
# The strict antenna check (scripts/antenna_edge.py --markers) writes each
# gate that breaks the rule with its ratio on each metal level and the input
# pins that may carry it: a cell's own pin, or at the top the zone pin that
# the gate's net enters by. The check counts a diode for a level only when
# the net reaches the diode at that level, so a diode beside a pin that the
# router joins from a higher level does not help (net17863 of top-route-17:
# a 270 um Metal2 run, its diodes joined from Metal3).
#
# For each failing gate the plan takes the level with the largest ratio, L,
# and the piece of the net that reaches the pin through Metal1 to L and the
# vias between them. It puts a diode on a free site whose pin lies under a
# Metal2 wire of that piece, on the wire's track, so that a via1 straight
# down joins it; with L at Metal3 or above a Metal3 wire of the piece may
# stand in (a via stack down). Of the pins of one gate the plan takes the
# one whose piece holds the most metal on L. Sites nearest the pin come
# first. A site is free when no cell but a filler covers it and no other
# net's Metal1 or Via1 lies over it.
#
# --verify reads a plan after the diodes were routed and says for each
# diode whether it is joined to its pin's piece at its level; it exits 1
# if any is not.
#
# Plan lines: diode x_dbu y_dbu orient net level anchor_kind anchor_inst anchor_pin
import argparse
import json
import sys
from pathlib import Path

import odb

LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_KEYS = {"m1_ratio": "Metal1", "m2_ratio": "Metal2", "m3_ratio": "Metal3", "m4_ratio": "Metal4",
              "m5_ratio": "Metal5", "tm1_ratio": "TopMetal1", "tm2_ratio": "TopMetal2"}
DIODE = "sg13g2_antennanp"
# The diode's pin A holds a Metal1 bar from x 0.38 to 0.63 um, y 1.13 to
# 2.68 um: a Metal2 track at x0 + 0.48 crosses it.
TRACK_OFFSET = 480
BAR_LOW = 1130
BAR_HIGH = 2680
BAR_MARGIN = 200


class Failure(Exception):
    pass


def say(text):
    print(f"antenna-plan: {text}", flush=True)


def level_index(name):
    return LEVELS.index(name) if name in LEVELS else None


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.diode = self.db.findMaster(DIODE)
        if self.diode is None:
            raise Failure(f"no {DIODE} in the database's libraries")
        self.rows = []
        for row in self.block.getRows():
            box = row.getBBox()
            self.rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), row.getOrient(), row.getOrigin()[0],
                              row.getSpacing()))
        self.step = 20 * self.dbu
        self.cells = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isFiller():
                continue
            box = inst.getBBox()
            self.add(self.cells, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), inst.getName())
        self.blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                          for b in self.block.getBlockages()]
        self.low = None

    def add(self, grid, box, value):
        for gx in range(box[0] // self.step, box[2] // self.step + 1):
            for gy in range(box[1] // self.step, box[3] // self.step + 1):
                grid.setdefault((gx, gy), []).append((box, value))

    def near(self, grid, box):
        seen = set()
        for gx in range(box[0] // self.step, box[2] // self.step + 1):
            for gy in range(box[1] // self.step, box[3] // self.step + 1):
                for entry in grid.get((gx, gy), []):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry

    def low_shapes(self):
        """Metal1 and Via1 shapes of every net's wire, for the free-site test."""
        if self.low is None:
            self.low = {}
            for net in self.block.getNets():
                for layer, box in wire_shapes(net, self.block):
                    if layer in ("Metal1", "Via1"):
                        self.add(self.low, box, net.getName())
        return self.low


def wire_shapes(net, block):
    """(layer, box) of each wire segment and via box of a net's routed wire."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def pin_shapes(iterm):
    shapes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None:
                continue
            corners = []
            for x, y in ((geometry.xMin(), geometry.yMin()), (geometry.xMax(), geometry.yMax())):
                point = odb.Point(x, y)
                transform.apply(point)
                corners.append((point.x(), point.y()))
            (xa, ya), (xb, yb) = corners
            shapes.append((layer.getName(), (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))))
    return shapes


def allowed(layer, top):
    """A metal or cut layer that a piece at metal level `top` holds."""
    if layer in LEVELS:
        return level_index(layer) <= top
    cuts = {"Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}
    return layer in cuts and cuts[layer] <= top


def piece(shapes, seeds, top):
    """Indices of the shapes joined to the seed shapes through levels up to `top`."""
    items = [(layer, box) for layer, box in shapes if allowed(layer, top)]
    start = len(items)
    items += [(layer, box) for layer, box in seeds if allowed(layer, top)]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    cuts = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
            "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            (la, a), (lb, b) = items[i], items[j]
            joined = False
            if la == lb and la in LEVELS:
                joined = touches(a, b)
            elif la in cuts and lb in cuts[la]:
                joined = overlaps(a, b)
            elif lb in cuts and la in cuts[lb]:
                joined = overlaps(a, b)
            if joined:
                parent[find(i)] = find(j)
    roots = {find(i) for i in range(start, len(items))}
    return [items[i] for i in range(start) if find(i) in roots], items[start:]


def anchor_iterm(design, anchor):
    inst = design.block.findInst(anchor["inst"])
    if inst is None:
        return None
    return inst.findITerm(anchor["pin"])


def pin_gate_area(iterm):
    mterm = iterm.getMTerm()
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())


def metal_area(shapes, layer):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for name, b in shapes if name == layer) / 1e6


def candidate_sites(design, shapes, join, centre, used):
    """Free diode sites under the piece's wires of one level, nearest the pin first."""
    sites = []
    low = design.low_shapes()
    for layer, box in shapes:
        if layer != join:
            continue
        horizontal = box[2] - box[0] > box[3] - box[1]
        if join == "Metal2" and horizontal:
            continue
        if join != "Metal2" and not horizontal:
            continue
        for x_low, y_low, x_high, y_high, orient, origin_x, spacing in design.rows:
            if orient == "R0":
                bar = (y_low + BAR_LOW, y_low + BAR_HIGH)
            else:
                bar = (y_high - BAR_HIGH, y_high - BAR_LOW)
            if join == "Metal2":
                centre_x = (box[0] + box[2]) // 2
                low_y = max(bar[0], box[1]) + BAR_MARGIN
                high_y = min(bar[1], box[3]) - BAR_MARGIN
                if low_y > high_y:
                    continue
                xs = [centre_x]
                y = (low_y + high_y) // 2
            else:
                centre_y = (box[1] + box[3]) // 2
                if not (bar[0] + BAR_MARGIN <= centre_y <= bar[1] - BAR_MARGIN):
                    continue
                y = centre_y
                first = -(-(box[0] + 200 - origin_x - TRACK_OFFSET) // spacing)
                last = (box[2] - 200 - origin_x - TRACK_OFFSET) // spacing
                xs = [origin_x + TRACK_OFFSET + k * spacing for k in range(first, last + 1)]
            for x in xs:
                x0 = x - TRACK_OFFSET
                if (x0 - origin_x) % spacing != 0:
                    continue
                footprint = (x0, y_low, x0 + design.diode.getWidth(), y_high)
                if footprint[0] < x_low or footprint[2] > x_high:
                    continue
                if any(overlaps(footprint, other) for other in used):
                    continue
                if any(overlaps(footprint, b) for b in design.blockages):
                    continue
                if any(overlaps(footprint, b) for b, _ in design.near(design.cells, footprint)):
                    continue
                inner = (x0 + 100, y_low + 300, x0 + design.diode.getWidth() - 100, y_high - 300)
                if any(overlaps(inner, b) for b, _ in design.near(low, inner)):
                    continue
                distance = abs(x - centre[0]) + abs(y - centre[1])
                sites.append((distance, x0, y_low, orient, footprint))
    sites.sort()
    return sites


def plan(arguments):
    design = Design(arguments.odb)
    markers = json.loads(Path(arguments.markers).read_text())
    gates = {}
    for marker in markers:
        key = marker["cell"]
        gate = gates.setdefault(key, {"anchors": [], "ratios": {}, "rules": set(), "class": marker["class"]})
        gate["rules"].add(marker["rule"])
        for name, value in marker["ratios"].items():
            gate["ratios"][name] = max(value, gate["ratios"].get(name, 0.0))
        for anchor in marker["anchors"]:
            if anchor is not None and anchor not in gate["anchors"]:
                gate["anchors"].append(anchor)
    used = []
    lines = []
    planned = []
    unrepaired = []
    count = 0
    for cell, gate in sorted(gates.items()):
        levels = [(gate["ratios"].get(key, 0.0), name) for key, name in RATIO_KEYS.items()]
        worst_ratio, worst = max(levels)
        top = level_index(worst)
        choices = []
        for anchor in gate["anchors"]:
            iterm = anchor_iterm(design, anchor)
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != anchor["net"]:
                continue
            shapes = wire_shapes(iterm.getNet(), design.block)
            seeds = pin_shapes(iterm)
            joined, _ = piece(shapes, seeds, top)
            area = metal_area(joined, worst)
            # The deck's ratio is the piece's metal over the gate's area: the
            # pin whose piece gives the marker's ratio is the gate's
            gate_area = pin_gate_area(iterm)
            miss = abs(area / gate_area - worst_ratio) if gate_area else -area
            choices.append((miss, area, anchor, iterm, joined, seeds))
        if not choices:
            unrepaired.append(f"{cell} ({gate['class']}): no pin of the level's own to join a diode to")
            continue
        choices.sort(key=lambda entry: entry[0])
        _, area, anchor, iterm, joined, seeds = choices[0]
        net = iterm.getNet()
        # One diode serves every gate on the same piece
        if any(entry[0] == net.getName() and entry[1] == worst and
               any(shape in entry[2] for shape in joined) for entry in planned):
            say(f"{cell}: {worst} {worst_ratio:.1f} on {net.getName()}, piece already has a planned diode")
            continue
        box = iterm.getBBox()
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        site = None
        for join in ["Metal2"] + (["Metal3"] if top >= 2 else []):
            if level_index(join) > top:
                continue
            sites = candidate_sites(design, joined, join, centre, used)
            if sites:
                site = sites[0] + (join,)
                break
        if site is None:
            unrepaired.append(f"{cell} ({gate['class']}): no free site under the {worst} piece of {net.getName()}")
            continue
        distance, x0, y0, orient, footprint, join = site
        name = f"{arguments.prefix}{count}"
        count += 1
        used.append(footprint)
        planned.append((net.getName(), worst, joined))
        lines.append(f"{name} {x0} {y0} {orient} {net.getName()} {join} {anchor['kind']} {anchor['inst']} {anchor['pin']}")
        say(f"{cell}: {worst} ratio {worst_ratio:.1f} ({area:.1f} um2 of {worst} on the pin's piece) -> {name} "
            f"at ({x0 / design.dbu:.2f}, {y0 / design.dbu:.2f}) {orient} under a {join} wire of {net.getName()}, "
            f"{distance / design.dbu:.1f} um from {anchor['inst']}/{anchor['pin']}")
    Path(arguments.plan).write_text("".join(line + "\n" for line in lines))
    for line in unrepaired:
        say(f"UNREPAIRED {line}")
    say(f"{len(gates)} failing gates, {len(lines)} diodes planned, {len(unrepaired)} gates without a repair")
    return 1 if unrepaired else 0


def verify(arguments):
    design = Design(arguments.odb)
    failed = 0
    lines = [line.split() for line in Path(arguments.verify).read_text().splitlines() if line.strip()]
    for name, x0, y0, orient, net_name, join, kind, inst_name, pin in lines:
        diode = design.block.findInst(name)
        iterm = anchor_iterm(design, {"inst": inst_name, "pin": pin})
        if diode is None or iterm is None:
            say(f"FAIL {name}: diode or pin {inst_name}/{pin} missing")
            failed += 1
            continue
        net = iterm.getNet()
        if net is None or net.getName() != net_name or diode.findITerm("A").getNet() != net:
            say(f"FAIL {name}: not on {net_name}")
            failed += 1
            continue
        shapes = wire_shapes(net, design.block)
        _, seeds = piece(shapes, pin_shapes(iterm), level_index(join))
        joined, _ = piece(shapes, pin_shapes(diode.findITerm("A")), level_index(join))
        # joined to the pin's piece: a wire shape that reaches the diode's pin also reaches the anchor
        pin_piece, _ = piece(shapes, pin_shapes(iterm), level_index(join))
        common = [shape for shape in joined if shape in pin_piece]
        if common:
            say(f"pass {name}: joined to {inst_name}/{pin} on {net_name} through {join} and below")
        else:
            say(f"FAIL {name}: not joined to {inst_name}/{pin} on {net_name} through {join} and below")
            failed += 1
    say(f"{len(lines)} diodes, {failed} not joined on their level")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Plan antenna diodes joined on the level that needs them.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--markers")
    parser.add_argument("--plan")
    parser.add_argument("--prefix", default="antenna_fix_")
    parser.add_argument("--verify")
    arguments = parser.parse_args()
    try:
        if arguments.verify:
            return verify(arguments)
        if not arguments.markers or not arguments.plan:
            raise Failure("--markers and --plan are needed")
        return plan(arguments)
    except Failure as failure:
        say(f"ERROR {failure}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
