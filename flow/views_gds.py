# run by flow/views.tcl as klayout -b -r views_gds.py -rd gds=FILE -rd layers="M3:30/2:30/251 ..."
import klayout.db as db

layout = db.Layout()
layout.read(gds)

label_layers = []
for entry in layers.split():
    name, label, pin = entry.split(":")
    label_layer = layout.find_layer(db.LayerInfo(*map(int, label.split("/"))))
    pin_layer = layout.find_layer(db.LayerInfo(*map(int, pin.split("/"))))
    label_layers.append((name, label_layer, pin_layer))

# top cells, then each label in um and whether a pin shape of its metal holds it
for cell in layout.top_cells():
    print(f"top {cell.name}")

    for name, label_layer, pin_layer in label_layers:
        if label_layer is None:
            continue
        pins = []
        if pin_layer is not None:
            pins = [shape.polygon for shape in cell.shapes(pin_layer).each() if shape.is_box() or shape.is_polygon()]
        for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
            text = shape.text
            point = db.Point(text.x, text.y)
            covered = any(polygon.inside(point) for polygon in pins)
            print(f"label {text.string} {name} {text.x * layout.dbu:.3f} {text.y * layout.dbu:.3f} "
                  f"{'pin' if covered else 'bare'}")
