#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_summary.py  Cell counts and threshold shares from gatesyn reports
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

THRESHOLDS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def threshold(cell):
    for suffix, name in THRESHOLDS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def summary(folder):
    counts = {}
    for line in (folder / "cells.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and not fields[2].startswith("-"):
            if fields[2] != "cells":
                counts[fields[2]] = counts.get(fields[2], 0) + int(fields[0])

    cells = {name: number for name, number in counts.items() if threshold(name)}
    total = sum(cells.values())
    flops = sum(number for name, number in cells.items() if re.match(r"(DFF|SDF)", name))
    spare = sum(number for name, number in cells.items() if re.match(r"(BUF|TIE)", name))
    shares = {kind: sum(number for name, number in cells.items() if threshold(name) == kind) for kind in THRESHOLDS.values()}
    plain = {name: number for name, number in cells.items() if re.match(r"DFF(HQN|LQN)x", name)}
    unscanned = {name: number for name, number in cells.items() if re.match(r"DFF", name) and name not in plain}

    log = (folder / "synth.log").read_text()
    estimate = re.search(r"FLOW-04[012]\] (.*)", log)
    area = re.search(r"area ([\d.]+)", (folder / "area.txt").read_text())

    print(f"{folder.name}")
    print(f"  cells              {total:8d}")
    print(f"  without buffers    {total - spare:8d}")
    print(f"  flip-flops         {flops:8d}")
    print(f"  area (um2)         {float(area[1]) if area else 0:8.1f}")
    for kind, number in shares.items():
        print(f"  {kind:<18} {number:8d}  {100.0 * number / max(total, 1):5.1f}%")
    for name, number in sorted(unscanned.items()):
        print(f"  no scan twin       {number:8d}  {name}")
    print(f"  estimate           {estimate[1] if estimate else 'not found'}")


for argument in sys.argv[1:]:
    summary(Path(argument))
