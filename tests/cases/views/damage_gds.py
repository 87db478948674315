# run by damage.tcl as klayout -b -r damage_gds.py -rd source=GDS -rd target=GDS
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.name = top.name + "_old"

# label ret_valid dropped, spare_out added on the pin of disp_valid
removed = 0
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    texts = [shape for shape in shapes.each(db.Shapes.STexts)]
    for shape in texts:
        if shape.text.string == "ret_valid":
            shapes.erase(shape)
            removed += 1
        elif shape.text.string == "disp_valid":
            shapes.insert(db.Text("spare_out", shape.text.trans))
if removed == 0:
    raise RuntimeError("no label ret_valid in " + source)

layout.write(target)
