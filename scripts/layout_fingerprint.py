#!/usr/bin/env python3
# usage: layout_fingerprint.py write GDS TOP OUT [--source TEXT]
#        layout_fingerprint.py compare FILE_A FILE_B [--only LAYER,... | --except LAYER,...] [--all]
# a layer is a kit name (Metal2.filler for one datatype, Metal2 for all of them), a number (10) or a pair (10/22),
# or "instances"
import argparse
import hashlib
import json
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
CHUNK = 65536


def fail(message):
    print(f"FAIL fingerprint: {message}", file=sys.stderr)
    sys.exit(2)


def kit_layer_names(path):
    if not path:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set, so the kit's layer names cannot be read")
        path = os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and match and not re.search(r"\s", name):
            names[(int(match[1]), int(match[2]))] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def shape_key(shape):
    if shape.is_box():
        return "B" + str(shape.box)
    if shape.is_text():
        text = shape.text
        return f"T{text.x},{text.y} {json.dumps(text.string)}"
    if shape.is_path() and shape.path_width == 0:
        return "W" + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        if polygon.is_box():
            return "B" + str(polygon.bbox())
        return "P" + str(polygon)
    return None


def digest_of(lines):
    lines.sort()
    digest = hashlib.sha256()
    for start in range(0, len(lines), CHUNK):
        digest.update(("\n".join(lines[start:start + CHUNK]) + "\n").encode())
    return digest.hexdigest()


def write(arguments):
    started = time.time()
    names = kit_layer_names(arguments.layer_properties)
    if not os.path.isfile(arguments.gds):
        fail(f"no such GDS: {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"no cell {arguments.top} in {arguments.gds} (top cells: {tops})")
    cells = [top.cell_index()] + sorted(top.called_cells())
    cell_names = {index: layout.cell(index).name for index in range(layout.cells())}
    groups = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        groups.setdefault((info.layer, info.datatype), []).append(layer_index)

    # layers that each cell reaches, its own and its children's
    reach = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {key for key, indexes in groups.items() if any(not cell.shapes(index).is_empty() for index in indexes)}
        for child in cell.each_child_cell():
            layers |= reach[child]
        reach[cell_index] = layers

    placements = []
    for cell_index in cells:
        prefix = cell_names[cell_index] + "\tI"
        for instance in layout.cell(cell_index).each_inst():
            array = instance.cell_inst
            line = f"{prefix}{cell_names[array.cell_index]}\t{array.cplx_trans}"
            if array.is_regular_array():
                line += f"\t{array.a} {array.b} {array.na} {array.nb}"
            placements.append((line, reach[array.cell_index]))

    # each layer holds its shapes and the placements of every cell that reaches it, so that a moved cell shows on
    # the layers that it draws. one layer at a time to bound the memory
    records = []
    shape_total = 0
    for key, indexes in sorted(groups.items()):
        lines = []
        for layer_index in indexes:
            for cell_index in cells:
                prefix = cell_names[cell_index] + "\t"
                for shape in layout.cell(cell_index).shapes(layer_index).each():
                    shape_text = shape_key(shape)
                    if shape_text is None:
                        fail(f"{arguments.gds}: cell {cell_names[cell_index]}, layer {key[0]}/{key[1]}: "
                             f"shape of an unexpected kind ({shape})")
                    lines.append(prefix + shape_text)
        if not lines:
            continue
        shapes = len(lines)
        shape_total += shapes
        lines.extend(line for line, layers in placements if key in layers)
        name = names.get(key, "-")
        records.append(f"{name} {key[0]}/{key[1]} {shapes} {len(lines) - shapes} {digest_of(lines)}")
    if not records:
        fail(f"no shapes under {arguments.top} in {arguments.gds}")
    records.append(f"instances - 0 {len(placements)} {digest_of([line for line, layers in placements])}")

    source = f" ({arguments.source})" if arguments.source else ""
    header = f"# written by scripts/layout_fingerprint.py from {arguments.gds}{source}, top cell {arguments.top}"
    temporary = arguments.out + ".partial"
    with open(temporary, "w") as output:
        output.write("\n".join([header, f"dbu {layout.dbu:g}"] + records) + "\n")
    os.replace(temporary, arguments.out)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"fingerprint {arguments.top}: {len(records) - 1} layers, {shape_total} shapes, {len(placements)} "
          f"instances, {time.time() - started:.1f} s, {peak:.0f} MB peak, {arguments.out}")


