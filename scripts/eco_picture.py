# Picture of a metal-only ECO around its spare group: the spares it uses and the wires of its rerouted nets
import argparse
import array
import re
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    default=[2540.0, 0.0, 2800.0, 200.0])
parser.add_argument("--group", default="23")
parser.add_argument("--title")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()
for path in [args.odb, args.nets, *args.lef]:
    if not Path(path).is_file():
        parser.error(f"{path} not found")
title = args.title or f"vfe_top release 1.3 ECO: spare group {args.group} and rerouted nets"
x1, y1, x2, y2 = args.window
if x2 <= x1 or y2 <= y1:
    parser.error(f"window {x1:g} {y1:g} {x2:g} {y2:g} is empty")


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


# Rerouted nets
# The names are kept as the flow writes them, with the escaped brackets of the database.
eco_nets = []
for number, line in enumerate(Path(args.nets).read_text().splitlines(), 1):
    if not line.strip():
        continue
    fields = line.split("\t")
    if len(fields) < 2 or not fields[0].strip():
        fail(f"{args.nets}:{number} is not a line of name, length and pins")
    eco_nets.append(fields[0].strip())
if not eco_nets:
    fail(f"{args.nets} lists no net")

# DEF from the database
# Only the rerouted nets keep their wires, which keeps the top's DEF small. The DEF goes to a scratch
# folder, because the flow's own 6_final.def sits beside the database.
scratch = tempfile.TemporaryDirectory()
def_file = Path(scratch.name) / "block.def"
keep_file = Path(scratch.name) / "eco_nets.txt"
keep_file.write_text("".join(name + "\n" for name in eco_nets))
commands = f"""
read_db {{{args.odb}}}
set keep [dict create]
set file [open {{{keep_file}}}]
while {{[gets $file name] >= 0}} {{ dict set keep $name 1 }}
close $file
foreach net [[ord::get_db_block] getNets] {{
  if {{![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"}} {{ odb::dbWire_destroy [$net getWire] }}
}}
write_def {{{def_file}}}
"""
try:
    run = subprocess.run([args.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit"], text=True,
                         input=commands, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
except OSError as error:
    fail(f"cannot run {args.openroad}: {error}")
if run.returncode != 0 or not def_file.is_file():
    fail(f"openroad could not write the DEF of {args.odb}\n{run.stdout[-2000:]}")

# Net connections from the DEF
# Every statement of the NETS section is its name and its (instance pin) pairs, ahead of the first option.
text = def_file.read_text()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
connections = {}
for statement in section.group(1).split(";") if section else []:
    head = statement.split(" + ", 1)[0].split()
    if len(head) >= 2 and head[0] == "-":
        connections[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
missing = [name for name in eco_nets if name not in connections]
if missing:
    fail(f"nets of {args.nets} not in the DEF of {args.odb}: {' '.join(missing)}")

# Instances and wires
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.net_property_name = 2
config.produce_routing = True
for setting in ["produce_pins", "produce_special_routing", "produce_via_geometry", "produce_obstructions",
                "produce_lef_pins", "produce_labels", "produce_lef_labels", "produce_blockages", "produce_fills",
                "produce_placement_blockages"]:
    setattr(config, setting, False)
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(str(def_file), options)
top = layout.top_cell()
micron = round(1 / layout.dbu)
window = db.Box(round(x1 * micron), round(y1 * micron), round(x2 * micron), round(y2 * micron))

# Used and unused spares
# A spare is used when it has a pin on a rerouted net other than a tie net of the group. The tie nets are
# rerouted too, because the ECO takes pins off them, yet the spares left on them (such as the flop) stay idle.
prefix = f"spare_{args.group}_"
masters = {}
for inst in top.each_inst():
    name = str(inst.property(1))
    if name.startswith(prefix):
        masters[name] = inst.cell.name
if not masters:
    fail(f"no instance named {prefix}* in {args.odb}")
tie_cells = {name for name, master in masters.items() if re.match(r"sg13g2_tie(hi|lo)", master)}
used = set()
for net in eco_nets:
    pins = connections[net]
    if any(instance in tie_cells for instance, _ in pins):
        continue
    used.update(instance for instance, _ in pins if instance in masters)

# Picture layers, drawn in this order
# Each style is fill, frame, dither pattern and frame width in pixels. The spares are drawn over the wires,
# which would hide the few pixels of a cell. Texts take the view's text colour, and their layer is white so
# that KLayout's dot at each text origin does not show.
metals = {
    "Metal1": "#7a7a7a",
    "Metal2": "#2f6fd0",
    "Metal3": "#1f9a4a",
    "Metal4": "#e07b1a",
    "Metal5": "#c0287a",
    "TopMetal1": "#6a3fa0",
}
styles = {
    "window": ("#ffffff", "#000000", 1, 1),
    "cells": ("#ffffff", "#c8c8c8", 1, 1),
    "registers": ("#e6edf7", "#c8c8c8", 0, 1),
    "macros": ("#f4f4f4", "#909090", 0, 1),
    **{metal: (colour, colour, 0, 2) for metal, colour in metals.items()},
    "spares": ("#f6c4c4", "#c06060", 0, 1),
    "used": ("#d02020", "#600000", 0, 1),
    "leaders": ("#404040", "#404040", 0, 1),
    "backing": ("#ffffff", "#ffffff", 0, 1),
    "labels": ("#ffffff", "#ffffff", 0, 1),
}
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, name in enumerate(styles, 1)}
cell.shapes(layers["window"]).insert(window)
pixel = window.width() / args.width


def caption(text, left, y):
    label = db.Text(text, db.Trans(db.Point(round(left), round(y))))
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layers["labels"]).insert(label)


# Cells
boxes = {}
drawn = set()
for inst in top.each_inst():
    master = inst.cell.name
    box = inst.bbox()
    if master.startswith("VIA") or box.empty() or not box.overlaps(window):
        continue
    name = str(inst.property(1))
    if name in masters:
        boxes[name] = box
        kind = "used" if name in used else "spares"
    elif not master.startswith("sg13g2_"):
        kind = "macros"
    elif name.startswith("u_ahb."):
        kind = "registers"
    else:
        kind = "cells"
    cell.shapes(layers[kind]).insert(box & window)
    drawn.add(kind)

# Wires of the rerouted nets
wired = set()
for metal in metals:
    index = layout.find_layer(db.LayerInfo(metal))
    if index is None:
        continue
    for shape in top.shapes(index).each_overlapping(window):
        cell.shapes(layers[metal]).insert(shape.bbox() & window)
        wired.add(str(shape.property(2)).replace("\\", ""))
        drawn.add(metal)
outside = [name for name in eco_nets if name.replace("\\", "") not in wired]
if outside:
    print(f"eco_picture: no wire inside the window for {' '.join(outside)}")

# Labels of the used spares
# The spares of a group sit a few pixels apart, so their names are spread in a row below the group, each
# on a white backing, with a leader line to its cell. The default font is 8 pixels a character.
character = 8 * pixel
label_height = 14 * pixel
placed = sorted((box.center().x, name) for name, box in boxes.items() if name in used)
if placed:
    names = [name.removeprefix(prefix) for _, name in placed]
    widths = [len(name) * character + 6 * pixel for name in names]
    group = db.Box()
    for name in boxes:
        group += boxes[name]
    span = sum(widths) + 4 * pixel * (len(widths) - 1)
    left = min(max(group.center().x - span / 2, window.left + 2 * pixel), window.right - span - 2 * pixel)
    row = max(group.bottom - 45 * pixel, window.bottom + label_height)
    for (center, name), short, width in zip(placed, names, widths):
        middle = left + width / 2
        tail = db.Point(round(middle), round(row + label_height / 2))
        head = db.Point(center, boxes[name].bottom)
        cell.shapes(layers["leaders"]).insert(db.Path([head, tail], round(pixel)))
        cell.shapes(layers["backing"]).insert(db.Box(round(left), round(row - label_height / 2),
                                                     round(left + width), round(row + label_height / 2)))
        caption(short, middle - 4 * pixel * len(short), row)
        left += width + 4 * pixel

# Title above, legend below
frame = db.DBox(window.to_dtype(layout.dbu)).enlarged(8 * pixel * layout.dbu)
title_y = window.top + round(18 * pixel)
caption(title, window.left, title_y)
legend = [(metal, metal) for metal in metals]
legend += [("used", "used spare"), ("spares", "unused spare or tie cell"), ("registers", "register file"),
           ("macros", "macro")]
legend = [(name, text) for name, text in legend if name in drawn]
swatch = round(12 * pixel)
y = window.bottom - round(20 * pixel)
x = window.left
for name, text in legend:
    cell.shapes(layers[name]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    caption(text, x + swatch + 5 * pixel, y)
    x += round((30 + 8 * len(text)) * pixel)
frame += db.DPoint(frame.left, (y - 2 * swatch) * layout.dbu)
frame += db.DPoint(frame.left, (title_y + 2 * swatch) * layout.dbu)

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, (fill, frame_colour, pattern, width)) in enumerate(styles.items(), 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_colour[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

height = round(args.width * frame.height() / frame.width())
pixels = view.get_pixels_with_options(args.width, height, 1, 1, 0, frame)

# The picture is written as an indexed PNG, at a third of the size of KLayout's own RGB one. It falls back
# to RGB if it holds more than 256 colours.
data = pixels.to_bytes()
values = array.array("I", data[len(data) - 4 * args.width * height:])
colours = {}
for value in values:
    colours.setdefault(value & 0xffffff, len(colours))
if len(colours) > 256:
    pixels.write_png(args.out)
else:
    rows = bytes(colours[value & 0xffffff] for value in values)
    stream = b"".join(b"\0" + rows[row:row + args.width] for row in range(0, len(rows), args.width))

    def chunk(kind, body):
        return len(body).to_bytes(4, "big") + kind + body + zlib.crc32(kind + body).to_bytes(4, "big")

    header = args.width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])
    palette = b"".join(colour.to_bytes(3, "big") for colour in colours)
    Path(args.out).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                               + chunk(b"IDAT", zlib.compress(stream, 9)) + chunk(b"IEND", b""))
print(f"eco_picture: {args.out}, {len(used)} used spares of group {args.group}, {len(eco_nets)} nets")
