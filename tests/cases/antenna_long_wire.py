# expect: Ant.b_Metal3 ratio
# A GDS of one kit inverter, sg13g2_inv_1, read from the kit's library at run time, whose input
# pin carries a 2 by 200 um Metal3 wire through Metal2 and two vias, and no diode: about 1,650
# times its gate area.
import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(kit)
top = layout.create_cell(os.environ["CASE_TOP"])
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans()))


def rect(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# Pin A of sg13g2_inv_1 is the Metal1 shape 0.31 1.52 0.625 1.85 (the kit's LEF). Metal1 8,
# Via1 19, Metal2 10, Via2 29, Metal3 30 (the kit's layer table).
rect(19, 0.37, 1.59, 0.56, 1.78)
rect(10, 0.31, 1.52, 0.625, 1.85)
rect(29, 0.37, 1.59, 0.56, 1.78)
rect(30, 0.31, 1.52, 200.0, 3.52)
top_only = db.SaveLayoutOptions()
top_only.add_cell(top.cell_index())
layout.write(os.environ["CASE_OUTPUT"], top_only)
