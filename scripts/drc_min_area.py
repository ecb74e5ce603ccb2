# Minimum-area markers of a KLayout DRC report, measured again on the whole GDS
#
# Run in KLayout's batch mode, from the project's root:
#   klayout -b -r scripts/drc_min_area.py -rd gds=GDS -rd lyrdb=REPORT[,REPORT...] \
#       [-rd top=zic_top] [-rd out=FILE]
#
# The sign-off command checks a top with the extra rules on a copy of its GDS
# in which each hardened zone is cut down to a band along its edges. A via
# that straddles the band's inner line is left out of that copy, while a
# Metal3 rectangle beside it stays: alone, the rectangle breaks the
# minimum-area rule, though in the layout it is one polygon with the via's
# Metal3. This check takes each marker of a minimum-area rule (Metal1 to
# Metal5, rule names M1.d to M5.d), merges the rule's layer of the given GDS,
# with every cell, within 10 um of the marker, and measures the polygon that
# overlaps the marker. The rule's limit is read from the report's own
# description of the rule ("... = 0.144").
#
#   cleared     the polygon in the GDS reaches the limit
#   confirmed   it does not: the marker stands
#   not judged  the marker is of another rule, which this check does not judge
#
# Exit 0 when every marker is cleared, 1 when one is confirmed or not judged,
# 2 when a report, the GDS or a marker's shape cannot be read.
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's drawn layers of the rules that this check judges (its deck's
# layer definitions: Metal1 8/0 ... Metal5 67/0)
LAYERS = {"1": (8, 0), "2": (10, 0), "3": (30, 0), "4": (50, 0), "5": (67, 0)}
RULE = re.compile(r"^'?M([1-5])\.d'?$")
WINDOW_UM = 10.0


def fail(message):
    print("drc_min_area: ERROR " + message)
    sys.exit(2)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd %s=..." % name)
    return value


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (path, error))
    limits = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip().strip("'")
        match = RULE.match(name)
        if not match:
            continue
        description = category.findtext("description") or ""
        found = re.search(r"=\s*([0-9.]+)\s*$", description.strip().strip("'"))
        if not found:
            fail("%s: no limit in the description of %s: %r" % (path, name, description))
        limits[name] = float(found.group(1))
    items = root.find("items")
    if items is None:
        fail("%s has no items section" % path)
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            fail("%s: an item without a category or a value" % path)
        markers.append((category, values))
    return limits, markers


def read_shape(text, dbu):
    match = re.match(r"^\s*(polygon|box):\s*\((.*)\)\s*$", text)
    if not match:
        return None
    points = []
    for pair in match.group(2).split(";"):
        try:
            x, y = (float(v) for v in pair.split(","))
        except ValueError:
            return None
        points.append(db.Point(round(x / dbu), round(y / dbu)))
    if match.group(1) == "box":
        if len(points) != 2:
            return None
        return db.Polygon(db.Box(points[0], points[1]))
    return db.Polygon(points)


def main():
    gds = argument("gds")
    reports = [p for p in argument("lyrdb").split(",") if p]
    top_name = globals().get("top")
    out = globals().get("out")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (gds, error))
    if top_name:
        top_cell = layout.cell(top_name)
        if top_cell is None:
            fail("%s has no cell %s" % (gds, top_name))
    else:
        if len(layout.top_cells()) != 1:
            fail("%s has %d top cells; give -rd top=NAME" % (gds, len(layout.top_cells())))
        top_cell = layout.top_cell()
    dbu = layout.dbu

    lines = ["# Minimum-area markers measured on %s (cell %s)" % (gds, top_cell.name),
             "# written by scripts/drc_min_area.py",
             "%-10s %-6s %10s %10s %10s  %s" % ("result", "rule", "marker", "in GDS", "limit", "marker polygon (um)")]
    counts = {"cleared": 0, "confirmed": 0, "not judged": 0}
    for report in reports:
        limits, markers = read_report(report)
        lines.append("# report %s: %d markers" % (report, len(markers)))
        for category, values in markers:
            match = RULE.match(category)
            if not match:
                counts["not judged"] += 1
                lines.append("%-10s %-6s %10s %10s %10s  %s" % ("not judged", category, "-", "-", "-", values[0]))
                continue
            if category not in limits:
                fail("%s: rule %s has a marker but no description" % (report, category))
            limit = limits[category]
            layer = layout.find_layer(*LAYERS[match.group(1)])
            for value in values:
                marker = read_shape(value, dbu)
                if marker is None:
                    fail("%s: unparsed marker shape %r" % (report, value))
                window = marker.bbox().enlarged(round(WINDOW_UM / dbu), round(WINDOW_UM / dbu))
                region = db.Region()
                if layer is not None:
                    region = db.Region(top_cell.begin_shapes_rec_touching(layer, window)).merged()
                touching = region.interacting(db.Region(marker))
                area = max([p.area() for p in touching.each()], default=0) * dbu * dbu
                result = "cleared" if area >= limit - 1e-9 else "confirmed"
                counts[result] += 1
                lines.append("%-10s %-6s %10.4f %10.4f %10.4f  %s" % (
                    result, category, marker.area() * dbu * dbu, area, limit,
                    value.split(":", 1)[1].strip()))
    status = 0 if counts["confirmed"] == 0 and counts["not judged"] == 0 else 1
    lines.append("%d cleared, %d confirmed, %d not judged: %s" % (
        counts["cleared"], counts["confirmed"], counts["not judged"], "PASS" if status == 0 else "FAIL"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.exit(status)


main()
