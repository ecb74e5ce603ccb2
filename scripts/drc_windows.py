#!/usr/bin/env python3
"""Extra DRC rules on windows of a GDS"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
DECK_DONE = "KLayout DRC run for maximum ruleSet completed"

# Rules whose reach a window cannot hold (runs/drc-extra-4.rst): ties that
# run along whole rows, pads, the seal ring, whole MIM and LBE polygons, and
# devices recognized by a label or a ring. Their markers are marked in the
# summary and still fail the run.
UNBOUNDED = re.compile(r"^(LU\.|pSD\.[efg]$|Pad\.a1$|Slt\.[abefh]|Seal\.[ef]|MIM\.[gh]$"
                       r"|LBE\.b2$|npn|Rsil\.[acde]$|Rppd\.|Rhi\.[bcde]$|nmosi\.[bcfg]$"
                       r"|Sdiod\.a$|Gat\.a[34]$)")


# Metal3 across the line x = 10 um between two 10 um windows: a 0.2 x 0.5 um
# rectangle (0.1 um2, under the 0.144 um2 of M3.d) and a 0.4 x 0.2 um stub
# joined to a 1 um square, which together are clean. Two squares in the
# corners fix the extent of the cell.
def write_spoiled(path: Path, top: str) -> None:
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    metal3 = layout.layer(30, 0)
    for box in ((0, 0, 1000, 1000), (19000, 9000, 20000, 10000),
                (9900, 2000, 10100, 2500),
                (9600, 6000, 10000, 6200), (10000, 5600, 11000, 6600)):
        cell.shapes(metal3).insert(db.Box(*box))
    layout.write(str(path))


def window_grid(bbox: db.DBox, size: float):
    columns = max(1, int(-(-bbox.width() // size)))
    rows = max(1, int(-(-bbox.height() // size)))
    for column in range(columns):
        for row in range(rows):
            left = bbox.left + column * size
            bottom = bbox.bottom + row * size
            core = db.DBox(left, bottom, min(left + size, bbox.right),
                           min(bottom + size, bbox.top))
            yield f"w{column:02d}_{row:02d}", core


def clip_windows(gds: Path, top: str, size: float, halo: float, only, later: str,
                 folder: Path):
    layout = db.Layout()
    layout.read(str(gds))
    top_cell = layout.cell(top)
    if top_cell is None:
        raise SystemExit(f"drc-windows: no cell {top} in {gds}")
    blocks = [instance.dbbox() for instance in top_cell.each_inst()
              if later and instance.cell.name == later]
    windows = []
    for name, core in window_grid(top_cell.dbbox(), size):
        if only and name not in only:
            continue
        start = time.time()
        clip = core.enlarged(halo, halo)
        index = layout.clip(top_cell.cell_index(), clip)
        layout.rename_cell(index, f"{top}_{name}")
        options = db.SaveLayoutOptions()
        options.clear_cells()
        options.add_cell(index)
        path = folder / f"{name}.gds"
        layout.write(str(path), options)
        inside = sum((core & block).area() for block in blocks) / core.area()
        if any(block.contains(clip.p1) and block.contains(clip.p2) for block in blocks):
            inside = 2.0
        windows.append({"name": name, "core": core, "clip": clip, "gds": path,
                        "top": f"{top}_{name}", "size": path.stat().st_size,
                        "inside": inside, "time": 0.0, "status": "not run"})
        print(f"drc-windows: {name} core {core} clipped in {time.time() - start:.1f} s,"
              f" {path.stat().st_size / 1e6:.1f} MB", flush=True)
    return windows


def run_window(window: dict, mode: str, timeout: float, deadline: float,
               folder: Path) -> dict:
    name = window["name"]
    window.update(report=folder / f"{name}.lyrdb", log=folder / f"{name}.log")
    if time.time() >= deadline:
        return window
    command = ["klayout", "-b", "-r", str(DECK),
               "-rd", f"input={window['gds']}", "-rd", f"topcell={window['top']}",
               "-rd", f"report={window['report']}", "-rd", f"log={window['log']}",
               "-rd", f"run_mode={mode}", "-rd", "threads=1"]
    start = time.time()
    with open(folder / f"{name}.out", "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=min(timeout, deadline - start))
        except subprocess.TimeoutExpired:
            # KLayout ignores SIGTERM while a deck runs
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout" if time.time() - start >= timeout else "stopped"
    window.update(status=status, time=time.time() - start)
    return window


def marker_shape(value):
    for test, get in ((value.is_polygon, value.polygon), (value.is_edge_pair, value.edge_pair),
                      (value.is_edge, value.edge), (value.is_box, value.box)):
        if test():
            return get()
    return None


def placements(layout, index: int, top: int, memo: dict) -> list:
    """Every transformation of a cell into the top of a window."""
    if index == top:
        return [db.DCplxTrans()]
    if index not in memo:
        result = []
        for parent in layout.cell(index).each_parent_inst():
            instance = parent.child_inst().cell_inst
            for outer in placements(layout, parent.parent_cell_index(), top, memo):
                for element in instance.each_cplx_trans():
                    result.append(outer * db.DCplxTrans(element, layout.dbu))
        memo[index] = result
    return memo[index]


def read_window(window: dict) -> None:
    """Markers of one window's report that touch its core, by rule."""
    window["problems"] = []
    window["rules"] = set()
    window["kept"] = []
    window["dropped"] = 0
    if window["status"] == "not run":
        window["problems"].append("not run before the deadline")
        return
    if window["status"] == "timeout":
        window["problems"].append("timed out")
    elif window["status"] == "stopped":
        window["problems"].append("stopped unfinished")
    elif window["status"] != 0:
        window["problems"].append(f"KLayout exit {window['status']}")
    log_text = window["log"].read_text(errors="replace") if window["log"].is_file() else ""
    if DECK_DONE not in log_text:
        window["problems"].append("the deck did not finish")
    if not window["report"].is_file():
        window["problems"].append("no report")
        return
    database = rdb.ReportDatabase("")
    try:
        database.load(str(window["report"]))
    except RuntimeError as error:
        window["problems"].append(f"report not read: {error}")
        return
    for category in database.each_category():
        window["rules"].add(category.name())
    # A deep-mode report names each cell with one example placement only, so
    # expand its markers over every placement in the window's own GDS.
    layout = db.Layout()
    layout.read(str(window["gds"]))
    top = layout.cell(window["top"]).cell_index()
    memo = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        shapes = [marker_shape(value) for value in item.each_value()]
        shapes = [shape for shape in shapes if shape is not None]
        if not shapes:
            window["problems"].append(f"a {rule} marker without a shape")
            continue
        # A variant holds the markers of the placements of one orientation
        name = re.sub(r"\$VAR\d+$", "", cell.layout_name() or cell.name())
        layout_cell = layout.cell(name)
        if layout_cell is None:
            window["problems"].append(f"a {rule} marker in a cell {name} not in the window")
            continue
        chosen = placements(layout, layout_cell.cell_index(), top, memo)
        if cell.variant():
            chosen = [trans for trans in chosen
                      if str(trans.s_trans()).split()[0] == cell.variant()]
        if not chosen:
            window["problems"].append(f"a {rule} marker in {name} {cell.variant()} not placed")
            continue
        for trans in chosen:
            placed = [trans * shape for shape in shapes]
            box = db.DBox()
            for shape in placed:
                box += shape.bbox()
            key = " ".join(str(shape) for shape in placed)
            if box.touches(window["core"]):
                window["kept"].append((rule, key, box))
            else:
                window["dropped"] += 1


