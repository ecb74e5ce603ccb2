# Placed cell count
#
# The placed count is every standard cell but fill, decap and antenna cells,
# buffers and ties included. Run as
#   openroad -python -exit -no_splash scripts/cell_count.py DB.odb [DB.odb ...]
import os
import sys

import odb

PHYSICAL = {
    "fill": ("sg13g2_fill_",),
    "decap": ("sg13g2_decap_",),
    "antenna": ("sg13g2_antennanp",),
}

if len(sys.argv) < 2:
    sys.exit("cell_count: no database given")

for path in sys.argv[1:]:
    if not os.path.isfile(path):
        sys.exit(f"cell_count: no file {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cell_count: cannot read {path}")
    block = db.getChip().getBlock()
    counts = {kind: 0 for kind in PHYSICAL}
    counts.update(placed=0, macro=0, unplaced=0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["macro"] += 1
            continue
        if not inst.isPlaced():
            counts["unplaced"] += 1
            continue
        name = master.getName()
        kind = next((k for k, prefixes in PHYSICAL.items() if name.startswith(prefixes)), "placed")
        counts[kind] += 1
    print(f"{block.getName()} {path}")
    for kind, count in counts.items():
        print(f"  {kind:9s} {count:7d}")
    if counts["placed"] == 0:
        sys.exit(f"cell_count: no placed cell in {path}")
