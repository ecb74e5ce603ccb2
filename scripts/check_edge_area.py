#!/usr/bin/env python3
"""Metal minimum area check at the zone edges of zic_top"""
import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
WORK = os.path.join(BUILD, "edge_area")
TOP_GDS = os.path.join(BUILD, "zic_top", "flow", "results", "ihp-sg13g2", "zic_top", "base", "6_final.gds")
DECK = os.path.join(ROOT, "scripts", "check_edge_area.drc")
ZONE_CELL = "zic_zone"
BAND_MICRONS = 5.0

# Spoil square on Metal3 drawing
METAL3 = (30, 0)
SPOIL_SIDE_MICRONS = 0.2
SPOIL_GAP_MICRONS = 1.0


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def zone_boxes(top):
    """Boxes of the zone instances in the top cell, in database units."""
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name != ZONE_CELL:
            continue
        outline = instance.cell.bbox()
        for transformation in instance.cell_inst.each_cplx_trans():
            boxes.append(outline.transformed(transformation))
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def edge_bands(boxes, band):
    """One band per zone edge, reaching band units to each side."""
    bands = []
    for box in boxes:
        bands.append((box.left - band, box.bottom - band, box.right + band, box.bottom + band))
        bands.append((box.left - band, box.top - band, box.right + band, box.top + band))
        bands.append((box.left - band, box.bottom - band, box.left + band, box.top + band))
        bands.append((box.right - band, box.bottom - band, box.right + band, box.top + band))
    return bands


def spoil_square(db, layout, top, boxes):
    """First spot off a zone's bottom or top edge with no Metal3 within the gap."""
    metal3 = layout.layer(*METAL3)
    side = round(SPOIL_SIDE_MICRONS / layout.dbu)
    gap = round(SPOIL_GAP_MICRONS / layout.dbu)
    for box in boxes:
        middle = (box.left + box.right) // 2 // 10 * 10
        for bottom in (box.bottom - gap - side, box.top + gap):
            for step in range(0, (box.right - box.left) // 2, 2000):
                for left in (middle + step, middle - step):
                    square = db.Box(left, bottom, left + side, bottom + side)
                    if top.begin_shapes_rec_touching(metal3, square.enlarged(gap, gap)).at_end():
                        return square
    return None


def write_spoiled(db, layout, top, boxes, work):
    """Copy of the GDS with one small Metal3 square next to a zone edge."""
    square = spoil_square(db, layout, top, boxes)
    if square is None:
        fail("no free spot for the spoil square")
    top.shapes(layout.layer(*METAL3)).insert(square)
    copy = os.path.join(work, "6_final_spoiled.gds")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(copy, options)
    center = square.to_dtype(layout.dbu).center()
    print(f"Spoiled copy: {SPOIL_SIDE_MICRONS} x {SPOIL_SIDE_MICRONS} um Metal3 square at "
          f"({center.x:.3f}, {center.y:.3f}) um, {SPOIL_GAP_MICRONS} um off a zone edge, written to {copy}", flush=True)
    return copy


def run_deck(gds, bands, dbu, work):
    """Run the deck in batch mode and return the report path."""
    klayout = os.environ.get("KLAYOUT_CMD", "klayout")
    if shutil.which(klayout) is None:
        fail(f"no {klayout} on PATH")
    report = os.path.join(work, "edge_area.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    band_text = ";".join(" ".join(f"{value * dbu:.3f}" for value in band) for band in bands)
    command = [klayout, "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"bands={band_text}"]
    print(f"== Running {os.path.basename(DECK)} on {gds}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}")
    if not os.path.exists(report):
        fail("the deck wrote no report")
    return report


def read_misses(report):
    """Rule, area and box of every polygon in the report."""
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    misses = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if not value.is_polygon():
                fail(f"unexpected value in the report: {value}")
            polygon = value.polygon()
            misses.append((rule, polygon.area(), polygon.bbox()))
    return misses


def read_zones(db, gds, spoil, work, start):
    """Edge bands of the zones, and the GDS to check."""
    print(f"== Reading {gds}", flush=True)
    layout = db.Layout()
    layout.read(gds)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {gds}")
    top = layout.top_cell()

    # Find zone instances
    boxes = zone_boxes(top)
    if not boxes:
        fail(f"no instances of {ZONE_CELL} in {top.name}")
    for box in boxes:
        print(f"Zone at {box.to_dtype(layout.dbu)} um", flush=True)

    # Build edge bands
    bands = edge_bands(boxes, round(BAND_MICRONS / layout.dbu))
    print(f"{len(boxes)} zones, {len(bands)} edges, bands of +-{BAND_MICRONS} um "
          f"(read in {time.time() - start:.0f} s)", flush=True)

    # Write spoiled copy
    if spoil:
        gds = write_spoiled(db, layout, top, boxes, work)
    return gds, bands, layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?", default=TOP_GDS)
    parser.add_argument("--spoil", action="store_true",
                        help="check a copy with one small Metal3 square added next to a zone edge")
    parser.add_argument("--work", default=WORK)
    arguments = parser.parse_args()
    start = time.time()

    # Check inputs
    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    if not os.path.isfile(DECK):
        fail(f"no deck at {DECK}")
    try:
        import klayout.db as db
    except ImportError:
        fail("no klayout.db module in this Python; run with $PYTHON_EXE")
    os.makedirs(arguments.work, exist_ok=True)

    # Read zone instances
    gds, bands, dbu = read_zones(db, arguments.gds, arguments.spoil, arguments.work, start)

    # Run deck
    report = run_deck(gds, bands, dbu, arguments.work)
    misses = read_misses(report)

    # Print misses
    for rule, area, box in misses:
        center = box.center()
        print(f"MISS {rule}: area {area:.4f} um2 at ({center.x:.3f}, {center.y:.3f}) um, box {box}")
    print(f"Report: {report}, {time.time() - start:.0f} s")
    print(f"edge area: {len(misses)} misses on {len(bands)} zone edges", flush=True)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"unexpected error: {type(error).__name__}: {error}")
