# Picture of a block drawn with KLayout from a DEF: the placed block, its signal routing, or its clock nets
import argparse
import array
import re
import subprocess
import tempfile
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--view", choices=["placed", "routed", "clock"], default="placed")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()
for path in [args.odb, *args.lef]:
    if not Path(path).is_file():
        parser.error(f"{path} not found")

# Clock nets and trunks
# Every net of sigType CLOCK or on a clock port, and every net reached from one through a buffer, an
# inverter or the clock input of a clock gate. Wires of all other nets are removed before the DEF is
# written, which keeps the top's DEF small.
clock_script = """
set block [ord::get_db_block]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
set clock [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock [$net getName]]} { continue }
  dict set clock [$net getName] [expr {[$net getNonDefaultRule] ne "NULL"}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] || $pin ni {A CLK}} { continue }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $clock [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open {NETS} w]
dict for {name trunk} $clock { puts $file "$name $trunk" }
close $file
"""

# DEF from the database
# It goes to a scratch folder, because the flow's own 6_final.def sits beside the routed database.
scratch = tempfile.TemporaryDirectory()
def_file = Path(scratch.name) / "block.def"
nets_file = Path(scratch.name) / "clock_nets.txt"
commands = f"read_db {args.odb}\n"
if args.view == "clock":
    commands += clock_script.replace("{NETS}", str(nets_file))
commands += f"write_def {def_file}\n"
subprocess.run([args.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit"], check=True, text=True,
               stdout=subprocess.DEVNULL, input=commands)

# Instances, placement blockages, pins and wires
# Macros carry a FOREIGN cell, so their LEF geometry is read explicitly, or they would come in empty.
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.net_property_name = 2
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = args.view != "clock"
config.produce_routing = args.view != "placed"
for setting in ["produce_special_routing", "produce_via_geometry", "produce_obstructions", "produce_lef_pins",
                "produce_labels", "produce_lef_labels", "produce_blockages", "produce_fills"]:
    setattr(config, setting, False)
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(str(def_file), options)
top = layout.top_cell()
die = top.bbox()

# Picture layers, drawn in this order
# Each style is fill, frame, dither pattern and frame width in pixels.
metals = {
    "Metal2": "#8fb0ec",
    "Metal3": "#8fd0a0",
    "Metal4": "#e07b1a",
    "Metal5": "#c0287a",
    "TopMetal1": "#6a3fa0",
}
if args.view == "placed":
    styles = {
        "die": ("#ffffff", "#000000", 1, 1),
        "blockages": ("#c8c8c8", "#808080", 5, 1),
        "srams": ("#8db0dc", "#2f5f9f", 0, 1),
        "blocks": ("#e8c07a", "#9a6a1a", 0, 1),
        "logic": ("#8cc88c", "#8cc88c", 0, 1),
        "flops": ("#2e7d32", "#2e7d32", 0, 1),
        "pins": ("#d02020", "#d02020", 0, 1),
        "labels": ("#000000", "#000000", 0, 1),
    }
elif args.view == "routed":
    styles = {
        "die": ("#ffffff", "#000000", 1, 1),
        "blockages": ("#ececec", "#d0d0d0", 5, 1),
        "srams": ("#e3ebf5", "#9fb4d0", 0, 1),
        "blocks": ("#f6ead2", "#c8a873", 0, 1),
        "logic": ("#eaeaea", "#eaeaea", 0, 1),
        "flops": ("#eaeaea", "#eaeaea", 0, 1),
        **{metal: (colour, colour, 0, 1) for metal, colour in metals.items()},
        "pins": ("#d02020", "#d02020", 0, 1),
        "labels": ("#000000", "#000000", 0, 1),
    }
else:
    styles = {
        "die": ("#ffffff", "#000000", 1, 1),
        "srams": ("#ffffff", "#7f8fa6", 1, 1),
        "blocks": ("#ffffff", "#a08050", 1, 1),
        "clock": ("#d02020", "#d02020", 0, 1),
        "trunks": ("#1a1a80", "#1a1a80", 0, 3),
        "labels": ("#707070", "#707070", 0, 1),
    }
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, name in enumerate(styles, 1)}
cell.shapes(layers["die"]).insert(die)

