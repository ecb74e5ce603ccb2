# Drawn cases for scripts/drc_min_area.py
#
# Run in KLayout's batch mode: klayout -b -r tests/drc_min_area/make_case.py -rd out=FOLDER
# Writes into FOLDER:
#   good.gds   a Metal3 rectangle of 0.57 x 0.20 um (0.114 um2) whose west end
#              lies under the Metal3 of a via cell (0.29 x 0.21 um), as in the
#              layout that the sign-off command's cut copy broke: one polygon
#              of 0.1459 um2, over the rule's 0.144
#   bad.gds    the rectangle alone (0.114 um2), as in that cut copy
#   marker.lyrdb  a report with one M3.d marker on the rectangle, in the
#              form that the kit's deck writes
import os

import klayout.db as db

folder = globals().get("out")
if not folder:
    raise SystemExit("make_case: missing -rd out=FOLDER")
os.makedirs(folder, exist_ok=True)


def write(name, with_via):
    layout = db.Layout()
    layout.dbu = 0.001
    metal3 = layout.layer(30, 0)
    top = layout.create_cell("case")
    top.shapes(metal3).insert(db.DBox(1599.36, 1635.38, 1599.93, 1635.58))
    if with_via:
        via = layout.create_cell("VIA_Via3_XY")
        via.shapes(metal3).insert(db.DBox(-0.145, -0.105, 0.145, 0.105))
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(1599.36, 1635.48)))
    layout.write(os.path.join(folder, name))


write("good.gds", True)
write("bad.gds", False)
with open(os.path.join(folder, "marker.lyrdb"), "w", encoding="utf-8") as handle:
    handle.write("""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>drawn case</description>
 <top-cell>case</top-cell>
 <categories>
  <category>
   <name>M3.d</name>
   <description>Min. Metal3 area (\u00b5m\u00b2) = 0.144</description>
   <categories>
   </categories>
  </category>
 </categories>
 <cells>
  <cell>
   <name>case</name>
  </cell>
 </cells>
 <items>
  <item>
   <category>'M3.d'</category>
   <cell>case</cell>
   <values>
    <value>polygon: (1599.36,1635.38;1599.36,1635.58;1599.93,1635.58;1599.93,1635.38)</value>
   </values>
  </item>
 </items>
</report-database>
""")
print("make_case: wrote good.gds, bad.gds and marker.lyrdb in " + folder)
