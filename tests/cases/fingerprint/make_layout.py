#!/usr/bin/env python3
# usage: make_layout.py OUT [--shuffled | --empty]
# writes a small GDS (top cell case_top) byte by byte, without KLayout. --shuffled writes the same shapes with
# another library name and dates, the cells and elements in reverse order and every boundary from another first
# point in the other direction. --empty writes case_top without any element
import argparse
import struct


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def text_record(kind, text):
    data = text.encode()
    return record(kind, 0x06, data + b"\0" * (len(data) % 2))


def shorts(kind, *values):
    return record(kind, 0x02, struct.pack(f">{len(values)}h", *values))


def points(pairs):
    return record(0x10, 0x03, struct.pack(f">{2 * len(pairs)}i", *[value for pair in pairs for value in pair]))


def real8(value):
    if value == 0:
        return bytes(8)
    sign = 0x80 if value < 0 else 0
    value = abs(value)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", ((sign | exponent) << 56) | int(round(value * 2 ** 56)))


def boundary(layer, datatype, corners, shuffled):
    if shuffled:
        corners = list(reversed(corners[2:] + corners[:2]))
    return [shorts(0x0D, layer), shorts(0x0E, datatype), points(corners + corners[:1])]


def box(layer, datatype, left, bottom, right, top, shuffled):
    return boundary(layer, datatype, [(left, bottom), (left, top), (right, top), (right, bottom)], shuffled)


def element(kind, body):
    return [record(kind, 0x00)] + body + [record(0x11, 0x00)]


def cells(shuffled):
    inverter = [
        element(0x08, box(1, 0, 0, 0, 1000, 2000, shuffled)),
        element(0x08, box(5, 0, 400, -200, 600, 2200, shuffled)),
        element(0x08, box(8, 0, 0, 0, 300, 1800, shuffled)),
        element(0x08, box(8, 0, 700, 200, 1000, 2000, shuffled)),
        element(0x08, box(8, 2, 700, 1200, 1000, 1800, shuffled)),
        element(0x08, box(31, 0, -200, 1000, 1200, 2400, shuffled)),
        element(0x0C, [shorts(0x0D, 8), shorts(0x16, 25), points([(850, 1500)]), text_record(0x19, "Y")]),
    ]
    via = [
        element(0x08, box(8, 0, -100, -100, 100, 100, shuffled)),
        element(0x08, box(19, 0, -50, -50, 50, 50, shuffled)),
        element(0x08, box(10, 0, -100, -150, 100, 150, shuffled)),
    ]
    mirrored = record(0x1A, 0x01, struct.pack(">H", 0x8000))
    turned = [record(0x1A, 0x01, struct.pack(">H", 0)), record(0x1C, 0x05, real8(90.0))]
    top = [
        element(0x08, box(189, 4, 0, 0, 20000, 20000, shuffled)),
        element(0x0A, [text_record(0x12, "cell_inv"), points([(1000, 1000)])]),
        element(0x0A, [text_record(0x12, "cell_inv"), mirrored, points([(3000, 6000)])]),
        element(0x0A, [text_record(0x12, "cell_inv")] + turned + [points([(8000, 1000)])]),
        element(0x0B, [text_record(0x12, "via12"), shorts(0x13, 2, 3),
                       points([(10000, 10000), (12000, 10000), (10000, 13000)])]),
        element(0x09, [shorts(0x0D, 10), shorts(0x0E, 0), record(0x0F, 0x03, struct.pack(">i", 200)),
                       points([(1000, 15000), (9000, 15000), (9000, 19000)])]),
        element(0x08, box(10, 0, 14000, 14000, 15000, 15000, shuffled)),
        element(0x08, box(10, 0, 16000, 14000, 17000, 15000, shuffled)),
        element(0x08, boundary(30, 0, [(14000, 2000), (14000, 6000), (15000, 6000), (15000, 3000), (18000, 3000),
                                       (18000, 2000)], shuffled)),
        element(0x08, box(19, 0, 16400, 14400, 16600, 14600, shuffled)),
        element(0x08, box(10, 22, 2000, 8000, 3000, 9000, shuffled)),
        element(0x08, box(10, 22, 4000, 8000, 5000, 9000, shuffled)),
        element(0x0C, [shorts(0x0D, 10), shorts(0x16, 25), points([(16500, 14500)]), text_record(0x19, "VDD")]),
    ]
    listed = [("cell_inv", inverter), ("via12", via), ("case_top", top)]
    if shuffled:
        return [(name, list(reversed(elements))) for name, elements in reversed(listed)]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    variant = parser.add_mutually_exclusive_group()
    variant.add_argument("--shuffled", action="store_true")
    variant.add_argument("--empty", action="store_true")
    arguments = parser.parse_args()

    date = (2024, 3, 1, 10, 0, 0) if arguments.shuffled else (2023, 11, 7, 16, 30, 5)
    stream = [shorts(0x00, 600), shorts(0x01, *(date * 2)),
              text_record(0x02, "other_lib" if arguments.shuffled else "case_lib"),
              record(0x03, 0x05, real8(1e-3) + real8(1e-9))]
    structures = [("case_top", [])] if arguments.empty else cells(arguments.shuffled)
    for name, elements in structures:
        stream += [shorts(0x05, *(date * 2)), text_record(0x06, name)]
        stream += [part for parts in elements for part in parts]
        stream.append(record(0x07, 0x00))
    stream.append(record(0x04, 0x00))
    with open(arguments.out, "wb") as output:
        output.write(b"".join(stream))


if __name__ == "__main__":
    main()
