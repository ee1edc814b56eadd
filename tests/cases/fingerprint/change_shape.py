#!/usr/bin/env python3
# usage: change_shape.py GDS TOP OUT LAYER/DATATYPE (--move DX,DY | --add LEFT,BOTTOM,RIGHT,TOP)
# moves the lowest, then leftmost rectangle of the top cell on one layer, or adds one rectangle there, on a new
# layer if need be (database units). KLayout writes the result, with its own library name and dates
import argparse
import sys

import klayout.db as db


def numbers(text, count):
    values = [int(value) for value in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"{text}: expected {count} numbers")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("layer")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", type=lambda text: numbers(text, 2))
    change.add_argument("--add", type=lambda text: numbers(text, 4))
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"change_shape: no cell {arguments.top} in {arguments.gds}")
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    shapes = top.shapes(layout.layer(layer, datatype))

    if arguments.add:
        shapes.insert(db.Box(*arguments.add))
    else:
        boxes = [shape for shape in shapes.each() if shape.is_box()]
        if not boxes:
            sys.exit(f"change_shape: no rectangle of {arguments.top} on {arguments.layer}")
        target = min(boxes, key=lambda shape: (shape.box.bottom, shape.box.left))
        shapes.transform(target, db.Trans(db.Vector(*arguments.move)))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