def label(name):
    name = re.sub(r"\.u_(sram|bank|slice)$", "", name.replace("\\", ""))
    return re.sub(r"gen_(\w+)\[", r"\1[", name).removeprefix("u_")

for inst in top.each_inst():
    master = inst.cell.name
    box = inst.bbox()
    if master.startswith("VIA") or box.empty():
        continue
    if master.startswith("RM_IHPSG13"):
        cell.shapes(layers["srams"]).insert(box)
    elif not master.startswith("sg13g2_"):
        cell.shapes(layers["blocks"]).insert(box)
    elif args.view == "clock":
        continue
    elif re.match(r"sg13g2_s?df", master):
        cell.shapes(layers["flops"]).insert(box)
        continue
    else:
        cell.shapes(layers["logic"]).insert(box)
        continue
    text = db.Text(label(str(inst.property(1))), db.Trans(box.center()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    cell.shapes(layers["labels"]).insert(text)

blockage_layer = layout.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if blockage_layer is not None and "blockages" in layers:
    for shape in top.shapes(blockage_layer).each():
        cell.shapes(layers["blockages"]).insert(shape.bbox())

# Wires
used_metals = []
if args.view == "routed":
    for metal in metals:
        index = layout.find_layer(db.LayerInfo(metal))
        if index is not None and not top.shapes(index).is_empty():
            cell.shapes(layers[metal]).insert(top.shapes(index))
            used_metals.append(metal)
elif args.view == "clock":
    trunks = set()
    for line in nets_file.read_text().splitlines():
        name, trunk = line.rsplit(" ", 1)
        if trunk == "1":
            trunks.add(name.replace("\\", ""))
    for metal in metals:
        index = layout.find_layer(db.LayerInfo(metal))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            trunk = str(shape.property(2)).replace("\\", "") in trunks
            cell.shapes(layers["trunks" if trunk else "clock"]).insert(shape)

# Pins are drawn as ticks 8 pixels deep and 2 pixels wide from the die edge, since the pins themselves
# are below a pixel.
pixel = die.width() / args.width
depth = int(round(8 * pixel))
half = int(round(pixel))
for index in layout.layer_indexes():
    if "pins" not in layers or not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        center = shape.bbox().center()
        if shape.bbox().bottom <= die.bottom:
            tick = db.Box(center.x - half, die.bottom, center.x + half, die.bottom + depth)
        elif shape.bbox().top >= die.top:
            tick = db.Box(center.x - half, die.top - depth, center.x + half, die.top)
        elif shape.bbox().left <= die.left:
            tick = db.Box(die.left, center.y - half, die.left + depth, center.y + half)
        else:
            tick = db.Box(die.right - depth, center.y - half, die.right, center.y + half)
        cell.shapes(layers["pins"]).insert(tick)

# Legend below the die
frame = db.DBox(die.to_dtype(picture.dbu)).enlarged(die.width() * picture.dbu / 200.0)
if args.view == "routed":
    legend = [(metal, metal) for metal in used_metals]
elif args.view == "clock":
    legend = [("clock", "clock nets"), ("trunks", "trunks (non-default rule)")]
else:
    legend = []
if legend:
    swatch = int(round(12 * pixel))
    y = die.bottom - int(round(24 * pixel))
    x = die.left
    for name, text in legend:
        cell.shapes(layers[name]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        caption = db.Text(" " + text, db.Trans(db.Point(x + swatch - int(round(3 * pixel)), y)))
        caption.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["labels"]).insert(caption)
        x += int(round((40 + 8 * len(text)) * pixel))
    frame = frame + db.DPoint(frame.left, (y - 2 * swatch) * picture.dbu)

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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

height = int(round(args.width * frame.height() / frame.width()))
pixels = view.get_pixels_with_options(args.width, height, 1, 1, 0, frame)

# The picture is written as an indexed PNG, at a third of the size of KLayout's own RGB one. Without
# oversampling it holds only the style colours, but a picture of more than 256 falls back to RGB.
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
