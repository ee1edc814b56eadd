import os
import sys

import odb


def fail(message):
    print(f"[ERROR FLW-0790] lef_antenna: {message}", file=sys.stderr)
    sys.exit(1)


# python, not tcl, because only the python binding returns the lists of dbMTerm::getDiffArea and
# dbTechAntennaPinModel::getGateArea
def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def union_area(rects):
    xs = sorted({x for x0, _, x1, _ in rects for x in (x0, x1)})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def add_box(shapes, layer, box):
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if rect[2] > rect[0] and rect[3] > rect[1]:
        shapes.setdefault(layer.getName(), (layer, []))[1].append(rect)


# metal and cut shapes of the net, pin shapes included, by layer
def net_shapes(net, bterm):
    shapes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add_box(shapes, box.getTechLayer(), box)

    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                x = shape.xMin() - origin.xMin()
                y = shape.yMin() - origin.yMin()
                for box in via.getBoxes():
                    moved = odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    add_box(shapes, box.getTechLayer(), moved)
            else:
                add_box(shapes, shape.getTechLayer(), shape.getBox())
    return shapes


def figures(block, pin, direction):
    bterm = block.findBTerm(pin)
    if bterm is None:
        fail(f"pin {pin} of the LEF is not a port of {block.getName()} in the database")
    net = bterm.getNet()
    if net is None:
        fail(f"pin {pin} has no net in the database")

    gates = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and gate_area(iterm.getMTerm()) > 0]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if direction == "INPUT" and not gates:
        fail(f"input pin {pin} reaches no cell pin with a gate area on net {net.getName()}")
    if direction == "OUTPUT" and not drivers:
        fail(f"output pin {pin} has no driver on net {net.getName()}")

    # the driver's drain and every diode on the net
    diff = sum(largest(iterm.getMTerm().getDiffArea()) for iterm in net.getITerms())
    gate = sum(gate_area(iterm.getMTerm()) for iterm in gates)

    per_micron = block.getDbUnitsPerMicron()
    lines = []
    layers = sorted(net_shapes(net, bterm).values(), key=lambda entry: entry[0].getNumber())
    for layer, rects in layers:
        keyword = "ANTENNAPARTIALMETALAREA" if layer.getType() == "ROUTING" else "ANTENNAPARTIALCUTAREA"
        area = union_area(rects) / per_micron / per_micron
        lines.append(f"{keyword} {area:.4f} LAYER {layer.getName()} ;")
    if diff > 0:
        lines.append(f"ANTENNADIFFAREA {diff:.4f} ;")
    if gate > 0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"ANTENNAGATEAREA {gate:.4f} ;")
    return lines, gate


source_db = os.environ["LEF_ANTENNA_DB"]
source_lef = os.environ["LEF_ANTENNA_IN"]
target_lef = os.environ["LEF_ANTENNA_OUT"]

db = odb.dbDatabase.create()
if odb.read_db(db, source_db) is None:
    fail(f"cannot read {source_db}")
block = db.getChip().getBlock()

with open(source_lef) as stream:
    text = stream.readlines()

# pin blocks of the one macro
output = []
macro = None
pin = None
direction = None
use = None
annotated = []
for number, line in enumerate(text, 1):
    words = line.split()
    if words[:1] == ["MACRO"] and len(words) == 2:
        if macro is not None:
            fail(f"{source_lef}:{number}: second macro {words[1]}")
        macro = words[1]
        if macro != block.getName():
            fail(f"{source_lef}:{number}: macro {macro} is not the database's block {block.getName()}")
    elif words[:1] == ["PIN"] and len(words) == 2:
        if macro is None or pin is not None:
            fail(f"{source_lef}:{number}: pin {words[1]} outside a macro or inside pin {pin}")
        pin = words[1]
        direction = None
        use = "SIGNAL"
    elif pin is not None and words[:1] == ["DIRECTION"]:
        direction = words[1]
    elif pin is not None and words[:1] == ["USE"]:
        use = words[1]
    elif pin is not None and words[:1] and words[0].startswith("ANTENNA"):
        fail(f"{source_lef}:{number}: pin {pin} already has {words[0]}")
    elif pin is not None and words == ["END", pin]:
        if direction is None:
            fail(f"{source_lef}:{number}: pin {pin} has no DIRECTION")
        if use in ("SIGNAL", "CLOCK") and direction in ("INPUT", "OUTPUT"):
            lines, gate = figures(block, pin, direction)
            indent = line[: len(line) - len(line.lstrip())] + "  "
            output.extend(f"{indent}{statement}\n" for statement in lines)
            annotated.append((pin, direction, gate))
        elif use in ("SIGNAL", "CLOCK"):
            fail(f"{source_lef}:{number}: pin {pin} is {direction}, which is not annotated")
        pin = None
    elif pin is not None and words[:1] == ["END"] and len(words) == 2:
        fail(f"{source_lef}:{number}: {line.strip()} inside pin {pin}")
    output.append(line)

if macro is None:
    fail(f"{source_lef}: no MACRO")
if pin is not None:
    fail(f"{source_lef}: pin {pin} has no END")
if not annotated:
    fail(f"{source_lef}: no signal pin")

# every signal port of the block must be in the view
ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("SIGNAL", "CLOCK")}
missing = sorted(ports - {name for name, _, _ in annotated})
if missing:
    fail(f"{source_lef}: ports {' '.join(missing[:5])} of the database have no pin")

with open(target_lef + ".part", "w") as stream:
    stream.writelines(output)
os.replace(target_lef + ".part", target_lef)

inputs = sorted(gate for _, direction, gate in annotated if direction == "INPUT")
outputs = sum(1 for _, direction, _ in annotated if direction == "OUTPUT")
print(f"lef_antenna: {len(inputs)} input and {outputs} output pins annotated in {target_lef}")
print(f"lef_antenna: input gate area min {inputs[0]:.4f}, median {inputs[len(inputs) // 2]:.4f}, "
      f"max {inputs[-1]:.4f} um2")
