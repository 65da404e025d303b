import sys, zlib, struct
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = 4  # pixels per um
width = int(die.dx() / 1000 * scale) + 1
height = int(die.dy() / 1000 * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]
colours = {"engine0": (214, 96, 77), "engine1": (244, 165, 130), "stream": (67, 147, 195), "intake": (146, 197, 222),
           "dispatch": (90, 174, 97), "match": (166, 217, 106), "axi": (153, 112, 171), "return": (194, 165, 207),
           "regs": (191, 129, 45), "anchor": (222, 190, 40), "other": (160, 160, 160)}
def colour_of(name):
    name = name.replace("\\", "")
    if "g_engine[0]" in name: return colours["engine0"]
    if "g_engine[1]" in name: return colours["engine1"]
    for key, unit in (("u_stream", "stream"), ("u_intake", "intake"), ("u_dispatch", "dispatch"), ("u_match_out", "match"),
                      ("u_axi", "axi"), ("u_return", "return"), ("u_request", "return"), ("u_regs", "regs"), ("u_anchor", "anchor")):
        if key in name: return colours[unit]
    return colours["other"]
def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / 1000 * scale); x1 = int((box.xMax() - die.xMin()) / 1000 * scale)
    y0 = int((box.yMin() - die.yMin()) / 1000 * scale); y1 = int((box.yMax() - die.yMin()) / 1000 * scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = image[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[x] = colour
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP",) or master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
        continue
    fill(inst.getBBox(), colour_of(inst.getName()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box, (40, 40, 90))
rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
print(width, height)
