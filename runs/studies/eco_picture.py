# Picture of the release 1.1 ECO from its GDS: the new cells marked in red over the
# layout around both groups of them.
# klayout -zz -rd gds_file=GDS -rd def_file=DEF -rd out_file=PNG -r runs/studies/eco_picture.py
import re
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# new cells from the DEF's placement, sized by their masters
marker = layout.layer(1000, 0)
placed = re.compile(r"^\s*-\s+(eco_\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
count = 0
def_units = 1000.0
with open(def_file) as source:
    for line in source:
        units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            def_units = float(units.group(1))
        found = placed.match(line)
        if found:
            name, master, x, y = found.groups()
            size = layout.cell(master).dbbox()
            left, bottom = int(x) / def_units, int(y) / def_units
            top.shapes(marker).insert(db.DBox(left, bottom, left + size.width(), bottom + size.height()))
            count += 1
if count == 0:
    raise SystemExit("eco_picture: no eco_ cell in " + def_file)

# cell outlines (100/0) and M1 to M4 dimmed, the new cells solid red on top
shown = [(100, 0, 0x606060), (19, 0, 0x304080), (20, 0, 0x306030), (30, 0, 0x806020), (40, 0, 0x703070),
         (1000, 0, 0xff2020)]
view.clear_layers()
for number, datatype, colour in shown:
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = datatype
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if number == 1000 else 1
    node.width = 4 if number == 1000 else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(126, 0, 156, 36))
view.save_image(out_file, 1600, 1920)
print("eco_picture: %d new cells marked in %s" % (count, out_file))
