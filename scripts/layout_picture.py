# ============================================================================
# layout_picture.py
# Small PNG of a level from its rectangle dump
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd dump=LEVEL.txt -rd png=OUT.png [-rd width=400]

import sys

import pya

dump_path = globals().get("dump")
png_path = globals().get("png")
width = int(globals().get("width", "400"))
if not dump_path or not png_path:
    print("layout_picture: dump and png are required")
    sys.exit(1)

# Drawing order and colours: frame, fill, dither pattern
styles = [
    ("die",   0x000000, 0xffffff, 1),
    ("core",  0x808080, 0xffffff, 1),
    ("band",  0xb8d0f0, 0xb8d0f0, 0),
    ("cell",  0x9a9a9a, 0x9a9a9a, 0),
    ("tap",   0xc8c8c8, 0xc8c8c8, 0),
    ("clock", 0x20a020, 0x20a020, 0),
    ("spare", 0xd02020, 0xd02020, 0),
    ("macro", 0x203060, 0x5070b0, 0),
    ("pin",   0xe08000, 0xe08000, 0),
]

layout = pya.Layout()
top = layout.create_cell("picture")
layers = {}
for index, (kind, _, _, _) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

with open(dump_path) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "dbu":
            layout.dbu = 1.0 / float(fields[1])
            continue
        if fields[0] not in layers:
            print(f"layout_picture: unknown kind {fields[0]}")
            sys.exit(1)
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        top.shapes(layers[fields[0]]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
for number, (kind, frame, fill, dither) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = cellview.layout().top_cell().dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
