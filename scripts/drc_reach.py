#!/usr/bin/env python3
"""Reach of each rule of the extra DRC deck"""

import argparse
import os
import re
import sys
from pathlib import Path

DECK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"

# Operations that keep, drop or measure whole polygons. A part of such a
# polygon far outside a window can change the result inside it.
WHOLE_POLYGON = {"holes", "with_holes", "without_holes", "extents", "ext_extents",
                 "interacting", "ext_interacting", "covering", "ext_covering", "inside",
                 "outside", "ext_outside", "not_outside", "not_inside", "overlapping",
                 "ext_overlapping", "with_coincident_edges", "ext_with_coincident_edges",
                 "touching", "ext_touching", "interacting_with_text",
                 "ext_interacting_with_text", "with_area", "ext_with_area", "rectangles",
                 "ext_rectangles", "with_bbox", "with_perimeter"}

# Drawn layers whose polygons are cuts of a fixed size, so that a whole-polygon
# operation on them reaches no further than the cut itself
CUTS = {"6/0", "19/0", "29/0", "49/0", "66/0", "125/0", "133/0", "129/0"}

NAME = re.compile(r"\b([A-Za-z_]\w*)\b")
SUBJECT = re.compile(r"(?:\b([A-Za-z_]\w*)|\))((?:\.\w+)*?)\.(\w+)\b")


def distances(text: str) -> list:
    """Every length in um that an expression names, sums and quotients folded."""
    values = []
    for match in re.finditer(r"([-(\d.+*/ ]+\)?)\.um\b(?!2)", text):
        expression = match.group(1).strip()
        try:
            values.append(abs(float(eval(expression, {"__builtins__": {}}))))
        except (SyntaxError, ValueError, TypeError, ZeroDivisionError):
            values.extend(float(value) for value in re.findall(r"\d+(?:\.\d+)?", expression))
    return values


def parse(deck: Path):
    """Drawn layers, derived layers and rule blocks of the deck."""
    layers, derived, rules = {}, {}, {}
    block, block_start = None, 0
    for number, line in enumerate(deck.read_text().splitlines(), 1):
        stripped = line.strip()
        layer = re.match(r"^(\w+) = source\.(?:polygons|labels)\(\"([\d/]+)\"\)", stripped)
        if layer:
            layers[layer.group(1)] = layer.group(2)
            continue
        if block is None and stripped.startswith("->"):
            block, block_start = [], number
            continue
        if block is not None:
            outputs = re.findall(r"output\(\"([^\"]+)\"", stripped)
            if outputs:
                block.append(stripped.split("output(")[0])
                for rule in outputs:
                    entry = rules.setdefault(rule, {"text": "", "line": block_start})
                    entry["text"] += " " + " ".join(block)
                if stripped.startswith("end"):
                    block = None
                continue
            block.append(stripped)
            continue
        assignment = re.match(r"^(\w+) = (.+)$", line)
        if assignment:
            derived[assignment.group(1)] = assignment.group(2)
    return layers, derived, rules


class Deck:
    def __init__(self, path: Path):
        self.layers, self.derived, self.rules = parse(path)
        self.memo = {}

    def sources(self, name: str) -> set:
        if name in self.layers:
            return {self.layers[name]}
        return self.closure(name)[0]

    def closure(self, name: str):
        """Drawn layers, reach and whole-polygon subjects behind a derived layer."""
        if name not in self.memo:
            self.memo[name] = (set(), 0.0, set())
            self.memo[name] = self.expression(self.derived[name])
        return self.memo[name]

    def expression(self, text: str):
        names = set(NAME.findall(text))
        sources = {self.layers[name] for name in names if name in self.layers}
        subjects = set()
        first = next((name for name in NAME.findall(text)
                      if name in self.layers or name in self.derived), None)
        for match in SUBJECT.finditer(text):
            if match.group(3) in WHOLE_POLYGON:
                subject = match.group(1) or first
                if subject in self.layers or subject in self.derived:
                    subjects.add(subject)
        deepest = 0.0
        for name in names:
            if name in self.derived:
                sub_sources, sub_reach, sub_subjects = self.closure(name)
                sources |= sub_sources
                subjects |= sub_subjects
                deepest = max(deepest, sub_reach)
        return sources, sum(distances(text)) + deepest, subjects


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", default=str(DECK))
    parser.add_argument("--gds", help="a layout, to name the deck's layers that it lacks")
    args = parser.parse_args()
    deck = Deck(Path(args.deck))
    present = set()
    if args.gds:
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.gds)
        present = {f"{info.layer}/{info.datatype}"
                   for info in (layout.get_info(index) for index in layout.layer_indexes())}
    print(f"deck {args.deck}: {len(deck.layers)} drawn layers, {len(deck.derived)} derived"
          f" layers, {len(deck.rules)} rules")
    if args.gds:
        print(f"layout {args.gds}: {len(present)} layers")
    print("rule  line  reach (um)  whole-polygon steps on  layers absent from the layout")
    for rule, entry in deck.rules.items():
        sources, reach, subjects = deck.expression(entry["text"])
        large = sorted(subject for subject in subjects
                       if not deck.sources(subject) <= CUTS)
        absent = sorted(sources - present) if present else []
        print(f"{rule}  {entry['line']}  {reach:.2f}  {','.join(large) or '-'}"
              f"  {' '.join(absent) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
