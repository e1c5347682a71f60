# a single inverter whose input pin takes a 100 by 100 um Metal1 plate and no diode, written as
# GDS for the antenna check to fail on: planted.py CELL_GDS OUTPUT_GDS
import sys

import klayout.db as db

cells, output = sys.argv[1:3]
layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("no sg13g2_inv_1 in " + cells)

metal1 = layout.layer(8, 0)
labels = layout.layer(8, 25)
pin = None
for shape in inverter.shapes(labels).each():
    if shape.is_text() and shape.text.string == "A":
        pin = shape.text.trans.disp
if pin is None:
    sys.exit("no label A on the inverter's Metal1")

top = layout.create_cell("planted")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
dbu = layout.dbu
left = inverter.bbox().left - int(2.0 / dbu)
top.shapes(metal1).insert(db.Box(left, pin.y - int(0.15 / dbu), pin.x, pin.y + int(0.15 / dbu)))
top.shapes(metal1).insert(db.Box(left - int(100.0 / dbu), pin.y - int(50.0 / dbu), left, pin.y + int(50.0 / dbu)))

options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(output, options)
