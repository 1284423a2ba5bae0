"""Draws a placed or routed pickaxe_mdm database as a PNG, one colour a unit (openroad -python)."""

import argparse
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=float, default=3.0, help="pixels a micrometre")
arguments = parser.parse_args()

units = {
    "u_cmd_decode": (230, 159, 0),
    "u_bank_state": (213, 94, 0),
    "u_row_buffer": (0, 114, 178),
    "u_write_path": (204, 121, 167),
    "u_read_path": (0, 158, 115),
    "u_fill_engine": (240, 228, 66),
    "u_fill_fifo": (86, 180, 233),
    "u_wb_fifo": (86, 180, 233),
    "u_request_fifo": (86, 180, 233),
    "u_apb_regs": (120, 120, 120),
}
other = (170, 170, 170)
macro_colour = (60, 60, 60)
background = (255, 255, 255)

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units_per_micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units_per_micron * arguments.scale) + 1
height = int(die.dy() / units_per_micron * arguments.scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = background


def paint(box, colour, frame=False):
    x0 = int((box.xMin() - die.xMin()) / units_per_micron * arguments.scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units_per_micron * arguments.scale))
    y0 = int((box.yMin() - die.yMin()) / units_per_micron * arguments.scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units_per_micron * arguments.scale))
    rows = slice(height - y1, height - y0)
    image[rows, x0:x1] = colour
    if frame:
        image[height - y1, x0:x1] = (0, 0, 0)
        image[height - y0 - 1, x0:x1] = (0, 0, 0)
        image[rows, x0] = (0, 0, 0)
        image[rows, x1 - 1] = (0, 0, 0)


# standard cells by unit, macros on top
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or not instance.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    name = instance.getName()
    colour = other
    for prefix, unit_colour in units.items():
        if name.startswith(prefix + ".") or name.startswith(prefix + "/") or name.startswith("\\" + prefix):
            colour = unit_colour
            break
    paint(instance.getBBox(), colour)

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), macro_colour, frame=True)

image[height - 1, :] = (0, 0, 0)
image[0, :] = (0, 0, 0)
image[:, 0] = (0, 0, 0)
image[:, width - 1] = (0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(arguments.png, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
