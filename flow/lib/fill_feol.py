# usage: fill_feol.py GDS TOP XLO YLO XHI YHI OUTPUT, the area in um
#
# Activ and GatPoly fill by the kit's filler, which fills only inside a seal ring. A scratch copy of the layout gets a
# ring around the area and the kit's no-fill layers over every instance of the top cell, and the fill cells that the
# filler adds are then placed in the top cell of the real layout. Macros and partitions leave the copy, since the
# filler would otherwise flatten them.
import os
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

EDGE_SEAL = (39, 0)
NO_FILL = [(1, 23), (5, 23)]
FILL_LAYERS = {(1, 22), (5, 22)}
# the filler's own spacings to NWell, PWell:block and poly reach 1.5 um at most
MACRO_MARGIN = 1.5
RING_WIDTH = 10.0
EDGE_MARGIN = 1.0


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: fill_feol.py GDS TOP XLO YLO XHI YHI OUTPUT")
    gds, top_name = sys.argv[1:3]
    xlo, ylo, xhi, yhi = (float(value) for value in sys.argv[3:7])
    output = sys.argv[7]

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill_feol: no cell {top_name} in {gds}")
    dbu = layout.dbu

    # scratch copy: ring, no-fill boxes, macros out
    scratch = db.Layout()
    scratch.read(gds)
    scratch_top = scratch.cell(top_name)
    covered = db.Region()
    macros = []
    for instance in scratch_top.each_inst():
        name = instance.cell.name
        # vias and the streamed metal fill are wiring, not cells
        if name.upper().startswith("VIA") or name.endswith("_DEF_FILL"):
            continue
        box = instance.bbox()
        if not name.startswith("sg13g2_"):
            box = box.enlarged(int(MACRO_MARGIN / dbu), int(MACRO_MARGIN / dbu))
            macros.append(instance)
        covered.insert(box)
    covered.merge()
    for instance in macros:
        instance.delete()
    for cell in scratch.top_cells():
        if cell.cell_index() != scratch_top.cell_index():
            cell.prune_cell()
    for layer in NO_FILL:
        scratch_top.shapes(scratch.layer(*layer)).insert(covered)
    inner = db.Box(int(xlo / dbu), int(ylo / dbu), int(xhi / dbu), int(yhi / dbu)).enlarged(
        -int(EDGE_MARGIN / dbu), -int(EDGE_MARGIN / dbu))
    ring = db.Region(inner.enlarged(int(RING_WIDTH / dbu), int(RING_WIDTH / dbu))) - db.Region(inner)
    scratch_top.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)

    with tempfile.TemporaryDirectory() as folder:
        before = os.path.join(folder, "scratch.gds")
        after = os.path.join(folder, "filled.gds")
        scratch.write(before)
        kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
        environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "filler.py"),
                   "-rd", f"output_file={after}", "-rd", "no_metal", "-rd", "no_topmetal", before]
        subprocess.run(command, env=environment, check=True)
        filled = db.Layout()
        filled.read(after)

    # the fill cells' shapes, flat in the original top cell
    filled_top = filled.cell(top_name)
    known = {cell.name for cell in scratch.each_cell()}
    fill_cells = {}
    for cell in filled.each_cell():
        if cell.name in known:
            continue
        layers = {(filled.get_info(index).layer, filled.get_info(index).datatype): index
                  for index in filled.layer_indexes() if not cell.shapes(index).is_empty()}
        if not set(layers) <= FILL_LAYERS:
            sys.exit(f"fill_feol: cell {cell.name} from the filler holds layers {sorted(layers)}")
        fill_cells[cell.cell_index()] = layers
    targets = {layer: top.shapes(layout.layer(*layer)) for layer in FILL_LAYERS}
    count = 0
    for instance in filled_top.each_inst():
        if instance.cell_index not in fill_cells:
            continue
        for transformation in instance.cell_inst.each_trans():
            for layer, index in fill_cells[instance.cell_index].items():
                for shape in instance.cell.shapes(index).each():
                    targets[layer].insert(shape.polygon.transformed(transformation))
            count += 1
    if count == 0:
        sys.exit("fill_feol: the kit's filler placed no fill")
    layout.write(output)
    print(f"fill_feol: {count} fill cells in {top_name}, {len(macros)} macros kept out")


if __name__ == "__main__":
    main()
