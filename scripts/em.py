#!/usr/bin/env python3
# run with openroad -python, which provides odb and the timer
import argparse
import collections
import csv
import math
import os
import re
import sys
import time

import odb
from openroad import Design, Tech, Timing

GRID_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
               "Node1 Y location", "Current"]
SUPPLY_NETS = ("VDD", "VSS")
BIN = 20000

# SG13G2 Process Specification, section 2.15 Maximum Current Densities: a fixed current up to the width named
# here, and the density times the width above it. vias in mA per cut
SPEC_WIRES = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.30, 0.6, 2.0),
    "Metal3": (0.30, 0.6, 2.0),
    "Metal4": (0.30, 0.6, 2.0),
    "Metal5": (0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
SPEC_CUTS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

FOLLOW = ((re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$"), ("A",), ("X", "Y")),
          (re.compile(r"^sg13g2_slgcp_\w+$"), ("CLK",), ("GCLK",)))


class CheckError(Exception):
    pass


def fail_if(condition, text):
    if condition:
        raise CheckError(text)


# technology lef

def read_lef_limits(path):
    limits = {}
    kinds = {}
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            start = re.match(r"^LAYER\s+(\S+)\s*$", text)
            if start and layer is None:
                layer = start[1]
                continue
            if layer is None:
                continue
            if re.match(rf"^END\s+{re.escape(layer)}\s*$", text):
                layer = None
                continue
            kind = re.match(r"^TYPE\s+(\w+)\s*;", text)
            if kind:
                kinds[layer] = kind[1]
            if text.startswith("DCCURRENTDENSITY"):
                value = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", text)
                fail_if(not value, f"{path}:{number}: DCCURRENTDENSITY in a form that is not read: {text}")
                limits[layer] = float(value[1])
    fail_if(not limits, f"{path} gives no DCCURRENTDENSITY")
    return limits, kinds


# sign-off's grid currents

def read_grid(path, layers):
    fail_if(not os.path.isfile(path), f"missing grid currents {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        fail_if(header != GRID_HEADER, f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                fail_if(len(row) != 7, "")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
                fail_if(layer0 not in layers or layer1 not in layers, "")
                fail_if(not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)), "")
            except (ValueError, CheckError):
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
            rows.append((number, layer0, x0, y0, layer1, x1, y1, current))
    fail_if(not rows, f"{path} has no rows")
    return rows


# geometry

def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def bins(box):
    for x in range(box[0] // BIN, box[2] // BIN + 1):
        for y in range(box[1] // BIN, box[3] // BIN + 1):
            yield x, y


def transformed(inst, box):
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def via_shapes(via, x, y):
    enclosures = {}
    cuts = 0
    cut_layer = None
    for box in via.getBoxes():
        layer = box.getTechLayer()
        shape = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        if layer.getType() == "CUT":
            cuts += 1
            cut_layer = layer.getName()
            continue
        old = enclosures.get(layer.getName())
        enclosures[layer.getName()] = shape if old is None else (
            min(old[0], shape[0]), min(old[1], shape[1]), max(old[2], shape[2]), max(old[3], shape[3]))
    bottom = via.getBottomLayer().getName()
    top = via.getTopLayer().getName()
    fail_if(cuts == 0 or bottom not in enclosures or top not in enclosures,
            f"via {via.getName()} has no cut or no enclosure")
    return bottom, top, enclosures[bottom], enclosures[top], cuts, cut_layer


def pin_shapes(iterm):
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if not box.isVia():
                shapes.append((box.getTechLayer().getName(), transformed(iterm.getInst(), box)))
    return shapes


# supply grid

class Grid:
    def __init__(self, block, net):
        self.shapes = collections.defaultdict(list)
        self.vias = []
        self.index = {}
        self.via_index = collections.defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    bottom, top, low, high, cuts, cut_layer = via_shapes(via, x, y)
                    self.vias.append((bottom, top, low, high, cuts, cut_layer, via.getName(), (x, y)))
                    self.shapes[bottom].append(low)
                    self.shapes[top].append(high)
                else:
                    self.shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    self.shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in net.getITerms():
            for layer, shape in pin_shapes(iterm):
                self.shapes[layer].append(shape)
        for layer, shapes in self.shapes.items():
            index = collections.defaultdict(list)
            for number, shape in enumerate(shapes):
                for key in bins(shape):
                    index[key].append(number)
            self.index[layer] = index
        for number, via in enumerate(self.vias):
            for key in bins(via[3]):
                self.via_index[(via[0], via[1]) + key].append(number)

    def containing(self, layer, x, y):
        shapes = self.shapes.get(layer, [])
        return [shapes[number] for number in self.index.get(layer, {}).get((x // BIN, y // BIN), [])
                if inside(shapes[number], x, y)]

    def width(self, layer, x0, y0, x1, y1):
        # a segment within one shape has at least that shape's narrow side. one that joins two overlapping
        # shapes (a rail and a cell's pin) is held to the narrower of the two
        first = self.containing(layer, x0, y0)
        second = self.containing(layer, x1, y1)
        common = [shape for shape in first if shape in second]
        if common:
            return max(narrow(shape) for shape in common)
        if first and second and any(touching(a, b) for a in first for b in second):
            return min(max(narrow(shape) for shape in first), max(narrow(shape) for shape in second))
        return None

    def vias_between(self, bottom, top, x0, y0, x1, y1):
        # sign-off's solver joins a via to nodes on the shapes that it lands on, not always within its own
        # enclosure, so a via matches a row when each end lies on a shape that touches the via
        first = self.containing(bottom, x0, y0)
        second = self.containing(top, x1, y1)
        found = set()
        for shape in second:
            for key in bins(shape):
                for number in self.via_index.get((bottom, top) + key, []):
                    via = self.vias[number]
                    if touching(via[3], shape) and any(touching(via[2], other) for other in first):
                        found.add(number)
        return sorted(found)


def check_supply(block, net_name, rows, lef_limits, kinds, dbu):
    net = block.findNet(net_name)
    fail_if(net is None, f"no net {net_name} in the database")
    grid = Grid(block, net)
    fail_if(not grid.vias and not grid.shapes, f"net {net_name} has no special wires")
    worst = {}
    unmatched = []
    via_current = collections.defaultdict(float)
    via_rows = collections.Counter()
    for number, layer0, x0, y0, layer1, x1, y1, current in rows:
        p0 = (round(x0 * dbu), round(y0 * dbu))
        p1 = (round(x1 * dbu), round(y1 * dbu))
        if layer0 == layer1:
            fail_if(kinds.get(layer0) != "ROUTING", f"row {number} lies on {layer0}, not a routing layer")
            fail_if(layer0 not in lef_limits, f"the LEF gives no DCCURRENTDENSITY for {layer0}")
            width = grid.width(layer0, *p0, *p1)
            if width is None:
                unmatched.append(number)
                continue
            limit = lef_limits[layer0] * width / dbu
            ratio = abs(current) * 1e3 / limit
            if ratio > worst.get(layer0, {"ratio": -1})["ratio"]:
                worst[layer0] = {"ratio": ratio, "current": abs(current), "size": f"{width / dbu:.2f} um",
                                 "limit": limit, "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"}
            continue
        found = grid.vias_between(layer0, layer1, *p0, *p1)
        if not found:
            found = grid.vias_between(layer1, layer0, *p1, *p0)
        if not found:
            unmatched.append(number)
            continue
        # a row that more than one via can carry counts in full against each
        for via in found:
            via_current[via] += abs(current)
            via_rows[via] += 1
    for number, current in via_current.items():
        bottom, top, low, high, cuts, cut_layer, name, (x, y) = grid.vias[number]
        fail_if(cut_layer not in lef_limits, f"the LEF gives no DCCURRENTDENSITY for {cut_layer}")
        limit = lef_limits[cut_layer] * cuts
        ratio = current * 1e3 / limit
        if ratio > worst.get(cut_layer, {"ratio": -1})["ratio"]:
            worst[cut_layer] = {"ratio": ratio, "current": current, "size": f"{cuts} cuts", "limit": limit,
                                "where": f"{name} at ({x / dbu:.2f}, {y / dbu:.2f}), {via_rows[number]} rows"}
    return {"worst": worst, "unmatched": unmatched, "vias": len(grid.vias),
            "vias_without_rows": len(grid.vias) - len(via_current)}


# signal routing as a graph of points, segments and vias

def wire_graph(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    layer = None
    width = None
    previous = None
    points = {}
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = points.get(decoder.getJunctionValue()) if code != odb.dbWireDecoder.PATH else None
            if previous is not None:
                previous = (previous[0], previous[1], layer.getName())
            if code == odb.dbWireDecoder.VWIRE:
                raise CheckError(f"net {net.getName()} has a virtual wire")
        elif code == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = (x, y, layer.getName())
            if previous is not None and previous != point:
                segments.append((previous, point, width))
            previous = point
            points[decoder.getJunctionId()] = point
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if code == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            other = top if layer.getName() == bottom.getName() else bottom
            x, y = previous[:2]
            cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
            fail_if(not cuts, f"via {via.getName()} has no cut")
            cut_layer = cuts[0].getTechLayer().getName()
            point = (x, y, other.getName())
            vias.append((previous, point, len(cuts), cut_layer, via.getName()))
            layer = other
            width = layer.getWidth()
            previous = point
            points[decoder.getJunctionId()] = point
    # split every segment at the points of other wires that lie on it
    by_layer = collections.defaultdict(set)
    for a, b, _ in segments:
        by_layer[a[2]].update((a, b))
    for a, b, _, _, _ in vias:
        by_layer[a[2]].add(a)
        by_layer[b[2]].add(b)
    edges = []
    for a, b, width in segments:
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        stops = sorted((point for point in by_layer[a[2]] if low_x <= point[0] <= high_x
                        and low_y <= point[1] <= high_y and (point[0] == a[0] or point[1] == a[1])),
                       key=lambda point: abs(point[0] - a[0]) + abs(point[1] - a[1]))
        for start, end in zip(stops, stops[1:]):
            edges.append(("wire", start, end, a[2], width))
    for a, b, cuts, cut_layer, name in vias:
        edges.append(("via", a, b, cut_layer, cuts, name))
    return edges


def first_wires(edges, sources, sinks):
    # the routing behind each wire that leaves the driver's pin, with the loads that it reaches and its length.
    # the elements from the pin up to the first branch or load carry the whole charge of what lies behind them
    links = collections.defaultdict(list)
    for number, edge in enumerate(edges):
        links[edge[1]].append(number)
        links[edge[2]].append(number)
    start = {point for point in links if any(point[2] == layer and inside(box, point[0], point[1])
                                              for layer, box in sources)}
    if not start:
        return None

    # parts of the routing that only the driver's pin joins
    part_of = {}
    for point in links:
        if point in start or point in part_of:
            continue
        part_of[point] = point
        pending = [point]
        while pending:
            here = pending.pop()
            for number in links[here]:
                edge = edges[number]
                there = edge[2] if edge[1] == here else edge[1]
                if there not in start and there not in part_of:
                    part_of[there] = point
                    pending.append(there)
    parts = collections.defaultdict(lambda: {"edges": [], "all": [], "sinks": set(), "length": 0, "open": False})
    inner = set()
    for number, edge in enumerate(edges):
        if edge[1] in start and edge[2] in start:
            inner.add(number)
            continue
        part = parts[part_of[edge[2] if edge[1] in start else edge[1]]]
        part["all"].append(edge)
        if edge[0] == "wire":
            part["length"] += abs(edge[1][0] - edge[2][0]) + abs(edge[1][1] - edge[2][1])
    for point, root in part_of.items():
        for key, layer, box in sinks:
            if point[2] == layer and inside(box, point[0], point[1]):
                parts[root]["sinks"].add(key)

    def is_sink(point):
        return any(point[2] == layer and inside(box, point[0], point[1]) for _, layer, box in sinks)

    for root, part in parts.items():
        taken = set()
        pending = []
        for point in start:
            for number in links[point]:
                edge = edges[number]
                there = edge[2] if edge[1] == point else edge[1]
                if there not in start and part_of[there] == root:
                    taken.add(number)
                    pending.append(there)
        while pending:
            point = pending.pop()
            onward = [number for number in links[point] if number not in taken]
            if point in start or is_sink(point) or len(onward) > 1:
                continue
            if not onward:
                part["open"] = True
                continue
            taken.add(onward[0])
            edge = edges[onward[0]]
            pending.append(edge[2] if edge[1] == point else edge[1])
        # a wire that ends on neither a load nor a branch means that the graph missed a connection, so every
        # element of that part takes the part's whole charge
        part["edges"] = part["all"] if part["open"] else [edges[number] for number in sorted(taken)]
    groups = list(parts.values())
    if inner:
        # wire within the pin itself carries everything
        groups.append({"edges": [edges[number] for number in sorted(inner)], "sinks": None, "length": None,
                       "open": False})
    return groups


def spec_limit(edge, dbu):
    if edge[0] == "via":
        fail_if(edge[3] not in SPEC_CUTS, f"no limit for cut layer {edge[3]}")
        return SPEC_CUTS[edge[3]] * edge[4]
    fail_if(edge[3] not in SPEC_WIRES, f"no limit for layer {edge[3]}")
    up_to, fixed, density = SPEC_WIRES[edge[3]]
    width = edge[4] / dbu
    return fixed if width <= up_to else density * width


def lef_limit(edge, lef_limits, dbu):
    return lef_limits[edge[3]] * (edge[4] if edge[0] == "via" else edge[4] / dbu)


def describe(edge, dbu):
    if edge[0] == "via":
        return f"{edge[5]}, {edge[4]} cut{'s' if edge[4] > 1 else ''}"
    return f"{edge[3]} {edge[4] / dbu:.2f} um"


def read_swing(path):
    # share of the swing that the standard cells' transition time covers
    with open(path) as stream:
        text = stream.read(200000)
    found = {}
    for name in ("slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise",
                 "slew_upper_threshold_pct_fall", "slew_derate_from_library"):
        match = re.search(rf"^\s*{name}\s*:\s*([0-9.]+)\s*;", text, re.M)
        fail_if(not match, f"{path} gives no {name}")
        found[name] = float(match[1])
    fail_if(found["slew_derate_from_library"] != 1.0, f"{path} derates its transition times")
    rise = found["slew_upper_threshold_pct_rise"] - found["slew_lower_threshold_pct_rise"]
    fall = found["slew_upper_threshold_pct_fall"] - found["slew_lower_threshold_pct_fall"]
    fail_if(rise != fall or rise <= 0, f"{path} measures rise and fall between different thresholds")
    return rise / 100.0


def pulse(charge, rate, slew, swing):
    # a linear ramp through the transition's thresholds takes slew / swing for the whole swing, and its current
    # is taken as a triangle over that time, which has a higher rms than the ramp's own flat current
    base = slew / swing
    return charge * math.sqrt(4 * rate / (3 * base)), 2 * charge / base


# activity of make power-activity

def read_activity(path):
    fail_if(not os.path.isfile(path), f"missing activity {path}")
    density = {}
    window = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = re.match(r"^# scope (\S+) window ([0-9.]+) ns", line)
            if match:
                window = float(match[2])
                continue
            if line.startswith("net\t"):
                continue
            fields = line.split("\t")
            try:
                fail_if(len(fields) < 3, "")
                value = float(fields[1])
                fail_if(not math.isfinite(value) or value < 0, "")
            except (ValueError, CheckError):
                raise CheckError(f"{path}:{number}: unparsed line {line}")
            density[fields[0]] = value
    fail_if(window is None or window <= 0, f"{path} names no window")
    fail_if(not density, f"{path} has no nets")
    return density, window


def main():
    arguments = argparse.ArgumentParser(description="current density of the supply grid, clock nets and strongest "
                                        "data drivers of one level")
    arguments.add_argument("--level", required=True)
    arguments.add_argument("--db", required=True)
    arguments.add_argument("--lef", required=True)
    arguments.add_argument("--grid", nargs="+", required=True, help="NET=FILE, sign-off's ir/NET.current.csv")
    arguments.add_argument("--spef", required=True)
    arguments.add_argument("--liberty", nargs="+", required=True)
    arguments.add_argument("--sdc", required=True)
    arguments.add_argument("--activity", required=True)
    arguments.add_argument("--supply", type=float, required=True, help="volts")
    arguments.add_argument("--data", type=int, default=20)
    arguments.add_argument("--report", required=True)
    options = arguments.parse_args()

    started = time.time()
    lines = []
    try:
        run(options, lines)
        status = 0 if lines[-1].startswith("PASS ") else 1
    except CheckError as error:
        lines.append(f"FAIL em {options.level}: {error}")
        status = 1
    lines.append(f"em {options.level}: {time.time() - started:.0f} s")
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if re.match(r"^(PASS|FAIL|em) ", line):
            print(line)
    return status


def tcl(design, command):
    # a failing command only returns its message, so it is caught here
    code = design.evalTclString(f"set em_code [catch {{{command}}} em_message]")
    message = design.evalTclString("set em_message")
    fail_if(code != "0", f"{command.split()[0]}: {message}")
    return message


def run(options, lines):
    for path in [options.db, options.lef, options.spef, options.sdc] + options.liberty:
        fail_if(not os.path.isfile(path), f"missing {path}")
    lef_limits, kinds = read_lef_limits(options.lef)
    grids = {}
    for item in options.grid:
        net, _, path = item.partition("=")
        fail_if(net not in SUPPLY_NETS or not path, f"--grid takes VDD=FILE and VSS=FILE, not {item}")
        grids[net] = path
    fail_if(sorted(grids) != sorted(SUPPLY_NETS), "both VDD and VSS grid currents are needed")
    rows = {net: read_grid(path, kinds) for net, path in grids.items()}
    density, window = read_activity(options.activity)
    swing = read_swing(options.liberty[0])

    tech = Tech()
    design = Design(tech)
    design.readDb(options.db)
    block = design.getBlock()
    fail_if(block is None or block.getName() != options.level, f"{options.db} does not hold {options.level}")
    dbu = block.getDbUnitsPerMicron()

    out = lines.append
    out(f"em {options.level}")
    out(f"database {options.db}")
    out(f"limits of the supply grid: DCCURRENTDENSITY of {options.lef}")
    out("limits of signal nets: SG13G2 Process Specification, section 2.15 Maximum Current Densities")
    out("")

    # supply grid
    classes = collections.defaultdict(dict)
    out("Supply grid, sign-off's currents against the LEF")
    out(f"{'net':5} {'layer':10} {'current mA':>11} {'size':>16} {'limit mA':>9} {'ratio':>7}  where")
    unmatched_total = 0
    for net in SUPPLY_NETS:
        result = check_supply(block, net, rows[net], lef_limits, kinds, dbu)
        for layer, worst in sorted(result["worst"].items(), key=lambda item: list(lef_limits).index(item[0])):
            out(f"{net:5} {layer:10} {worst['current'] * 1e3:11.5f} {worst['size']:>16} {worst['limit']:9.3f} "
                f"{worst['ratio']:7.4f}  {worst['where']}")
            if worst["ratio"] > classes["supply"].get(layer, (-1,))[0]:
                classes["supply"][layer] = (worst["ratio"], f"{net} {worst['where']}")
        out(f"{net}: {len(rows[net])} rows from {grids[net]}, {len(result['unmatched'])} unmatched, "
            f"{result['vias']} vias of which {result['vias_without_rows']} carry no row")
        for number in result["unmatched"][:10]:
            out(f"  unmatched row {number} of {grids[net]}")
        unmatched_total += len(result["unmatched"])
    out("")

    # timing view for capacitance and transition
    for path in options.liberty:
        tcl(design, f"read_liberty {path}")
    tcl(design, f"read_sdc {options.sdc}")
    tcl(design, f"read_spef {options.spef}")
    annotation = tcl(design, "with_output_to_variable text { report_parasitic_annotation -report_unannotated }; "
                             "set text")
    fail_if(not re.search(r"Found \d+ unannotated drivers", annotation), f"no annotation report for {options.spef}")
    unannotated = {line.split()[0].replace("\\", "") for line in annotation.splitlines()
                   if line.strip() and not line.startswith("Found")}
    timing = Timing(design)
    corner = timing.getCorners()[0]
    unknown = []
    for master in {inst.getMaster().getName() for inst in block.getInsts()}:
        if tcl(design, f"get_full_name [get_lib_cells -quiet */{master}]") == "":
            unknown.append(master)
    signal_masters = {inst.getMaster().getName() for inst in block.getInsts()
                      if any(iterm.getNet() is not None and not iterm.getNet().isSpecial() for iterm in inst.getITerms())}
    unknown = sorted(set(unknown) & signal_masters)
    fail_if(unknown, f"no liberty cell for {', '.join(unknown[:5])}")

    clocks = {}
    text = tcl(design, "join [lmap clock [all_clocks] {concat [get_name $clock] [get_property $clock period] "
                       "[lmap source [get_property $clock sources] {get_full_name $source}]}] \\n")
    for line in text.splitlines():
        name, period, *sources = line.split()
        for source in sources:
            clocks[source] = (name, float(period) * 1e-9)
    fail_if(not clocks, f"no clock in {options.sdc}")

    # clock network from the clock ports
    role = {}
    clock_of = {}
    queue = []
    for port, clock in clocks.items():
        bterm = block.findBTerm(port)
        fail_if(bterm is None or bterm.getNet() is None, f"clock port {port} has no net")
        role[bterm.getNet().getName()] = "port"
        clock_of[bterm.getNet().getName()] = clock
        queue.append(bterm.getNet())
    stops = collections.Counter()
    while queue:
        net = queue.pop(0)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            output = None
            for pattern, inputs, outputs in FOLLOW:
                if pattern.match(master) and iterm.getMTerm().getName() in inputs:
                    for name in outputs:
                        candidate = inst.findITerm(name)
                        if candidate is not None and candidate.getNet() is not None:
                            output = candidate.getNet()
            if output is None:
                stops[master] += 1
                continue
            if output.getName() in role:
                continue
            name = inst.getName()
            if master.startswith("sg13g2_slgcp"):
                kind = "gate"
            elif name.startswith("clk_trunk_tap"):
                kind = "tap"
            elif name.startswith("clk_trunk_"):
                kind = "trunk"
            elif role[net.getName()] == "gate":
                kind = "gate driver"
            elif name.startswith(("delaybuf_", "clk_balance_")):
                kind = "balance"
            elif role[net.getName()] in ("port", "tap", "gate driver", "trunk", "balance"):
                kind = "root"
            else:
                kind = "tree"
            role[output.getName()] = kind
            clock_of[output.getName()] = clock_of[net.getName()]
            queue.append(output)

    # data nets by average current on the workload
    data = []
    missing = []
    constants = 0
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or name in role:
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        # the simulation starts tie cells' nets from x, which counts as one toggle
        if any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
               for iterm in net.getITerms()):
            constants += 1
            continue
        plain = name.replace("\\", "")
        if plain not in density:
            missing.append(plain)
            continue
        capacitance = timing.getNetCap(net, corner, timing.Max)
        data.append((capacitance * options.supply * density[plain] * 1e9, net))
    fail_if(missing, f"{len(missing)} nets have no activity in {options.activity}, such as {', '.join(missing[:3])}")
    data.sort(key=lambda item: -item[0])

    def driver_of(net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        fail_if(len(drivers) + len(ports) != 1, f"net {net.getName()} has {len(drivers) + len(ports)} drivers")
        if drivers:
            name = f"{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}".replace("\\", "")
            fail_if(name in unannotated, f"the driver {name} has no parasitics in {options.spef}")
            return drivers[0], pin_shapes(drivers[0])
        fail_if(ports[0].getName() in unannotated, f"the port {ports[0].getName()} has no parasitics in {options.spef}")
        boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for pin in ports[0].getBPins() for box in pin.getBoxes()]
        return None, boxes

    def transition(iterm, net):
        if iterm is None:
            iterm = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"][0]
        return timing.getPinSlew(iterm, timing.Min)

    def judge(net, kind, rate):
        iterm, sources = driver_of(net)
        sinks = []
        loads = {}
        for other in net.getITerms():
            if other != iterm:
                loads[other.getName()] = timing.getPortCap(other, corner, timing.Max)
                sinks.extend((other.getName(), layer, box) for layer, box in pin_shapes(other))
        for bterm in net.getBTerms():
            if bterm.getIoType() != "INPUT":
                loads[bterm.getName()] = None
                sinks.extend((bterm.getName(), box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                             for pin in bterm.getBPins() for box in pin.getBoxes())
        edges = wire_graph(net)
        fail_if(not edges, f"net {net.getName()} has no routing")
        capacitance = timing.getNetCap(net, corner, timing.Max)
        groups = first_wires(edges, sources, sinks)
        whole = groups is None
        if whole:
            groups = [{"edges": edges, "sinks": None, "length": None, "open": False}]

        # a part behind one of several wires from the pin takes its loads and its share of the wire by length.
        # a load that no part reaches, or an output port whose outside load is not known, goes to every part
        pins = sum(value for value in loads.values() if value is not None)
        wire = max(capacitance - pins, 0.0)
        total_length = sum(group["length"] for group in groups if group["length"] is not None)
        reached = set().union(*(group["sinks"] for group in groups if group["sinks"] is not None))
        shared = sum(value for key, value in loads.items() if key not in reached and value is not None)
        everything = len(groups) == 1 or any(value is None for value in loads.values())
        slew = transition(iterm, net)
        fail_if(not slew or slew <= 0, f"no transition time at the driver of {net.getName()}")
        charge = capacitance * options.supply
        average = charge * rate
        rms, peak = pulse(charge, rate, slew, swing)
        layers = {}
        worst = None
        lef_worst = 0.0
        for group in groups:
            if everything or group["sinks"] is None or total_length == 0:
                share = 1.0
            else:
                part = sum(loads[key] for key in group["sinks"]) + shared + wire * group["length"] / total_length
                share = min(part / capacitance, 1.0)
            for edge in group["edges"]:
                limit = spec_limit(edge, dbu)
                ratio = share * max(average, rms) * 1e3 / limit
                layers[edge[3]] = max(ratio, layers.get(edge[3], 0.0))
                lef_worst = max(lef_worst, share * max(average, rms) * 1e3 / lef_limit(edge, lef_limits, dbu))
                if worst is None or ratio > worst[0]:
                    worst = (ratio, share, limit, edge)
        ratio, share, limit, edge = worst
        return {"net": net.getName(), "kind": kind, "capacitance": capacitance, "rate": rate,
                "average": share * average, "rms": share * rms, "peak": share * peak, "slew": slew, "limit": limit,
                "where": describe(edge, dbu), "share": share, "wires": len(groups),
                "ratio_average": share * average * 1e3 / limit, "ratio_rms": share * rms * 1e3 / limit,
                "ratio": ratio, "layers": layers, "whole": whole, "lef": lef_worst,
                "open": any(group["open"] for group in groups),
                "unreached": 0 if whole else len([key for key in loads if key not in reached])}

    results = []
    for name, kind in role.items():
        net = block.findNet(name)
        if net.getWire() is None and kind == "port" and len(net.getITerms()) == 0:
            continue
        results.append(judge(net, kind, 2.0 / clock_of[name][1]))
    by_average = [net for _, net in data[:options.data]]
    ranked_rms = []
    for average, net in data:
        if average == 0:
            continue
        iterm, _ = driver_of(net)
        slew = transition(iterm, net)
        fail_if(not slew or slew <= 0, f"no transition time at the driver of {net.getName()}")
        rate = density[net.getName().replace("\\", "")] * 1e9
        charge = timing.getNetCap(net, corner, timing.Max) * options.supply
        ranked_rms.append((pulse(charge, rate, slew, swing)[0], net))
    ranked_rms.sort(key=lambda item: -item[0])
    chosen = by_average + [net for _, net in ranked_rms[:options.data] if net not in by_average]
    rest = [rms for rms, net in ranked_rms if net not in chosen] + [
        average for average, net in data if net not in chosen]
    for net in chosen:
        results.append(judge(net, "data", density[net.getName().replace("\\", "")] * 1e9))

    out(f"Signal nets at the typical corner: {options.supply} V, {options.spef}, {', '.join(options.liberty)}")
    out(f"clocks from {options.sdc} at two transitions a period: "
        + ", ".join(f"{name} {period * 1e9:g} ns" for name, period in sorted(set(clocks.values()))))
    out(f"data toggle rates from {options.activity} over {window:g} ns")
    out(f"{len(role)} clock nets, clock walk stops at " + ", ".join(f"{master} {count}"
                                                                    for master, count in sorted(stops.items())))
    out(f"data nets ranked {len(data)}, tie cell outputs left out {constants}, without activity {len(missing)}, "
        f"checked {len(chosen)} (the {options.data} "
        f"largest average and the {options.data} largest rms currents)")
    lowest = min(min(fixed for _, fixed, _ in SPEC_WIRES.values() if fixed > 0), min(SPEC_CUTS.values()))
    out(f"largest current of a data net not checked {max(rest, default=0) * 1e6:.2f} uA, at most "
        f"{max(rest, default=0) * 1e3 / lowest:.4f} of the lowest limit of any element ({lowest} mA)")
    out(f"average is C V times the toggle rate, rms takes each transition's current as a triangle over the driver's "
        f"transition time divided by {swing:g}, both against the average limit, peak not judged")
    out("")
    header = (f"{'class':12} {'net':48} {'C fF':>8} {'MHz':>7} {'slew ps':>7} {'wires':>5} {'share':>5} "
              f"{'avg uA':>8} {'rms uA':>8} {'peak uA':>8} {'element':>22} {'limit uA':>8} {'avg':>6} {'rms':>6}")
    order = ["port", "trunk", "tap", "balance", "gate", "gate driver", "root", "tree", "data"]
    shown = []
    for kind in order:
        group = sorted((result for result in results if result["kind"] == kind), key=lambda result: -result["ratio"])
        if kind in ("balance", "root", "tree", "data"):
            shown.extend(group[:options.data])
        else:
            shown.extend(group)
    out(header)
    for result in shown:
        out(f"{result['kind']:12} {result['net'][:48]:48} {result['capacitance'] * 1e15:8.1f} "
            f"{result['rate'] / 2e6:7.1f} {result['slew'] * 1e12:7.1f} {result['wires']:5d} {result['share']:5.2f} "
            f"{result['average'] * 1e6:8.2f} {result['rms'] * 1e6:8.2f} {result['peak'] * 1e6:8.1f} {result['where']:>22} "
            f"{result['limit'] * 1e3:8.0f} {result['ratio_average']:6.4f} {result['ratio_rms']:6.4f}"
            + ("  (whole net)" if result["whole"] else ""))
    out("MHz is half the toggle rate, the clock's frequency for a clock net. wires is the number of wires that "
        "leave the driver's pin, share the part of the net's charge that the worst element's wire carries, and "
        "the currents are that part's")
    whole = [result["net"] for result in results if result["whole"]]
    out(f"{len(whole)} nets judged whole because no wire starts in the driver's pin" +
        (f": {', '.join(whole[:5])}" if whole else ""))
    unreached = [result["net"] for result in results if result["unreached"]]
    out(f"{len(unreached)} nets with a load that the routing graph does not reach, whose load then counts in every "
        f"wire from the pin" + (f": {', '.join(unreached[:5])}" if unreached else ""))
    opened = [result["net"] for result in results if result["open"]]
    out(f"{len(opened)} nets with a wire from the pin that ends on neither a load nor a branch, judged whole behind "
        f"that wire" + (f": {', '.join(opened[:5])}" if opened else ""))
    for result in results:
        group = "data" if result["kind"] == "data" else "clock"
        for layer, ratio in result["layers"].items():
            if ratio > classes[group].get(layer, (-1,))[0]:
                classes[group][layer] = (ratio, result["net"])
    sharp = max(results, key=lambda result: result["ratio_rms"])
    out(f"with each transition's triangle only as wide as the transition time itself, rms currents rise by "
        f"{math.sqrt(1 / swing):.3f} and the worst would read {sharp['ratio_rms'] * math.sqrt(1 / swing):.4f} "
        f"({sharp['net']})")
    lef_result = max(results, key=lambda result: result["lef"])
    out(f"against the LEF's density times width instead, the worst signal element would read {lef_result['lef']:.4f} "
        f"({lef_result['net']})")
    out("")

    out("Worst ratio per layer and class")
    layers = [layer for layer in lef_limits if any(layer in classes[group] for group in classes)]
    out(f"{'layer':10} {'supply':>8} {'clock':>8} {'data':>8}")
    for layer in layers:
        out(f"{layer:10} " + " ".join(f"{classes[group][layer][0]:8.4f}" if layer in classes[group] else f"{'':>8}"
                                      for group in ("supply", "clock", "data")))
    verdict = []
    for group in ("supply", "clock", "data"):
        fail_if(not classes[group], f"no {group} element was checked")
        layer, (ratio, where) = max(classes[group].items(), key=lambda item: item[1][0])
        out(f"{group:6} worst {ratio:.4f} on {layer}, {where}")
        verdict.append((ratio, group, layer, where))
    out("")
    ratio, group, layer, where = max(verdict)
    fail_if(unmatched_total, f"{unmatched_total} rows of the grid currents match no shape of the database")
    if ratio > 1.0:
        out(f"FAIL em {options.level}: worst ratio {ratio:.4f} above 1.0 ({group}, {layer}, {where})")
    else:
        out(f"PASS em {options.level}: worst ratio {ratio:.4f} ({group}, {layer}, {where})")


if __name__ == "__main__":
    # openroad -python turns sys.exit into a traceback and status 1, so the status is given directly
    status = main()
    sys.stdout.flush()
    os._exit(status)