def reread_windows(gds: Path, args, folder: Path) -> list:
    """Windows of an earlier run, from the files that it left."""
    layout = db.Layout()
    layout.read(str(gds))
    windows = []
    for name, core in window_grid(layout.cell(args.top).dbbox(), args.window):
        if args.only and name not in args.only:
            continue
        window = {"name": name, "core": core, "gds": folder / f"{name}.gds",
                  "top": f"{args.top}_{name}", "report": folder / f"{name}.lyrdb",
                  "log": folder / f"{name}.log", "time": 0.0, "status": "not run"}
        if window["log"].is_file():
            text = window["log"].read_text(errors="replace")
            done = re.search(DECK_DONE + r" in ([\d.]+) seconds", text)
            window["status"] = 0 if done else "stopped"
            window["time"] = float(done.group(1)) if done else 0.0
        windows.append(window)
    return windows


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="zic_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, default=600.0, help="core size, um")
    parser.add_argument("--halo", type=float, default=60.0, help="um")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--mode", choices=("flat", "deep"), default="flat")
    parser.add_argument("--timeout", type=float, default=8100.0, help="per window, s")
    parser.add_argument("--stop-after", type=float, default=0.0,
                        help="s from the start, after which no window runs (0: none)")
    parser.add_argument("--later", help="a cell whose own run covers it: windows inside"
                        " its instances run last")
    parser.add_argument("--only", nargs="*", help="window names, for a measurement")
    parser.add_argument("--spoil", action="store_true")
    parser.add_argument("--reread", action="store_true",
                        help="judge the reports that an earlier run left in --out again")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    folder = out / "windows"
    if not args.reread:
        if out.exists():
            shutil.rmtree(out)
        folder.mkdir(parents=True)
    if not DECK.is_file():
        print(f"drc-windows: the kit's extra deck is missing: {DECK}")
        return 2
    if args.spoil:
        gds = out / "spoiled.gds"
        if not args.reread:
            write_spoiled(gds, args.top)
    elif not args.gds or not Path(args.gds).is_file():
        print(f"drc-windows: no GDS at {args.gds}")
        return 2
    else:
        gds = Path(args.gds).resolve()
    start = time.time()
    started = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(start))
    print(f"drc-windows: {gds}, windows of {args.window:g} um, halo {args.halo:g} um,"
          f" {args.mode} mode, {args.jobs} jobs", flush=True)

    # Clip the windows
    if args.reread:
        windows = reread_windows(gds, args, folder)
    else:
        windows = clip_windows(gds, args.top, args.window, args.halo, args.only, args.later,
                               folder)
    clip_time = time.time() - start
    deadline = start + args.stop_after if args.stop_after > 0 else float("inf")

    # Check the windows: those of the top's own layout first, those wholly
    # inside the later cell last, and the largest first among equals
    if not args.reread:
        windows.sort(key=lambda window: (round(window["inside"], 1), -window["size"]))
        print("drc-windows: order " + " ".join(window["name"] for window in windows),
              flush=True)
    finished = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.reread:
            futures = [pool.submit(lambda window: window, window) for window in windows]
        else:
            futures = [pool.submit(run_window, window, args.mode, args.timeout, deadline,
                                   folder) for window in windows]
        for future in as_completed(futures):
            window = future.result()
            try:
                read_window(window)
            except Exception as error:
                window.setdefault("problems", []).append(f"report not read: {error}")
                window.setdefault("rules", set())
                window.setdefault("kept", [])
                window.setdefault("dropped", 0)
            finished += 1
            state = "; ".join(window["problems"]) or "finished"
            print(f"drc-windows: {window['name']} {state} in {window['time']:.0f} s,"
                  f" {len(window['kept'])} markers kept, {window['dropped']} in the halo"
                  f" ({finished}/{len(windows)})", flush=True)
    elapsed = time.time() - start

    # Merge markers that two windows share
    markers = {}
    for window in windows:
        for rule, key, box in window["kept"]:
            markers.setdefault((rule, key), (box, []))[1].append(window["name"])
    rules = set().union(*(window["rules"] for window in windows)) if windows else set()
    counts = {rule: 0 for rule in rules}
    for rule, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1

    # Judge the run
    failed = [window for window in windows if window["problems"]]
    rule_sets = {frozenset(window["rules"]) for window in windows if not window["problems"]}
    lines = [f"gds {gds}", f"top {args.top}", f"deck {DECK}", f"started {started}",
             f"window {args.window:g} um", f"halo {args.halo:g} um", f"mode {args.mode}",
             f"jobs {args.jobs}", f"windows {len(windows)}", f"clip time {clip_time:.0f} s",
             f"stop after {args.stop_after:.0f} s" if args.stop_after > 0 else "stop after none",
             "time of the earlier run" if args.reread else f"time {elapsed:.0f} s", "",
             "window  core (um)  time (s)  kept  halo  state"]
    for window in sorted(windows, key=lambda window: window["name"]):
        state = "; ".join(window["problems"]) or "finished"
        lines.append(f"{window['name']}  {window['core']}  {window['time']:.0f}"
                     f"  {len(window['kept'])}  {window['dropped']}  {state}")
    lines.append("")
    for rule in sorted(counts):
        label = "  (not held by a window)" if UNBOUNDED.match(rule) else ""
        lines.append(f"rule {rule} {counts[rule]}{label}")
    lines.append("")
    for (rule, key), (box, names) in sorted(markers.items(), key=lambda item: item[0]):
        lines.append(f"marker {rule} {box} in {','.join(names)}: {key}")
    lines.append(f"rules {len(rules)}")
    lines.append(f"markers {len(markers)}")
    if not windows:
        lines.append("error: no window")
    if len(rule_sets) > 1:
        lines.append("error: the windows' reports hold different rule lists")
    for window in failed:
        lines.append(f"error: {window['name']}: {'; '.join(window['problems'])}")
    error = bool(failed) or not windows or len(rule_sets) > 1
    verdict = "ERROR" if error else ("FAIL" if markers else "PASS")
    lines.append(f"verdict {verdict}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 2 if error else (1 if markers else 0)


if __name__ == "__main__":
    sys.exit(main())
