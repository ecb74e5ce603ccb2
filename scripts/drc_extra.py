#!/usr/bin/env python3
"""Extra DRC rules by the kit's own driver"""

import argparse
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

DRIVER = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
DECKS = ("main", "sg13g2_maximal")


# A clean 1 x 1 um square and a 0.2 x 0.5 um rectangle of Metal3, whose
# 0.1 um2 breaks M3.d (0.144 um2) of the extra deck
def write_spoiled(path: Path, top: str) -> None:
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    metal3 = layout.layer(30, 0)
    cell.shapes(metal3).insert(db.Box(0, 0, 1000, 1000))
    cell.shapes(metal3).insert(db.Box(3000, 0, 3200, 500))
    layout.write(str(path))


def read_markers(report: Path) -> dict:
    """Marker count by rule name of one KLayout report database."""
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report}: no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            raise ValueError(f"{report}: an item without a category")
        name = category.text.strip().strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="zic_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--spoil", action="store_true")
    parser.add_argument("--blank", help="a cell whose contents a copy of the GDS leaves out")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    if not DRIVER.is_file():
        print(f"drc-extra: the kit's DRC driver is missing: {DRIVER}")
        return 2
    if args.spoil:
        gds = out / "spoiled.gds"
        write_spoiled(gds, args.top)
    else:
        if not args.gds or not Path(args.gds).is_file():
            print(f"drc-extra: no GDS at {args.gds}")
            return 2
        gds = Path(args.gds).resolve()
        # Check a copy without one cell's contents, to split a long run
        if args.blank:
            import klayout.db as db
            layout = db.Layout()
            layout.read(str(gds))
            cell = layout.cell(args.blank)
            if cell is None:
                print(f"drc-extra: no cell {args.blank} in {gds}")
                return 2
            cell.clear()
            gds = out / f"{gds.stem}_without_{args.blank}.gds"
            layout.write(str(gds))
            print(f"drc-extra: {args.blank} left empty in {gds}", flush=True)

    # Switch the main deck's tables off, since the sign-off command runs them.
    # The driver then runs ihp-sg13g2.drc with only its forbidden-layer and
    # pin checks, and sg13g2_maximal.drc in deep mode on several threads.
    run_dir = out / "run"
    command = [sys.executable, str(DRIVER), f"--path={gds}", f"--topcell={args.top}",
               "--run_mode=deep", "--mp=1", f"--density_thr={args.threads}",
               f"--run_dir={run_dir}", "--no_feol", "--no_beol", "--no_density",
               "--no_offgrid", "--no_angle"]
    print("drc-extra:", " ".join(command), flush=True)
    start = time.time()
    with open(out / "driver.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start

    stem = gds.stem
    reports = {deck: run_dir / f"{stem}_{args.top}_{deck}.lyrdb" for deck in DECKS}
    merged = run_dir / f"{stem}_{args.top}_full.lyrdb"
    lines = [f"gds {gds}", f"top {args.top}", f"threads {args.threads}",
             f"driver exit {status}", f"time {elapsed:.0f} s",
             "command " + " ".join(command)]
    # The driver merges the two reports into one and deletes them.
    if merged.is_file():
        sources = [merged]
    else:
        sources = [r for r in reports.values() if r.is_file()]
    failed = False
    log_text = (out / "driver.log").read_text(errors="replace")
    for deck in DECKS:
        deck_log = run_dir / f"{stem}_{args.top}_{deck}.log"
        if not deck_log.is_file():
            lines.append(f"deck {deck}: no log, the deck did not run")
            failed = True
    if "generated an exception" in log_text or "Traceback" in log_text:
        lines.append("driver: an exception in the log")
        failed = True
    if not sources:
        lines.append("report: none written")
        failed = True
    counts = {}
    for source in sources:
        try:
            for name, count in read_markers(source).items():
                counts[name] = counts.get(name, 0) + count
        except (ET.ParseError, ValueError) as error:
            lines.append(f"report: {error}")
            failed = True
    total = sum(counts.values())
    for name in sorted(counts):
        lines.append(f"rule {name} {counts[name]}")
    lines.append(f"markers {total}")
    # The driver exits nonzero when it finds markers; any other failure
    # leaves no report or a deck without its log.
    if status != 0 and total == 0:
        lines.append("driver: failed without markers")
        failed = True
    verdict = "ERROR" if failed else ("FAIL" if total else "PASS")
    lines.append(f"verdict {verdict}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 2 if failed else (1 if total else 0)


if __name__ == "__main__":
    sys.exit(main())
