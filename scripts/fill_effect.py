#!/usr/bin/env python3
# usage: fill_effect.py REPORTS_WITHOUT REPORTS_GROUNDED
# each figure of the clock report and the flat timing, without fill in the extraction and with the fill grounded
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(PASS|FAIL) (.+?)\s{2,}(-?[0-9.]+)(?: ns)?\s+limit (\S+ \S+)")
LOGS = ["clock_report.log"] + [f"flat_timing_{corner}_{mode}.log" for corner in ("slow", "fast")
                               for mode in ("func", "shift")]


def figures(folder):
    found = {}
    for name in LOGS:
        path = Path(folder) / name
        if not path.is_file():
            sys.exit(f"FAIL fill effect: no {path}")
        for line in path.read_text().splitlines():
            match = LINE.match(line)
            if match and not match.group(2).startswith("parasitics"):
                found[(name, match.group(2))] = (match.group(1), float(match.group(3)), match.group(4))
    if not found:
        sys.exit(f"FAIL fill effect: no figure in {folder}")
    return found


without, grounded = figures(sys.argv[1]), figures(sys.argv[2])
missing = sorted(set(without) ^ set(grounded))
if missing:
    sys.exit(f"FAIL fill effect: figures in one report set only: {missing[:3]}")
print(f"{'figure':46s} {'no fill':>9s} {'grounded':>9s} {'change':>8s}  limit")
failed = 0
for key in without:
    _, before, limit = without[key]
    verdict, after, _ = grounded[key]
    failed += verdict == "FAIL"
    print(f"{key[1]:46s} {before:9.3f} {after:9.3f} {after - before:+8.3f}  {limit}  {verdict}")
print(f"{'PASS' if failed == 0 else 'FAIL'} fill effect: {failed} targets missed with the fill grounded")
sys.exit(1 if failed else 0)