def read_fingerprint(path):
    if not os.path.isfile(path):
        fail(f"no such fingerprint: {path}")
    entries = {}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            layer = re.fullmatch(r"(\S+) (\d+)/(\d+) (\d+) (\d+) ([0-9a-f]{64})", line)
            placements = re.fullmatch(r"instances - 0 (\d+) ([0-9a-f]{64})", line)
            units = re.fullmatch(r"dbu (\S+)", line)
            if placements:
                key, entry = "instances", ("instances", 0, int(placements[1]), placements[2])
            elif layer:
                key, entry = (int(layer[2]), int(layer[3])), (layer[1], int(layer[4]), int(layer[5]), layer[6])
            elif units and dbu is None:
                dbu = units[1]
                continue
            else:
                fail(f"{path}:{number}: unparsed line")
            if key in entries:
                fail(f"{path}:{number}: {line.split()[0]} appears twice")
            entries[key] = entry
    if dbu is None or "instances" not in entries or len(entries) < 2:
        fail(f"{path}: no database unit, no layer or no instance line")
    return dbu, entries


def selector(text, names):
    kit_base = {}
    for (layer, datatype), name in names.items():
        kit_base.setdefault(name.split(".")[0], set()).add(layer)
    kit_full = {name: key for key, name in names.items()}
    tests = []
    for item in text.split(","):
        item = item.strip()
        if item == "instances":
            tests.append((item, lambda key: key == "instances"))
        elif re.fullmatch(r"\d+", item):
            tests.append((item, lambda key, number=int(item): key != "instances" and key[0] == number))
        elif re.fullmatch(r"\d+/\d+", item):
            pair = tuple(int(part) for part in item.split("/"))
            tests.append((item, lambda key, pair=pair: key == pair))
        elif item in kit_full:
            tests.append((item, lambda key, pair=kit_full[item]: key == pair))
        elif item in kit_base:
            tests.append((item, lambda key, numbers=kit_base[item]: key != "instances" and key[0] in numbers))
        else:
            fail(f"unknown layer {item!r} (not a name in the kit's layer table, a number or a layer/datatype pair)")
    return tests


def label(key, first, second, names):
    if key == "instances":
        return "instances"
    name = (first or second)[0]
    if name == "-":
        name = names.get(key, "-")
    return f"{name} {key[0]}/{key[1]}"


def counts(key, entry):
    if key == "instances":
        return f"{entry[2]} placements"
    return f"{entry[1]} shapes and {entry[2]} placements"


def compare(arguments):
    dbu_a, first = read_fingerprint(arguments.first)
    dbu_b, second = read_fingerprint(arguments.second)
    selecting = arguments.only is not None or arguments.exclude is not None
    names = kit_layer_names(arguments.layer_properties) if selecting else {}
    keys = set(first) | set(second)

    # selection
    chosen = keys
    if selecting:
        tests = selector(arguments.only if arguments.only is not None else arguments.exclude, names)
        matched = {item: {key for key in keys if test(key)} for item, test in tests}
        if arguments.only is not None:
            unmatched = [item for item, found in matched.items() if not found]
            if unmatched:
                fail(f"--only {', '.join(unmatched)}: no such layer in either fingerprint")
            chosen = set().union(*matched.values())
        else:
            chosen = keys - set().union(*matched.values())
        if not chosen:
            fail("the selection leaves nothing to compare")

    print(f"A {arguments.first}")
    print(f"B {arguments.second}")
    differing = 0
    if dbu_a != dbu_b:
        print(f"DIFF dbu: {dbu_a} in A, {dbu_b} in B")
        differing += 1
    order = sorted(chosen, key=lambda key: (1, 0, 0) if key == "instances" else (0,) + key)
    for key in order:
        entry_a, entry_b = first.get(key), second.get(key)
        text = label(key, entry_a, entry_b, names)
        if entry_a is not None and entry_b is not None and entry_a[1:] == entry_b[1:]:
            if arguments.all:
                print(f"EQUAL {text}: {counts(key, entry_a)}")
            continue
        side_a = counts(key, entry_a) if entry_a else "missing"
        side_b = counts(key, entry_b) if entry_b else "missing"
        same = ", same counts, other content" if entry_a and entry_b and entry_a[1:3] == entry_b[1:3] else ""
        print(f"DIFF {text}: {side_a} in A, {side_b} in B{same}")
        differing += 1

    left_out = len(keys) - len(chosen)
    scope = f", {left_out} left out by the selection" if left_out else ""
    if differing:
        print(f"FAIL fingerprint: {differing} of {len(chosen)} entries differ{scope}")
        sys.exit(1)
    print(f"PASS fingerprint: {len(chosen)} entries equal{scope}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-properties", help="the kit's .lyp (default from PDK_ROOT)")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("gds")
    writer.add_argument("top")
    writer.add_argument("out")
    writer.add_argument("--source", help="a few words on where the GDS comes from, for the first line")
    comparer = modes.add_parser("compare")
    comparer.add_argument("first")
    comparer.add_argument("second")
    selection = comparer.add_mutually_exclusive_group()
    selection.add_argument("--only")
    selection.add_argument("--except", dest="exclude")
    comparer.add_argument("--all", action="store_true", help="list the equal entries too")
    arguments = parser.parse_args()
    if arguments.mode == "write":
        write(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
