"""Picture of the metal that an ECO changed, from two GDS files of one top cell.

Run with klayout -b -r scripts/eco_picture.py -rd base=A.gds -rd changed=B.gds
-rd top=NAME -rd out=PICTURE.png. The top cell's own shapes of Metal1 to Metal3 that
differ are drawn in their layer's colour over the outlines of the
top's cell instances, around the changed area with 20 um to spare.
"""

import sys

import pya

LAYERS = {"Metal1": (8, 0, 0x4060ff), "Metal2": (10, 0, 0xe04040), "Metal3": (30, 0, 0x20a020)}


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        print(f"eco picture: {path} has no cell {top}")
        sys.exit(2)
    return layout, cell


base_layout, base_top = read(base)
changed_layout, changed_top = read(changed)

picture = pya.Layout()
picture.dbu = changed_layout.dbu
picture_top = picture.create_cell(top)
outline_layer = picture.layer(1, 0)
for instance in changed_top.each_inst():
    cell = changed_layout.cell(instance.cell_index)
    if cell.name.upper().startswith("VIA") or cell.name.startswith("sg13g2_fill") or cell.name.startswith("sg13g2_decap"):
        continue
    picture_top.shapes(outline_layer).insert(instance.bbox())

changed_area = pya.Box()
for name, (number, datatype, colour) in LAYERS.items():
    regions = []
    for layout, cell in ((base_layout, base_top), (changed_layout, changed_top)):
        region = pya.Region(cell.shapes(layout.layer(number, datatype)))
        regions.append(region)
    difference = (regions[0] ^ regions[1]).merged()
    picture_top.shapes(picture.layer(number, datatype)).insert(difference)
    changed_area += difference.bbox()
if changed_area.empty():
    print("eco picture: no shape of Metal1 to Metal3 differs")
    sys.exit(2)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
colours = {(1, 0): 0xb0b0b0}
colours.update({(number, datatype): colour for number, datatype, colour in LAYERS.values()})
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1 if key == (1, 0) else 0
        node.width = 1
    iterator.next()
view.max_hier()
margin = int(20 / picture.dbu)
box = changed_area.enlarged(margin, margin)
view.zoom_box(pya.DBox(box.left * picture.dbu, box.bottom * picture.dbu, box.right * picture.dbu, box.top * picture.dbu))
width = 600
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(out, width, min(height, 1600))
print(f"eco picture: {out}, area {box.width() * picture.dbu:.0f} x {box.height() * picture.dbu:.0f} um")
