import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--nets", required=True, help="the patch's nets, one a line, name first")
parser.add_argument("--patch", required=True, help="eco/patch.tsv")
parser.add_argument("--box", type=float, nargs=4, default=[55.0, 615.0, 135.0, 720.0], metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

nets = {line.split()[0] for line in open(args.nets) if line.strip()}
used = {line.split()[0] for line in open(args.patch).readlines()[1:] if line.strip()}

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = "inst"
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()
window = db.DBox(*args.box).to_itype(source.dbu)

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)

# kind: layer, frame, fill, dither
kinds = {
    "cell": (picture.layer(1, 0), 0xb0b0b0, 0xe8e8e8, 0),
    "spare": (picture.layer(2, 0), 0xd08a2c, 0xf6dcb4, 0),
    "used": (picture.layer(3, 0), 0xa04000, 0xe67e22, 0),
}
colours = {"M1": 0x7f8c8d, "M2": 0x2471a3, "M3": 0x27ae60, "M4": 0x8e44ad, "M5": 0xc0392b, "M6": 0x16a085, "M7": 0x7d6608}
for number, name in enumerate(colours):
    kinds[name] = (picture.layer(10 + number, 0), colours[name], colours[name], 0)
canvas.shapes(picture.layer(0, 0)).insert(window)

for inst in top.each_overlapping_inst(window):
    name = inst.cell.name
    if name.startswith(("VIA", "via", "FILLER", "TAPCELL", "DECAP")):
        continue
    instance = inst.property("inst") or inst.property(1) or ""
    box = inst.cell.bbox().transformed(inst.cplx_trans) & window
    kind = "cell"
    if instance in used:
        kind = "used"
    elif instance.startswith("spare_"):
        kind = "spare"
    canvas.shapes(kinds[kind][0]).insert(box)

drawn = {name: 0 for name in colours}
for index in source.layer_indexes():
    layer = source.get_info(index).name
    if layer not in colours:
        continue
    for shape in top.shapes(index).each_overlapping(window):
        if shape.property("net") in nets:
            canvas.shapes(kinds[layer][0]).insert(shape.bbox() & window)
            drawn[layer] += 1
print("patch shapes drawn: " + ", ".join(f"{name} {count}" for name, count in drawn.items()))
if not sum(drawn.values()):
    raise SystemExit("no shape of the patch's nets in the window")

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
order = ["cell", "spare", "used"] + list(colours)
for kind in order:
    index, frame, fill, pattern = kinds[kind]
    props = lay.LayerProperties()
    props.source_layer_index = index
    props.source_cellview = 0
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(*args.box))
height = int(args.width * (args.box[3] - args.box[1]) / (args.box[2] - args.box[0]))
view.save_image(args.png_file, args.width, height)
