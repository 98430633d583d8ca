import argparse
import sys

import odb
from openroad import Tech, Design

# The chip may draw wide metal up to the keep-out's edge, so every shape of the block keeps the spacing
# that the technology LEF gives against a wide shape on its layer: the widest entry of a routing layer's
# table (at the longest parallel run) and the default spacing of a cut layer.

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--band", type=float, default=3.0, help="microns around the keep-out that are searched")
parser.add_argument("--list", type=int, default=20, help="shapes listed for each layer")
parser.add_argument("--report")
args = parser.parse_args()

tech = Tech()
for path in args.lef:
    tech.readLef(path)
design = Design(tech)
design.readDef(args.def_path)
block = design.getBlock()
if block is None:
    sys.exit(f"keep-out spacing: no design read from {args.def_path}")
dbu = block.getDbUnitsPerMicron()
db_tech = block.getDataBase().getTech()

failures = []


def fail(text):
    failures.append(text)
    print(f"MISS {text}")


# RULES
def rule_distance(layer):
    if layer.getType() == "ROUTING":
        spacing = layer.getSpacing()
        if layer.hasV55SpacingRules():
            spacing = max(spacing, layer.findV55Spacing(10**9, 10**9))
        for rule in layer.getV54SpacingRules():
            spacing = max(spacing, rule.getSpacing())
        return spacing
    spacing = layer.getSpacing()
    for rule in layer.getTechLayerCutSpacingTableDefRules():
        spacing = max(spacing, rule.getDefault())
    return spacing


layers = [layer for layer in db_tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
rules = {layer.getName(): rule_distance(layer) for layer in layers}
for name, spacing in rules.items():
    if spacing <= 0:
        fail(f"layer {name} has no spacing in the technology LEF")

# KEEP-OUT
die = block.getDieArea()
keepout = (die.xMax() - round(args.keepout[0] * dbu), die.yMax() - round(args.keepout[1] * dbu), die.xMax(), die.yMax())
placement_blockages = [b.getBBox() for b in block.getBlockages()]
if not any((b.xMin(), b.yMin(), b.xMax(), b.yMax()) == keepout for b in placement_blockages):
    fail("the DEF has no placement blockage over the keep-out {} {} {} {}".format(*[v / dbu for v in keepout]))
band = round(args.band * dbu)
search = (keepout[0] - band, keepout[1] - band, keepout[2], keepout[3])


def distance(box):
    x0, y0, x1, y1 = box
    dx = max(keepout[0] - x1, x0 - keepout[2], 0)
    dy = max(keepout[1] - y1, y0 - keepout[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def near(box):
    x0, y0, x1, y1 = box
    return x1 > search[0] and y1 > search[1] and x0 < search[2] and y0 < search[3]


# SHAPES
shapes = {name: [] for name in rules}


def add(layer, box, what):
    if layer is None or layer.getName() not in shapes:
        return
    if near(box):
        shapes[layer.getName()].append((distance(box), box, what))


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def add_via(via, origin, what):
    x, y = origin
    for box in via.getBoxes():
        add(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), what)


def via_of(item):
    return item.getTechVia() or item.getBlockVia() if hasattr(item, "getBlockVia") else item.getTechVia() or item.getVia()


for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                add_via(via_of(sbox), sbox.getViaXY(), f"{net.getName()} special via")
            else:
                add(sbox.getTechLayer(), box_of(sbox), f"{net.getName()} special wire")
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                add_via(via_of(shape), (path_shape.point.getX(), path_shape.point.getY()), f"{net.getName()} via")
            else:
                add(shape.getTechLayer(), box_of(shape), f"{net.getName()} wire")

for inst in block.getInsts():
    bbox = inst.getBBox()
    if not near(box_of(bbox)):
        continue
    transform = inst.getTransform()
    master = inst.getMaster()
    geometry = [(f"{inst.getName()} pin {mterm.getName()}", box) for mterm in master.getMTerms()
                for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    geometry += [(f"{inst.getName()} obstruction", box) for box in master.getObstructions()]
    for what, box in geometry:
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for point in corners:
            transform.apply(point)
        xs = sorted(point.getX() for point in corners)
        ys = sorted(point.getY() for point in corners)
        add(box.getTechLayer(), (xs[0], ys[0], xs[1], ys[1]), what)

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add(box.getTechLayer(), box_of(box), f"port {bterm.getName()}")

# REPORT
lines = [f"{'layer':6} {'rule_um':>8} {'nearest_um':>10} {'shapes':>6} {'closer':>6}"]
for layer in layers:
    name = layer.getName()
    found = sorted(shapes[name], key=lambda item: item[0])
    rule = rules[name]
    closer = [item for item in found if item[0] < rule]
    nearest = f"{found[0][0] / dbu:.3f}" if found else "none"
    lines.append(f"{name:6} {rule / dbu:8.3f} {nearest:>10} {len(found):6} {len(closer):6}")
    for spacing, box, what in closer[:args.list]:
        fail("{} {} at {:.3f} um from the keep-out, under {:.3f}: ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(
            name, what, spacing / dbu, rule / dbu, *[v / dbu for v in box]))
    if len(closer) > args.list:
        fail(f"{name}: {len(closer) - args.list} more shapes closer than {rule / dbu:.3f} um")

print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write("".join(f"MISS {text}\n" for text in failures))

if failures:
    print(f"keep-out spacing: {len(failures)} misses")
    sys.exit(1)
print("keep-out spacing: every shape keeps its layer's spacing from the keep-out")
