# Layout picture from a DEF
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png [-rd width=900] [-rd lefs="A.lef B.lef"]

import glob
import os
import struct
import zlib

import klayout.db as db

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file = globals().get("def")
out_file = globals().get("out")
width = int(globals().get("width", "900"))
if not def_file or not out_file:
    raise SystemExit("layout_picture: def and out are required")

# Read the DEF with the kit's technology, cell and SRAM LEFs
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(lef_dir, "*.lef"))
    if "tech" not in os.path.basename(path)
)
config.lef_files = config.lef_files + globals().get("lefs", "").split()

# Keep out the LEFs beside the DEF, since a build folder may hold several abstracts of one block
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Collect the macros, the cells and the signal pins as plain boxes
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
logic_layer = picture.layer(3, 0)
flop_layer = picture.layer(4, 0)
pin_layer = picture.layer(5, 0)
canvas.shapes(die_layer).insert(db.Box(top.bbox()))
counts = {"macro": 0, "flop": 0, "logic": 0}

# Take macro sizes from their LEF, since a LEF-only macro cell may come in empty
macro_size = {}
for path in config.lef_files:
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macro_size[name] = (float(words[1]), float(words[3]))
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("fakeram") or name.startswith("wcu_slice"):
        counts["macro"] += 1
    elif name.startswith(("SDF", "DFF", "ICG")):
        canvas.shapes(flop_layer).insert(box)
        counts["flop"] += 1
    elif not name.startswith(("TAP", "FILL", "DECAP", "VIA", "via")):
        canvas.shapes(logic_layer).insert(box)
        counts["logic"] += 1
# Draw the macros from their DEF placement, since the reader places a LEF-only cell by its pins
import re
placement = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = None
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = placement.match(line)
        if not found or not found.group(1).startswith(("fakeram", "wcu_slice")):
            continue
        size_x, size_y = macro_size[found.group(1)]
        if found.group(4) in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if units is None:
            raise SystemExit("layout_picture: no UNITS line ahead of the components")
        left = int(found.group(2)) / units
        bottom = int(found.group(3)) / units
        outline = db.DBox(left, bottom, left + size_x, bottom + size_y)
        canvas.shapes(macro_layer).insert(outline.to_itype(picture.dbu))
for index in source.layer_indexes():
    if source.get_info(index).name == "M5.PIN":
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

# Paint the boxes into an RGB raster, back to front
box = top.dbbox()
scale = width / box.width()
height = int(box.height() * scale) + 1
raster = bytearray(b"\xff" * (width * height * 3))
styles = [(logic_layer, (120, 190, 120)), (flop_layer, (200, 60, 60)),
          (macro_layer, (60, 90, 190)), (pin_layer, (230, 160, 0))]
for layer, color in styles:
    for shape in canvas.shapes(layer).each():
        shape_box = shape.dbbox()
        x0 = max(0, int((shape_box.left - box.left) * scale))
        x1 = min(width - 1, int((shape_box.right - box.left) * scale))
        y0 = max(0, int((box.top - shape_box.top) * scale))
        y1 = min(height - 1, int((box.top - shape_box.bottom) * scale))
        row = bytes(color) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            offset = (y * width + x0) * 3
            raster[offset:offset + len(row)] = row
for x in range(width):
    for y in (0, height - 1):
        raster[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
for y in range(height):
    for x in (0, width - 1):
        raster[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

lines = b"".join(b"\x00" + bytes(raster[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(out_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(lines, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"layout_picture: {counts['macro']} macros, {counts['flop']} flops and clock gates, {counts['logic']} other cells")
print(f"layout_picture: wrote {out_file} ({width} x {height})")
