#!/usr/bin/env python3
"""Wire resistance and capacitance for the flow's estimates, fitted to the extraction of a routed build."""

import argparse
import heapq
import os
import re
import statistics
import sys
import textwrap
from pathlib import Path

STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PARTITION = "agnel_channel"
# nets shorter than this on the placement say nothing about detours
MIN_STEINER_UM = 1.0
DETOUR_BANDS = {"all": (MIN_STEINER_UM, float("inf")), "1-10 um": (1.0, 10.0), "10-50 um": (10.0, 50.0),
                "50-200 um": (50.0, 200.0), "200 um and over": (200.0, float("inf"))}
# load paths shorter than this carry mostly the pins' via stacks, which the estimate has no place for
MIN_PATH_UM = 100.0
# the estimate's zero-length links between a pin and its Steiner point
STUB_KOHM = 1e-6


class CalibrationError(Exception):
    pass


def fail(message):
    raise CalibrationError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def plain(name):
    return name.replace("\\", "")


def capacitance_scale(extract_tcl):
    match = re.search(r"^set capacitance_scale \{([^}]*)\}", read_text(extract_tcl), re.M)
    if not match:
        fail(f"no capacitance_scale in {extract_tcl}")
    words = match.group(1).split()
    scale = {corner: float(value) for corner, value in zip(words[::2], words[1::2])}
    if set(scale) != {"slow", "typ", "fast"}:
        fail(f"capacitance_scale in {extract_tcl} names {sorted(scale)}, not slow, typ and fast")
    return scale


# via definitions

def cut_of(layers, where):
    cuts = sorted({layer for layer in layers if layer in STACK and STACK.index(layer) % 2 == 1})
    if len(cuts) != 1:
        fail(f"{where}: no single cut layer in {layers}")
    return cuts[0]


def lef_vias(path):
    vias = {}
    name = None
    layers = []
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "VIA" and len(words) >= 2 and name is None:
            name, layers = words[1], []
        elif name is not None and keyword == "LAYER":
            layers.append(words[1].rstrip(";"))
        elif name is not None and keyword == "END" and len(words) >= 2 and words[1] == name:
            vias[name] = cut_of(layers, f"{path}, via {name}")
            name = None
    if not vias:
        fail(f"no via definition in {path}")
    return vias


# routed wires of a DEF, per net

class RoutedNet:
    def __init__(self, name, pins, use, rule):
        self.name = name
        self.pins = pins
        self.use = use
        self.rule = rule
        self.length = {}
        self.wide = 0.0
        self.vias = {}

    def total(self):
        return sum(self.length.values())


def statements(lines, start, section):
    text = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith(f"END {section}"):
            if text:
                fail(f"{section} ends inside a statement at line {number + 1}")
            return
        if not text and not line:
            continue
        text.append(line)
        if line.endswith(";"):
            yield number + 1, " ".join(text).split()
            text = []
    fail(f"no END {section}")


def closing(tokens, start, where):
    try:
        return tokens.index(")", start)
    except ValueError:
        fail(f"{where}: unclosed parenthesis")


