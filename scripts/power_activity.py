#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6, "ms": 1e9, "s": 1e12}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """T0, T1, TC and TX of each net directly in scope, and the duration in ps"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    root = []
    stack = [root]
    for match in TOKEN.finditer(text):
        token = match[0]
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError(f"{path} has an unmatched bracket")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or not isinstance(root[0], list) or root[0][:1] != ["SAIFILE"]:
        raise ValueError(f"{path} is not one SAIFILE")

    header = {item[0]: " ".join(item[1:]) for item in root[0] if isinstance(item, list) and item
              and item[0] in ("DURATION", "TIMESCALE")}
    nets = {}
    wanted = scope.split(".")
    pending = [([], item) for item in root[0] if isinstance(item, list) and item[:1] == ["INSTANCE"]]
    while pending:
        parent, instance = pending.pop()
        names = [part for part in instance[1:] if isinstance(part, str)]
        here = parent + [unescape(names[-1].strip('"'))]
        if here != wanted[:len(here)]:
            continue
        for item in instance[1:]:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                pending.append((here, item))
            elif item[0] == "NET" and here == wanted:
                for net in item[1:]:
                    counts = {entry[0]: int(entry[1]) for entry in net[1:] if isinstance(entry, list)}
                    nets[unescape(net[0])] = counts

    if "DURATION" not in header or "TIMESCALE" not in header:
        raise ValueError(f"{path} has no DURATION or TIMESCALE")
    scale = re.fullmatch(r"(\d+)\s*([a-z]+)", header["TIMESCALE"].replace(" ", ""))
    if not scale or scale[2] not in UNITS_PS:
        raise ValueError(f"{path}: unknown TIMESCALE {header['TIMESCALE']}")
    tick_ps = int(scale[1]) * UNITS_PS[scale[2]]
    return nets, float(header["DURATION"]) * tick_ps, tick_ps


def main():
    arguments = argparse.ArgumentParser(description="net activity of one scope of a simulation's SAIF")
    arguments.add_argument("--saif", required=True)
    arguments.add_argument("--scope", required=True, help="dotted instance path, such as agnel_ed_tb.dut")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    try:
        nets, duration_ps, tick_ps = read_saif(options.saif, options.scope)
    except (OSError, ValueError) as error:
        print(f"power_activity: {error}")
        return 1
    if not nets:
        print(f"power_activity: no net of scope {options.scope} in {options.saif}")
        return 1

    # density in transitions per ns, duty as the share of time at 1
    with open(options.out, "w") as out:
        out.write(f"# scope {options.scope} window {duration_ps / 1000.0:.3f} ns from {options.saif}\n")
        out.write("net\tdensity\tduty\ttoggles\n")
        for name in sorted(nets):
            counts = nets[name]
            high = counts.get("T1", 0)
            low = counts.get("T0", 0)
            known = high + low
            duty = high / known if known else 0.0
            toggles = counts.get("TC", 0)
            out.write(f"{name}\t{toggles / (duration_ps / 1000.0):.9g}\t{duty:.6f}\t{toggles}\n")
    unknown = sum(1 for counts in nets.values() if counts.get("TX", 0) > 0)
    print(f"power_activity: {len(nets)} nets of {options.scope} over {duration_ps / 1000.0:.1f} ns, "
          f"{unknown} of them unknown for a time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
