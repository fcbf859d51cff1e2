# Layout picture of a placed level: macros in grey, standard cells coloured
# by the top-level instance they belong to, and, on a routed database, the
# signal wires of the layers in SGM_WIRE_LAYERS in cyan over them. Run with
# openroad -python.
# Environment: SGM_ODB, SGM_PPM (output, binary PPM), SGM_WIDTH (pixels),
# SGM_WIRE_LAYERS (optional, e.g. "M7")
import os
import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SGM_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(os.environ.get("SGM_WIDTH", "640"))
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

colours = {
    "u_read_dma": (70, 130, 255),
    "u_write_merge": (60, 200, 90),
    "u_scheduler": (240, 210, 60),
    "u_ahb_regs": (220, 80, 220),
    "u_axi_port": (240, 70, 60),
    "u_landing": (70, 130, 255),
    "u_line_buffer": (60, 200, 90),
    "u_census": (240, 210, 60),
    "u_aggregation": (220, 80, 220),
    "u_fill": (240, 70, 60),
}
other = (200, 200, 200)
macro_colour = (90, 90, 90)

def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = colour

# Macros first, cells on top
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), macro_colour)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    prefix = inst.getName().split("/")[0]
    paint(inst.getBBox(), colours.get(prefix, other))

# Wires of the chosen layers, over everything else
wire_layers = os.environ.get("SGM_WIRE_LAYERS", "").split()
wire_colour = (0, 230, 230)
wire_length = 0
if wire_layers:
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or shape.getTechLayer().getName() not in wire_layers:
                    continue
                box = shape.getBox()
                wire_length += max(box.dx(), box.dy())
                paint(box, wire_colour)
    print("layout picture: %.0f um of wire on %s" % (wire_length / block.getDbUnitsPerMicron(), " ".join(wire_layers)))

with open(os.environ["SGM_PPM"], "wb") as stream:
    stream.write(b"P6 %d %d 255\n" % (width, height))
    stream.write(image.tobytes())
print("layout picture: %d x %d pixels of %s" % (width, height, os.environ["SGM_ODB"]))