def walk_path(tokens, net, vias, units, where):
    layer = tokens[0]
    if layer not in STACK:
        fail(f"{where}: unknown layer {layer}")
    wide = net.rule is not None
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            wide = False
            index += 1
        else:
            wide = wide and tokens[index] != "TAPERRULE"
            index += 2
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = closing(tokens, index, where)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                fail(f"{where}: point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                step = (abs(x - previous[0]) + abs(y - previous[1])) / units
                net.length[layer] = net.length.get(layer, 0.0) + step
                if wide:
                    net.wide += step
            previous = (x, y)
            index = end + 1
        elif token in ("RECT", "VIRTUAL"):
            end = closing(tokens, index, where)
            if token == "VIRTUAL":
                values = tokens[index + 2:end]
                previous = (int(values[0]), int(values[1]))
            index = end + 1
        elif token == "MASK":
            index += 2
        elif token in ORIENTS:
            index += 1
        else:
            if token not in vias:
                fail(f"{where}: unknown via {token}")
            cut = vias[token]
            net.vias[cut] = net.vias.get(cut, 0) + 1
            below, above = STACK[STACK.index(cut) - 1], STACK[STACK.index(cut) + 1]
            if layer not in (below, above):
                fail(f"{where}: via {token} on {layer}")
            layer = above if layer == below else below
            index += 1


def read_def(path, tech_vias):
    lines = read_text(path).splitlines()
    units = None
    vias = dict(tech_vias)
    masters = {}
    nets = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["VIAS"]:
            for where, tokens in statements(lines, number + 1, "VIAS"):
                layers = [tokens[i + 1] for i, token in enumerate(tokens[:-1]) if token in ("RECT", "POLYGON")]
                if "LAYERS" in tokens:
                    layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
                vias[tokens[1]] = cut_of(layers, f"{path}:{where}")
        elif words[:1] == ["COMPONENTS"]:
            for where, tokens in statements(lines, number + 1, "COMPONENTS"):
                masters[tokens[1]] = tokens[2]
        elif words[:1] == ["NETS"]:
            if units is None:
                fail(f"{path}: no UNITS ahead of NETS")
            for where, tokens in statements(lines, number + 1, "NETS"):
                net = parse_net(tokens, vias, units, f"{path}:{where}")
                nets[plain(net.name)] = net
    if not nets:
        fail(f"{path}: no NETS section")
    antennas = {plain(inst) for inst, master in masters.items() if "antenna" in master}
    return nets, antennas


def parse_net(tokens, vias, units, where):
    if tokens[0] != "-":
        fail(f"{where}: net statement starts with {tokens[0]}")
    name = tokens[1]
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = closing(tokens, index, where)
        owner, pin = tokens[index + 1], tokens[index + 2]
        pins.add(plain(pin) if owner == "PIN" else f"{plain(owner)}/{plain(pin)}")
        index = end + 1
    net = RoutedNet(name, pins, None, None)
    paths = []
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token != "+":
            fail(f"{where}: unexpected {token}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "USE":
            net.use = tokens[index]
            index += 1
        elif keyword == "NONDEFAULTRULE":
            net.rule = tokens[index]
            index += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            path = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                if tokens[index] == "NEW":
                    paths.append(path)
                    path = []
                else:
                    path.append(tokens[index])
                index += 1
            paths.append(path)
        else:
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
    for path in paths:
        if path:
            walk_path(path, net, vias, units, where)
    return net


# SPEF: each net's total capacitance in pF, resistance in ohm and pins

class SpefNet:
    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.res = 0.0
        self.pins = set()
        self.nodes = {}
        self.driver = None
        self.edges = []

    def path_resistance(self):
        """Resistance in ohm from the driver to each load pin."""
        if self.driver is None:
            return {}
        links = {}
        for first, second, value in self.edges:
            links.setdefault(first, []).append((second, value))
            links.setdefault(second, []).append((first, value))
        reached = {self.driver: 0.0}
        queue = [(0.0, self.driver)]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > reached[node]:
                continue
            for other, value in links.get(node, ()):
                if distance + value < reached.get(other, float("inf")):
                    reached[other] = distance + value
                    heapq.heappush(queue, (distance + value, other))
        return {pin: reached[node] for node, pin in self.nodes.items() if node != self.driver and node in reached}


def unit_value(words, units, where):
    if len(words) != 3 or words[2].upper() not in units:
        fail(f"{where}: unit line {' '.join(words)}")
    return float(words[1]) * units[words[2].upper()]


def read_spef(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None

    def name_of(token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in names:
                fail(f"{path}: unmapped name {token}")
            return names[token]
        return plain(token)

    def pin_of(token):
        owner, _, pin = token.rpartition(":")
        return f"{name_of(owner)}/{plain(pin)}"

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"
            if head == "*C_UNIT":
                cap_unit = unit_value(words, {"PF": 1.0, "FF": 1e-3}, where)
            elif head == "*R_UNIT":
                res_unit = unit_value(words, {"OHM": 1.0, "KOHM": 1e3}, where)
            elif head in ("*NAME_MAP", "*PORTS"):
                section = head
            elif net is None and section == "*NAME_MAP":
                if len(words) != 2 or not head[1:].isdigit():
                    fail(f"{where}: name map line {line.strip()}")
                names[head] = plain(words[1])
            elif head == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{where}: a net ahead of the unit lines")
                net = SpefNet(name_of(words[1]), float(words[2]) * cap_unit)
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net is None:
                    fail(f"{where}: *END outside a net")
                nets[net.name] = net
                net = None
            elif net is not None and section == "*CONN":
                if head not in ("*I", "*P") or len(words) < 3:
                    fail(f"{where}: connection {line.strip()}")
                pin = pin_of(words[1]) if head == "*I" else name_of(words[1])
                net.pins.add(pin)
                net.nodes[words[1]] = pin
                # a cell's output or an input port drives the net
                if (head, words[2]) in (("*I", "O"), ("*P", "I")):
                    net.driver = words[1]
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    fail(f"{where}: resistor {line.strip()}")
                value = float(words[3]) * res_unit
                net.edges.append((words[1], words[2], value))
                if value > STUB_KOHM * 1e3 or res_unit != 1e3:
                    net.res += value
            elif net is not None and section == "*CAP":
                if len(words) not in (3, 4):
                    fail(f"{where}: capacitor {line.strip()}")
            elif net is not None:
                fail(f"{where}: unexpected line in net {net.name}")
    if net is not None:
        fail(f"{path}: ends inside net {net.name}")
    if not nets:
        fail(f"{path}: no net")
    return nets


def steiner_lengths(path):
    """Each net's horizontal and vertical Steiner length, its pins and the path length to each load, in um."""
    lengths = {}
    for name, net in read_spef(path).items():
        # unit figures of flow/lib/calibrate_rc.tcl: C = h + 2 v and R = h + v, 1e-3 pF or kohm per um
        vertical = net.cap / 1e-3 - net.res
        horizontal = net.res - vertical
        lengths[name] = (max(horizontal, 0.0), max(vertical, 0.0), net.pins, net.path_resistance())
    return lengths


# least squares without negative coefficients

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(samples, features):
    """Coefficients of the features over (features, target) samples, their R2 and the sample count."""
    active = [f for f in features if any(sample.get(f, 0.0) > 0.0 for sample, _ in samples)]
    while active:
        normal = [[sum(s.get(a, 0.0) * s.get(b, 0.0) for s, _ in samples) for b in active] for a in active]
        right = [sum(s.get(a, 0.0) * t for s, t in samples) for a in active]
        result = solve(normal, right)
        if result is None:
            fail(f"singular fit over {active}")
        negative = [f for f, value in zip(active, result) if value < 0.0]
        if not negative:
            break
        active = [f for f in active if f not in negative]
    coefficients = dict(zip(active, result)) if active else {}
    residual = sum((t - sum(coefficients.get(f, 0.0) * s.get(f, 0.0) for f in coefficients)) ** 2
                   for s, t in samples)
    mean = statistics.fmean(t for _, t in samples)
    spread = sum((t - mean) ** 2 for _, t in samples)
    return coefficients, (1.0 - residual / spread) if spread > 0 else 0.0, len(samples)


def spread(values):
    values = sorted(values)
    if not values:
        fail("no value to summarize")

    def quantile(fraction):
        return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]

    return {"count": len(values), "median": statistics.median(values), "p10": quantile(0.1),
            "p90": quantile(0.9), "min": values[0], "max": values[-1]}


# figures of one level

def global_route_lengths(pattern):
    """Each net's global route length on Metal2 to Metal5 in um, from flow/lib/calibrate_rc.tcl's two passes."""
    first = read_spef(pattern.replace("{pass}", "1"))
    second = read_spef(pattern.replace("{pass}", "2"))
    lengths = {}
    for name, net in first.items():
        other = second.get(name)
        if other is None:
            fail(f"net {name} is in the first global route pass of {pattern} only")
        lengths[name] = {"Metal2": net.cap / 1e-3, "Metal3": net.res, "Metal4": other.cap / 1e-3,
                         "Metal5": other.res}
    return lengths


class Level:
    def __init__(self, name, results, steiner, global_route, tech_vias):
        self.name = name
        self.def_path = Path(results) / "6_final.def"
        self.spef_path = Path(results) / "6_final.typ.spef"
        self.steiner_path = Path(steiner)
        self.nets, self.antennas = read_def(self.def_path, tech_vias)
        self.extracted = read_spef(self.spef_path)
        self.steiner = steiner_lengths(self.steiner_path)
        self.global_route = global_route_lengths(global_route)
        self.routed = [net for net in self.nets.values() if net.use not in ("POWER", "GROUND") and net.total() > 0]
        missing = [net.name for net in self.routed if plain(net.name) not in self.extracted]
        if missing:
            fail(f"{self.spef_path} lacks {len(missing)} routed nets of {self.def_path}, {missing[0]} first")
        if not self.routed:
            fail(f"{self.def_path}: no routed net")

    def pins(self, pins):
        return frozenset(pin for pin in pins if pin.rpartition("/")[0] not in self.antennas)

    def samples(self, kind):
        for net in self.routed:
            if (net.use == "CLOCK") != (kind == "clock"):
                continue
            extracted = self.extracted[plain(net.name)]
            features = dict(net.length)
            features.update(net.vias)
            yield net, features, extracted.cap * 1e3, extracted.res

    def matched(self, kind):
        """Nets of the placement and of the routed database with the same pins, but antenna diodes."""
        pairs = []
        unmatched = 0
        for net, _, cap, res in self.samples(kind):
            placed = self.steiner.get(plain(net.name))
            if placed is None or self.pins(placed[2]) != self.pins(net.pins):
                unmatched += 1
                continue
            pairs.append((net, placed[0], placed[1], cap, res))
        return pairs, unmatched


def layer_fit(samples):
    features = ROUTING + CUTS
    cap, cap_r2, count = fit([(f, c) for _, f, c, _ in samples], features)
    res, res_r2, _ = fit([(f, r) for _, f, _, r in samples], features)
    return {"cap": cap, "cap_r2": cap_r2, "res": res, "res_r2": res_r2, "count": count}


def detours(pairs, low=MIN_STEINER_UM, high=float("inf")):
    ratios = []
    routed = steiner = 0.0
    for net, h, v, _, _ in pairs:
        if low <= h + v < high:
            ratios.append(net.total() / (h + v))
            routed += net.total()
            steiner += h + v
    if not ratios:
        return None
    summary = spread(ratios)
    summary["weighted"] = routed / steiner
    return summary


def path_samples(level, pairs):
    """Per load pin of the matched nets: Steiner path length in um and routed path resistance in ohm."""
    samples = []
    for net, _, _, _, _ in pairs:
        placed = level.steiner[plain(net.name)][3]
        routed = level.extracted[plain(net.name)].path_resistance()
        for pin, length in placed.items():
            if pin in routed and length >= MIN_STEINER_UM and pin.rpartition("/")[0] not in level.antennas:
                samples.append((length, routed[pin]))
    return samples


# slews and arrivals of flow/lib/calibrate_rc.tcl's pins mode

class PinRecord:
    __slots__ = ("name", "net", "kind", "cell", "direction", "slew", "arrival")

    def __init__(self, words):
        self.name = plain(words[0])
        self.net = plain(words[1])
        self.kind = words[2]
        self.cell = words[3]
        self.direction = words[4]
        self.slew = max(float(words[5]), float(words[6]))
        self.arrival = None if words[7] in ("", "INF", "-INF") else float(words[7])

    def drives(self):
        return (self.direction == "output") != (self.cell == "port")


def read_pins(path):
    pins = {}
    nets = {}
    source = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            source = line[1:].strip()
            continue
        words = line.split()
        if len(words) != 8:
            fail(f"{path}:{number}: {line}")
        try:
            record = PinRecord(words)
        except ValueError:
            fail(f"{path}:{number}: {line}")
        pins[record.name] = record
        if "antenna" not in record.cell:
            nets.setdefault(record.net, []).append(record)
    if not pins:
        fail(f"{path}: no pin")
    signatures = {net: tuple(sorted((pin.name, pin.cell, pin.drives()) for pin in members))
                  for net, members in nets.items()}
    return {"source": source, "pins": pins, "nets": nets, "signatures": signatures}


def unchanged(estimate, routed, pin):
    """A pin on a net with the same driver and loads in both databases."""
    other = routed["pins"].get(pin.name)
    return (other is not None and other.net == pin.net
            and estimate["signatures"].get(pin.net) == routed["signatures"].get(pin.net))


# derive: set_rc.tcl and the figures behind it

def through_origin(samples):
    denominator = sum(x * x for x, _ in samples)
    if not samples or denominator <= 0.0:
        fail("no sample for a fit through the origin")
    return sum(x * y for x, y in samples) / denominator


def level_figures(level):
    figures = {"name": level.name, "def": level.def_path, "spef": level.spef_path}
    for kind in ("signal", "clock"):
        samples = list(level.samples(kind))
        if not samples:
            fail(f"{level.def_path}: no routed {kind} net")
        pairs, unmatched = level.matched(kind)
        lengths = [(h + v, cap) for _, h, v, cap, _ in pairs if h + v >= MIN_STEINER_UM]
        paths = [(length, res) for length, res in path_samples(level, pairs) if length >= MIN_PATH_UM]
        routed_global = [(level.global_route[plain(net.name)], cap, net) for net, _, cap, _ in samples
                         if plain(net.name) in level.global_route]
        figures[kind] = {
            "samples": samples, "pairs": pairs, "lengths": lengths, "paths": paths, "global_route": routed_global,
            "matched": len(pairs), "unmatched": unmatched,
            "layers": layer_fit(samples),
            "detour": {band: detours(pairs, low, high) for band, (low, high) in DETOUR_BANDS.items()},
        }
    return figures


def pooled(figures, kind):
    samples = [sample for level in figures for sample in level[kind]["samples"]]
    wire_samples = [({layer: value for layer, value in features.items() if layer in ROUTING}, cap)
                    for _, features, cap, _ in samples]
    cap, cap_r2, count = fit(wire_samples, ROUTING)
    res, res_r2, _ = fit([(features, res) for _, features, _, res in samples], ROUTING + CUTS)
    lengths = [pair for level in figures for pair in level[kind]["lengths"]]
    paths = [pair for level in figures for pair in level[kind]["paths"]]
    # per um of global route: capacitance fitted to the global route's layer lengths, resistance per routed um
    # times the routed over global route length of the layer
    routed_samples = [sample for level in figures for sample in level[kind]["global_route"]]
    global_cap, global_cap_r2, global_count = fit([(lengths_of, cap) for lengths_of, cap, _ in routed_samples],
                                                     ROUTING[1:5])
    routed_total = {layer: sum(net.length.get(layer, 0.0) for net, _, _, _ in samples) for layer in ROUTING}
    global_total = {layer: sum(lengths_of.get(layer, 0.0) for lengths_of, _, _ in routed_samples) for layer in ROUTING}
    global_res = {layer: res[layer] * routed_total[layer] / global_total[layer]
                  for layer in ROUTING[1:5] if layer in res and global_total[layer] > 0.0}
    global_res.update({cut: res[cut] for cut in CUTS if cut in res})
    return {"layer_cap": cap, "layer_cap_r2": cap_r2, "layer_res": res, "layer_res_r2": res_r2, "nets": count,
            "cap": through_origin(lengths), "res": through_origin(paths), "lengths": len(lengths),
            "paths": len(paths), "global_cap": global_cap, "global_cap_r2": global_cap_r2,
            "global_res": global_res, "global_nets": global_count,
            "global_ratio": {layer: routed_total[layer] / global_total[layer]
                             for layer in ROUTING[1:5] if global_total[layer] > 0.0}}


def format_rc(value):
    return f"{value:.4E}"


def pooled_detour(figures, kind):
    routed = steiner = 0.0
    for level in figures:
        for net, h, v, _, _ in level[kind]["pairs"]:
            if h + v >= MIN_STEINER_UM:
                routed += net.total()
                steiner += h + v
    return routed / steiner


def rc_lines(corner, factor, signal, clock):
    option = f" -corner {corner}" if corner else ""
    layers = [layer for layer in ROUTING if layer in signal["global_cap"] and layer in signal["global_res"]]
    cuts = [cut for cut in CUTS if cut in signal["global_res"]]
    layer_lines = [f"set_layer_rc{option} -layer {layer} -resistance {format_rc(signal['global_res'][layer] * 1e-3)}"
                   f" -capacitance {format_rc(signal['global_cap'][layer] * 1e-3 * factor)}" for layer in layers]
    layer_lines += [f"set_layer_rc{option} -via {cut} -resistance {format_rc(signal['global_res'][cut] * 1e-3)}"
                    for cut in cuts]
    wire_lines = [f"set_wire_rc{option} -{kind} -resistance {format_rc(values['res'] * 1e-3)}"
                  f" -capacitance {format_rc(values['cap'] * 1e-3 * factor)}"
                  for kind, values in (("signal", signal), ("clock", clock))]
    return layer_lines, wire_lines


def comment(text):
    return ["# " + line for line in textwrap.wrap(text, 114)]


def write_set_rc(path, figures, signal, clock, scale, command, source):
    layer_lines, wire_lines = rc_lines(None, 1.0, signal, clock)
    lines = comment(f"generated by scripts/calibrate_rc.py ({command}), so regenerate it rather than edit it. "
                    f"figures from {source}: the extraction of each level's 6_final at the nominal corner against "
                    f"the Steiner lengths of its 4_cts.odb and the global route of its 5_1_grt.odb. resistance "
                    f"in kohm and capacitance in pF per um")
    lines += [""] + comment("layers and vias, for estimates from the global route: capacitance fitted to each net's "
                            "global route on the layer, resistance the extraction's per routed um times routed over "
                            "global route length of the layer. layers that carry no signal wire keep the technology "
                            "LEF's figures")
    lines += layer_lines
    lines += [""] + comment(f"wires for placement parasitics, per um of the placement's Steiner tree. the estimator "
                            f"has no detour of its own, so both figures carry it (routed over Steiner length "
                            f"{pooled_detour(figures, 'signal'):.3f} for signal and "
                            f"{pooled_detour(figures, 'clock'):.3f} for clock nets), and the resistance also "
                            f"carries the vias along each load's path, fitted over paths of {MIN_PATH_UM:.0f} um "
                            f"and more")
    lines += wire_lines
    lines += [""] + comment("the flow's slow and fast corners: the extraction scales capacitance "
                            "(flow/lib/extract.tcl)")
    for corner in ("slow", "fast"):
        layer_lines, wire_lines = rc_lines(corner, scale[corner], signal, clock)
        lines.append(f'if {{"{corner}" in [sta::scenes]}} {{')
        lines += ["  " + line for line in layer_lines + wire_lines]
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))) for row in rows)


