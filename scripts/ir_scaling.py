#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_scaling.py  Static IR drop scaled to the heavier specified load
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# Specified loads and limits
MACRO_MW = 2.5
MACROS_PER_SLICE = 8
SLICES = 8
LOOKUPS_PER_CYCLE = 0.8
PORT_REQUESTS_PER_CYCLE = 2.0
LOAD_FACTOR = 1.25
SLICE_LIMIT_PCT = 0.5
TOP_LIMIT_PCT = 2.5
TOTAL_LIMIT_PCT = 3.0

WORKLOAD_LINE = re.compile(r"workload: (\d+) requests accepted in (\d+) cycles")
TOTAL_POWER = re.compile(r"Total power\s*:\s*(\S+)\s*W")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")


class CheckError(Exception):
    pass


def report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    return json.loads(path.read_text())


# A figure of one check, as {"value": ...} or a bare number
def figure(data, check, name, required=True):
    found = data.get("checks", {}).get(check, {}).get("figures", {}).get(name)
    if found is None:
        found = data.get("figures", {}).get(name)
    if isinstance(found, dict):
        found = found.get("value")
    if found is None:
        if required:
            raise CheckError(f"{data.get('name', 'the report')} has no {check} figure {name}")
        return 0.0
    return float(found)


# Requests per cycle of the workload run, from its bench log
def workload_rate(folder):
    for log in sorted(Path(folder, "bench").glob("run.*workload*.log")):
        match = WORKLOAD_LINE.search(log.read_text(errors="replace"))
        if match:
            return int(match[1]) / int(match[2])
    raise CheckError(f"no workload request count in {folder}/bench")


# The power that the IR analysis spread over the grid: its own log gives
# the total, and the report's power figure stands in where the log is gone.
def ir_power(folder, data):
    for log in sorted(Path(folder, "ir").glob("*.log")):
        match = TOTAL_POWER.search(log.read_text(errors="replace"))
        if match:
            return 1e3 * float(match[1])
    return figure(data, "power", "power_mw")


# The workload's power of each instance, split into what stays at any lookup
# rate (leakage, the clock tree, flops' clock pins, and the lanes, which the
# workload already toggles on every cycle) and what grows with it (logic and
# register outputs switching)
def power_split(folder):
    table = Path(folder, "power", "instances.tsv")
    if not table.is_file():
        raise CheckError(f"no instance power table {table}")
    lines = table.read_text().splitlines()
    columns = {title: index for index, title in enumerate(lines[0].split("\t"))}
    for title in ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        if title not in columns:
            raise CheckError(f"{table} has no column {title}")
    fixed = 0.0
    growing = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        name, cell = fields[columns["instance"]], fields[columns["cell"]]
        internal, switching, leakage = (1e3 * float(fields[columns[title]])
                                        for title in ["internal_w", "switching_w", "leakage_w"])
        if cell.startswith(("fakeram", "sf_slice")):
            continue
        fixed += leakage
        if name.startswith(("u_lane.", "clkbuf", "clkload")) or cell.startswith("ICG"):
            fixed += internal + switching
        elif SEQUENTIAL.match(cell):
            fixed += internal
            growing += switching
        else:
            growing += internal + switching
    return fixed, growing


def slice_loads(folder):
    data = report(folder)
    if data.get("checks", {}).get("ir", {}).get("status") is None:
        raise CheckError(f"{folder}/report.json has no ir check")
    drop = figure(data, "ir", "ir_drop_pct")
    power = ir_power(folder, data)
    fixed, growing = power_split(folder)
    rate = workload_rate(folder) / SLICES
    full_macros = MACROS_PER_SLICE * MACRO_MW

    # Full lookup scales what grows with the lookup rate from the workload's
    # rate to the specified one. BIST runs every macro, and its engines are
    # counted at the whole logic's workload power, far more than their own.
    lookup = full_macros + fixed + growing * max(1.0, LOOKUPS_PER_CYCLE / rate)
    bist = full_macros + fixed + growing
    print(f"slice: sign-off drop {drop:.3f}% at {power:.2f} mW; logic {fixed:.2f} mW fixed and {growing:.2f} mW "
          f"at {rate:.3f} lookups per cycle")
    print(f"slice: full lookup {lookup:.2f} mW, all-macro BIST {bist:.2f} mW")
    return dict(drop=drop, power=power, lookup=lookup, bist=bist)


def top_loads(folder, slice_figures, port_rate):
    data = report(folder)
    if data.get("checks", {}).get("ir", {}).get("status") is None:
        raise CheckError(f"{folder}/report.json has no ir check")
    drop = figure(data, "ir", "ir_drop_pct")
    power = ir_power(folder, data)
    fixed, growing = power_split(folder)

    # The top's own cells serve both ports, which deliver at most two
    # requests per cycle.
    lookup = SLICES * slice_figures["lookup"] + fixed + growing * max(1.0, PORT_REQUESTS_PER_CYCLE / port_rate)
    bist = SLICES * slice_figures["bist"] + fixed + growing
    print(f"top: sign-off drop {drop:.3f}% at {power:.2f} mW; own logic {fixed:.2f} mW fixed and {growing:.2f} mW "
          f"at {port_rate:.3f} requests per cycle")
    print(f"top: full lookup {lookup:.2f} mW, all-macro BIST {bist:.2f} mW")
    return dict(drop=drop, power=power, lookup=lookup, bist=bist)


def scaled(level, figures, limit):
    heavier = max(figures["lookup"], figures["bist"])
    kind = "full lookup" if figures["lookup"] >= figures["bist"] else "all-macro BIST"
    load = LOAD_FACTOR * heavier
    drop = figures["drop"] * load / figures["power"]
    print(f"{level}: {LOAD_FACTOR} x {kind} = {load:.2f} mW, {load / figures['power']:.2f} times the sign-off "
          f"power, drop {drop:.3f}% against {limit}%")
    return drop


def check(arguments):
    slice_figures = slice_loads(arguments.slice_report)
    slice_drop = scaled("slice", slice_figures, SLICE_LIMIT_PCT)
    faults = []
    if slice_drop > SLICE_LIMIT_PCT:
        faults.append(f"slice {slice_drop:.3f}% over {SLICE_LIMIT_PCT}%")
    text = f"slice {slice_drop:.3f}% (limit {SLICE_LIMIT_PCT}%)"

    try:
        top_figures = top_loads(arguments.top_report, slice_figures, workload_rate(arguments.slice_report))
    except CheckError as error:
        faults.append(f"top: {error}")
        return f"{'; '.join(faults)}; {text}", False
    top_drop = scaled("top", top_figures, TOP_LIMIT_PCT)
    total = slice_drop + top_drop
    if top_drop > TOP_LIMIT_PCT:
        faults.append(f"top {top_drop:.3f}% over {TOP_LIMIT_PCT}%")
    if total > TOTAL_LIMIT_PCT:
        faults.append(f"slice and top {total:.3f}% over {TOTAL_LIMIT_PCT}%")
    text += f", top {top_drop:.3f}% (limit {TOP_LIMIT_PCT}%), together {total:.3f}% (limit {TOTAL_LIMIT_PCT}%)"
    if faults:
        return f"{'; '.join(faults)}; {text}", False
    return text, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()
    try:
        text, passed = check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        text, passed = f"could not run: {error}", False
    print(f"{'PASS' if passed else 'FAIL'} ir-scaling: {text}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
