#!/usr/bin/env python3
# usage: density_windows.py GDS TOP WORK REPORT
# every 800 um window's density per layer from the kit's density deck, which lists a window only when it breaks a
# rule: the deck runs with its window minimums at 100%, so that it lists every window with its ratio, and with its
# global minimums at 100% for the same reason. the real limits come from the kit's rule values
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

gds, top, work, report = sys.argv[1:5]
deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
limits = json.loads((deck / "sg13g2_tech_default.json").read_text())["drc_rules"]

WINDOW_RULES = {"AFil.g2": "Activ"} | {f"M{n}Fil.h": f"Metal{n}" for n in range(1, 6)}
GLOBAL_RULES = {"AFil.g": "Activ", "GFil.g": "GatPoly", "TM1.c": "TopMetal1", "TM2.c": "TopMetal2"} | {
    f"M{n}.j": f"Metal{n}" for n in range(1, 6)}
WINDOW_LIMITS = {"Activ": (limits["AFil_g2"], limits["AFil_g3"])} | {
    f"Metal{n}": (limits["MFil_h"], limits["MFil_k"]) for n in range(1, 6)}
GLOBAL_LIMITS = {"Activ": (limits["AFil_g"], limits["AFil_g1"]), "GatPoly": (limits["GFil_g"], None),
                 "TopMetal1": (limits["TM1_c"], limits["TM1_d"]), "TopMetal2": (limits["TM2_c"], limits["TM2_d"])} | {
    f"Metal{n}": (limits["M1_j" if n == 1 else "Mn_j"], limits["M1_k" if n == 1 else "Mn_k"]) for n in range(1, 6)}

work = Path(work).resolve()
gds = str(Path(gds).resolve())
work.mkdir(parents=True, exist_ok=True)
every = {key: 1.0 for key in ("AFil_g", "AFil_g2", "GFil_g", "M1_j", "Mn_j", "MFil_h", "TM1_c", "TM2_c")}
(work / "every_window.json").write_text(json.dumps({"drc_rules": every}))
lyrdb = work / "density.lyrdb"
command = ["klayout", "-b", "-r", str(deck / "density.drc"), "-rd", f"input={gds}", "-rd", f"topcell={top}",
           "-rd", f"report={lyrdb}", "-rd", f"log={work / 'density.log'}", "-rd", "threads=4",
           "-rd", f"drc_json={work / 'every_window.json'}"]
if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0 or not lyrdb.is_file():
    sys.exit(f"FAIL density windows {top}: the kit's density deck did not run (log {work / 'density.log'})")

ratios = {}
for item in ElementTree.parse(lyrdb).getroot().find("items").findall("item"):
    rule = item.find("category").text.strip("'")
    text = " ".join(value.text or "" for value in item.find("values").findall("value"))
    match = re.search(r"ratio_percent\s*:\s*([0-9.]+)", text)
    if rule in WINDOW_RULES or rule in GLOBAL_RULES:
        if not match:
            sys.exit(f"FAIL density windows {top}: unparsed item of {rule}")
        ratios.setdefault(rule, []).append(float(match.group(1)))

lines = [f"density of {top} ({gds}), kit's density deck, 800 um windows at 400 um steps",
         f"{'layer':10s} {'whole':>7s} {'limits':>13s} {'lowest':>7s} {'highest':>8s} {'windows':>8s} {'limits':>13s}"]
failed = []
for rule, layer in GLOBAL_RULES.items():
    if rule not in ratios:
        sys.exit(f"FAIL density windows {top}: the deck gave no figure for {rule}")
    whole = ratios[rule][0]
    low, high = GLOBAL_LIMITS[layer]
    window_rule = next((name for name, window_layer in WINDOW_RULES.items() if window_layer == layer), None)
    span = ""
    if window_rule:
        if window_rule not in ratios:
            sys.exit(f"FAIL density windows {top}: the deck listed no window for {window_rule}")
        values = ratios[window_rule]
        window_low, window_high = WINDOW_LIMITS[layer]
        span = (f"{min(values):7.2f} {max(values):8.2f} {len(values):8d} "
                f"{window_low * 100:5.1f} to {window_high * 100:4.1f}")
        if min(values) < window_low * 100 or max(values) > window_high * 100:
            failed.append(f"{layer} windows")
    limit_text = f"{low * 100:5.1f} to {high * 100:4.1f}" if high else f"at least {low * 100:4.1f}"
    lines.append(f"{layer:10s} {whole:7.2f} {limit_text:>13s} {span}")
    if whole < low * 100 or (high and whole > high * 100):
        failed.append(layer)
lines.append(f"{'FAIL' if failed else 'PASS'} density windows {top}" + (f": {', '.join(failed)}" if failed else ""))
Path(report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