def derive_report(figures, signal, clock):
    out = []
    for kind, values in (("signal", signal), ("clock", clock)):
        out.append(f"{kind} nets, per layer, per um of routed wire (fF/um, ohm/um, ohm a via)")
        rows = [["level", "nets"] + [layer for layer in ROUTING[1:5]] + ["R " + layer for layer in ROUTING[1:5]]
                + ["R " + cut for cut in CUTS[:4]] + ["R2 C", "R2 R"]]
        for level in figures:
            fitted = level[kind]["layers"]
            rows.append([level["name"], fitted["count"]]
                        + [f"{fitted['cap'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]]
                        + [f"{fitted['res'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]]
                        + [f"{fitted['res'].get(cut, 0.0):.2f}" for cut in CUTS[:4]]
                        + [f"{fitted['cap_r2']:.3f}", f"{fitted['res_r2']:.4f}"])
        rows.append(["pooled, wire only", values["nets"]]
                    + [f"{values['layer_cap'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]]
                    + [f"{values['layer_res'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]]
                    + [f"{values['layer_res'].get(cut, 0.0):.2f}" for cut in CUTS[:4]]
                    + [f"{values['layer_cap_r2']:.3f}", f"{values['layer_res_r2']:.4f}"])
        out += [table(rows), ""]
        out.append(f"{kind} nets, per um of global route (fF/um, ohm/um), {values['global_nets']} nets")
        rows = [["figure"] + list(ROUTING[1:5]),
                ["routed over global route length"] + [f"{values['global_ratio'].get(layer, 0.0):.3f}"
                                                       for layer in ROUTING[1:5]],
                ["C fitted"] + [f"{values['global_cap'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]],
                ["R"] + [f"{values['global_res'].get(layer, 0.0):.4f}" for layer in ROUTING[1:5]]]
        out += [table(rows), f"R2 of the capacitance fit {values['global_cap_r2']:.3f}", ""]

    out.append("clock nets by wire rule, sums over the level's nets (fF and ohm per um of routed wire, vias included)")
    rows = [["level", "rule", "nets", "routed um", "on the rule", "C fF/um", "R ohm/um"]]
    for level in figures:
        rules = {}
        for net, _, cap, res in level["clock"]["samples"]:
            rules.setdefault(net.rule or "default", []).append((net, cap, res))
        for rule, members in sorted(rules.items()):
            length = sum(net.total() for net, _, _ in members)
            rows.append([level["name"], rule, len(members), f"{length:.0f}",
                         f"{sum(net.wide for net, _, _ in members) / length:.3f}",
                         f"{sum(cap for _, cap, _ in members) / length:.4f}",
                         f"{sum(res for _, _, res in members) / length:.4f}"])
    out += [table(rows), ""]

    out.append("routed over Steiner length, per net (nets of the same pins in 4_cts and 6_final)")
    rows = [["level", "kind", "band", "count", "median", "p10", "p90", "min", "max", "sum ratio"]]
    for level in figures:
        for kind in ("signal", "clock"):
            for band, summary in level[kind]["detour"].items():
                if summary:
                    rows.append([level["name"], kind, band, summary["count"]]
                                + [f"{summary[key]:.3f}" for key in ("median", "p10", "p90", "min", "max", "weighted")])
    out += [table(rows), ""]

    out.append("per um of Steiner length: capacitance of the net (fF/um, nominal), resistance of each load's path"
               f" of {MIN_PATH_UM:.0f} um or more (ohm/um)")
    rows = [["level", "kind", "matched", "unmatched", "C fF/um", "paths", "R ohm/um"]]
    for level in figures:
        for kind in ("signal", "clock"):
            data = level[kind]
            rows.append([level["name"], kind, data["matched"], data["unmatched"],
                         f"{through_origin(data['lengths']):.4f}", len(data["paths"]),
                         f"{through_origin(data['paths']):.4f}" if data["paths"] else "none"])
    for kind, values in (("signal", signal), ("clock", clock)):
        rows.append(["pooled", kind, values["lengths"], "", f"{values['cap']:.4f}", values["paths"],
                     f"{values['res']:.4f}"])
    out += [table(rows), ""]
    return "\n".join(out)


def derive(arguments):
    for _, results, steiner, global_route in arguments.level:
        for path in (Path(results) / "6_final.def", Path(results) / "6_final.typ.spef", steiner,
                     global_route.replace("{pass}", "1"), global_route.replace("{pass}", "2")):
            if not Path(path).is_file():
                fail(f"no file {path}")
    scale = capacitance_scale(arguments.extract_tcl)
    tech_vias = lef_vias(arguments.tech_lef)
    figures = [level_figures(Level(name, results, steiner, global_route, tech_vias))
               for name, results, steiner, global_route in arguments.level]
    signal = pooled(figures, "signal")
    clock = pooled(figures, "clock")
    write_set_rc(arguments.out, figures, signal, clock, scale, arguments.command, arguments.source)
    report = derive_report(figures, signal, clock)
    Path(arguments.report).write_text(report)
    print(report)
    print(f"calibrate_rc: {arguments.out} and {arguments.report} written")


# compare: placement parasitics against the extraction, pin by pin

def ratio_row(label, values):
    if not values:
        return [label, 0, "none", "", "", "", ""]
    summary = spread(values)
    return [label, summary["count"]] + [f"{summary[key]:.3f}" for key in ("median", "p10", "p90", "min", "max")]


def data_pins(estimate, routed):
    return [pin for pin in estimate["pins"].values()
            if pin.kind == "SIGNAL" and not pin.drives() and "antenna" not in pin.cell
            and unchanged(estimate, routed, pin)]


def worst_load(records, net):
    loads = [pin for pin in records["nets"].get(net, []) if not pin.drives()]
    return max((pin.slew for pin in loads), default=None)


def compare_data(estimates, routed, count, limit, margin):
    rows = [["pins", "count", "median", "p10", "p90", "min", "max"]]
    notes = []
    for label, estimate in estimates.items():
        pins = data_pins(estimate, routed)
        if not pins:
            fail(f"no data pin of {estimate['source']} is on an unchanged net in {routed['source']}")
        by_routed = sorted(pins, key=lambda pin: -routed["pins"][pin.name].slew)[:count]
        by_estimate = sorted(pins, key=lambda pin: -pin.slew)[:count]
        over = [pin for pin in pins if routed["pins"][pin.name].slew > limit]
        repaired = [pin for pin in pins if pin.slew > limit * (1.0 - margin / 100.0)]
        for name, group in ((f"{label}: slowest {count} routed", by_routed),
                            (f"{label}: slowest {count} estimated", by_estimate),
                            (f"{label}: routed over {limit} ns", over),
                            (f"{label}: estimated over {limit * (1.0 - margin / 100.0):.3f} ns", repaired)):
            rows.append(ratio_row(name, [routed["pins"][pin.name].slew / pin.slew for pin in group]))
        clock_pins = [pin for pin in estimate["pins"].values()
                      if pin.kind == "CLOCK" and not pin.drives() and pin.cell.startswith("sg13g2")
                      and "antenna" not in pin.cell and unchanged(estimate, routed, pin)]
        rows.append(ratio_row(f"{label}: clock pins of cells", [routed["pins"][pin.name].slew / pin.slew
                                                                 for pin in clock_pins]))
        notes.append(f"{label}: {len(pins)} data pins on unchanged nets, slowest {count} routed "
                     f"{routed['pins'][by_routed[-1].name].slew:.3f} to {routed['pins'][by_routed[0].name].slew:.3f} ns, "
                     f"slowest {count} estimated {by_estimate[-1].slew:.3f} to {by_estimate[0].slew:.3f} ns")
    return rows, notes


def balance_stages(records):
    stages = {}
    for pin in records["pins"].values():
        if pin.kind != "CLOCK" or pin.direction != "input" or pin.cell == "port":
            continue
        drivers = [other for other in records["nets"].get(pin.net, []) if other.drives()]
        if len(drivers) != 1 or not drivers[0].name.startswith("clk_balance_") or pin.cell != PARTITION:
            continue
        stage = drivers[0].name.rpartition("/")[0]
        source = records["pins"].get(f"{stage}/A")
        if source is None or source.arrival is None or pin.arrival is None:
            fail(f"no arrival at {stage}/A or {pin.name} in {records['source']}")
        stages[pin.name] = (stage, source.arrival, pin.arrival)
    return stages


def compare_balance(estimates, routed_sets):
    reference = balance_stages(next(iter(routed_sets.values())))
    if not reference:
        return None
    labels = list(estimates) + list(routed_sets)
    found = {label: balance_stages(records) for label, records in {**estimates, **routed_sets}.items()}
    rows = [["partition pin", "stage"] + [f"{label} delay" for label in labels] + [f"{label} pin" for label in labels]]
    for pin, (stage, _, _) in sorted(reference.items()):
        row = [pin, stage]
        for label in labels:
            if pin not in found[label]:
                fail(f"no balance stage ahead of {pin} in {label}")
        row += [f"{found[label][pin][2] - found[label][pin][1]:.3f}" for label in labels]
        row += [f"{found[label][pin][2]:.3f}" for label in labels]
        rows.append(row)
    return rows


def partition_outputs(records):
    """Output pins of the hardened partitions on signal nets, and whether a buffer stands beside each."""
    outputs = {}
    for pin in records["pins"].values():
        if pin.kind == "SIGNAL" and pin.direction == "output" and pin.cell == PARTITION:
            buffers = [other for other in records["nets"].get(pin.net, [])
                       if other.name.startswith("partition_out_") and not other.drives()]
            outputs[pin.name] = buffers[0].name.rpartition("/")[0] if buffers else None
    return outputs


def compare_outputs(estimates, routed):
    outputs = partition_outputs(routed)
    if not outputs:
        return None
    rows = [["nets", "count", "median", "p10", "p90", "min", "max"]]
    notes = []
    for label, estimate in estimates.items():
        groups = {"buffered: partition pin": [], "buffered: buffer's loads": [],
                  "unbuffered: partition pin": [], "unbuffered: worst of pin and loads": []}
        routed_worst = []
        for name, buffer in sorted(outputs.items()):
            pin = estimate["pins"].get(name)
            if pin is None or not unchanged(estimate, routed, pin):
                continue
            routed_pin = routed["pins"][name].slew
            if buffer:
                groups["buffered: partition pin"].append(routed_pin / pin.slew)
                driven = routed["pins"].get(f"{buffer}/X")
                placed = estimate["pins"].get(f"{buffer}/X")
                if driven and placed and unchanged(estimate, routed, placed):
                    groups["buffered: buffer's loads"].append(
                        worst_load(routed, driven.net) / worst_load(estimate, placed.net))
            else:
                worst = max(routed_pin, worst_load(routed, pin.net) or 0.0)
                groups["unbuffered: partition pin"].append(routed_pin / pin.slew)
                groups["unbuffered: worst of pin and loads"].append(worst / pin.slew)
                routed_worst.append((worst, name, pin.slew))
        for group, values in groups.items():
            rows.append(ratio_row(f"{label}: {group}", values))
        if routed_worst:
            worst, name, placed = max(routed_worst)
            notes.append(f"{label}: unbuffered, worst routed {worst:.3f} ns on {name}, {placed:.3f} ns estimated")
    return rows, notes


def compare(arguments):
    estimates = {label: read_pins(path) for label, path in arguments.estimate}
    routed_sets = {label: read_pins(path) for label, path in arguments.routed}
    out = []
    for label, routed in routed_sets.items():
        out.append(f"data pins, routed ({label}: {routed['source']}) over placement parasitics, slow corner")
        rows, notes = compare_data(estimates, routed, arguments.count, arguments.limit, arguments.margin)
        out += [table(rows)] + notes + [""]
        result = compare_outputs(estimates, routed)
        if result:
            out.append(f"partition output nets, routed ({label}) over placement parasitics, slow corner")
            out += [table(result[0])] + result[1] + [""]
    rows = compare_balance(estimates, routed_sets)
    if rows:
        out.append("balance stages ahead of the partition clock pins: rising arrival at the pin less that at the "
                   "stage's input, and at the pin (ns, slow corner)")
        out += [table(rows), ""]
    for label, records in {**estimates, **routed_sets}.items():
        out.append(f"{label}: {records['source']}")
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"calibrate_rc: {arguments.report} written")


def compare_nets(arguments):
    extracted = read_spef(arguments.extracted)
    rows = [["estimate", "nets", "median", "p10", "p90", "min", "max", "sum ratio"]]
    for label, path in arguments.estimate:
        ratios = []
        routed = placed = 0.0
        for name, net in read_spef(path).items():
            other = extracted.get(name)
            if other is None or net.cap <= 0.0 or other.cap < arguments.min_cap * 1e-3:
                continue
            ratios.append(other.cap / net.cap)
            routed += other.cap
            placed += net.cap
        if not ratios:
            fail(f"no net of {path} over {arguments.min_cap} fF in {arguments.extracted}")
        summary = spread(ratios)
        rows.append([label, summary["count"]] + [f"{summary[key]:.3f}" for key in ("median", "p10", "p90", "min", "max")]
                    + [f"{routed / placed:.3f}"])
    out = [f"net capacitance, extracted ({arguments.extracted}) over estimated, nets of {arguments.min_cap} fF"
           " and more extracted", table(rows)]
    out += [f"{label}: {path}" for label, path in arguments.estimate]
    Path(arguments.report).write_text("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    derive_parser = commands.add_parser("derive", help="fit the figures and write set_rc.tcl")
    derive_parser.add_argument("--level", nargs=4, action="append", required=True,
                               metavar=("NAME", "RESULTS", "STEINER_SPEF", "GLOBAL_ROUTE_SPEF"),
                               help="a level's results folder (6_final.def, 6_final.typ.spef), the Steiner lengths "
                                    "of its 4_cts.odb and the global route lengths of its 5_1_grt.odb, from "
                                    "flow/lib/calibrate_rc.tcl")
    derive_parser.add_argument("--tech-lef", required=True)
    derive_parser.add_argument("--extract-tcl", required=True)
    derive_parser.add_argument("--out", required=True)
    derive_parser.add_argument("--report", required=True)
    derive_parser.add_argument("--command", default="make rc-calibration")
    derive_parser.add_argument("--source", required=True, help="the build that the figures come from, in words")
    compare_parser = commands.add_parser("compare", help="slews and clock arrivals, estimated against routed")
    compare_parser.add_argument("--estimate", nargs=2, action="append", required=True, metavar=("LABEL", "PINS"))
    compare_parser.add_argument("--routed", nargs=2, action="append", required=True, metavar=("LABEL", "PINS"))
    compare_parser.add_argument("--count", type=int, default=300)
    compare_parser.add_argument("--limit", type=float, default=0.75, help="data slew limit, ns")
    compare_parser.add_argument("--margin", type=float, default=50.0, help="repair margin after the tree, %%")
    compare_parser.add_argument("--report", required=True)
    nets_parser = commands.add_parser("nets", help="net capacitance of estimates against an extraction")
    nets_parser.add_argument("--estimate", nargs=2, action="append", required=True, metavar=("LABEL", "SPEF"))
    nets_parser.add_argument("--extracted", required=True)
    nets_parser.add_argument("--min-cap", type=float, default=10.0, help="fF")
    nets_parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"derive": derive, "compare": compare, "nets": compare_nets}[arguments.action](arguments)
    except (CalibrationError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"calibrate_rc: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
