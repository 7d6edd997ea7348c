#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_checks.py  Flat timing and port register clocks of the block
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MODES = ["func", "shift", "capture", "bist"]
CORNERS = ["SS", "FF"]

# The platform's library files, one per family and threshold voltage
FAMILIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
            "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]

SLACK = re.compile(r"^RESULT (\S+) (\S+) (setup|hold) wns (\S+) tns (\S+) failing (\d+)")
CLOCK = re.compile(r"^RESULT (\S+) (\S+) registers (\d+) insertion (\S+) (\S+) (\S+) spread (\S+) limit (\S+) at (\S+)")


class CheckError(Exception):
    pass


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def libraries(corner):
    folder = platform() / "lib/NLDM"
    found = [folder / ("asap7sc7p5t_" + family.format(vt=vt, corner=corner))
             for vt in ["RVT", "LVT", "SLVT"] for family in FAMILIES]
    found.append(folder / "fakeram_256x128.lib")
    missing = [str(f) for f in found if not f.is_file()]
    if missing:
        raise CheckError(f"no library {missing[0]}")
    return [str(f) for f in found]


def session(arguments, script, environment, log):
    command = [arguments.exe, "-no_init", "-threads", str(arguments.threads), "-exit", str(SCRIPTS / script)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=arguments.seconds).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} ran past {arguments.seconds} s, see {log}")
    text = Path(log).read_text()
    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error") or "ERROR" in line]
        raise CheckError(f"{script} stopped with status {status}: {errors[-1] if errors else 'see ' + str(log)}")
    return text


# ============================================================================
# Design: the top's netlist from its layout, and parasitics for each level
# ============================================================================

def prepare(arguments, work, levels):
    for path in [arguments.slice_netlist] + arguments.lefs.split():
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    layout = {"LEFS": arguments.lefs, "PLATFORM_DIR": str(platform())}
    design = {"SLICE_NETLIST": arguments.slice_netlist}

    # The top's netlist is written from its layout, so that it names what
    # the parasitics name.
    if "top" in levels:
        if not Path(arguments.top_def).is_file():
            raise CheckError(f"no file {arguments.top_def}")
        design["TOP_NETLIST"] = str(work / "mekong_sf.v")
        session(arguments, "netlist_from_def.tcl",
                dict(layout, DEF=arguments.top_def, VERILOG=design["TOP_NETLIST"]), work / "netlist.log")

    # Extracted where the level is routed, else estimated from its placement
    notes = []
    for level in levels:
        spef = getattr(arguments, f"{level}_spef")
        def_file = getattr(arguments, f"{level}_def")
        key = f"{level.upper()}_SPEF"
        if spef and Path(spef).is_file():
            design[key] = spef
            notes.append(f"{level} extracted ({Path(spef).name})")
            continue
        if not def_file or not Path(def_file).is_file():
            raise CheckError(f"the {level} has neither SPEF nor DEF")
        design[key] = str(work / f"{level}_estimate.spef")
        views = [arguments.slice_view] if level == "top" else []
        session(arguments, "estimate_parasitics.tcl",
                dict(layout, LIBS=" ".join(libraries("SS") + views), DEF=def_file,
                     RC_SCRIPT=getattr(arguments, f"{level}_rc"), SPEF=design[key]),
                work / f"{level}_estimate.log")
        notes.append(f"{level} estimated from {Path(def_file).name}")
    return design, notes


# ============================================================================
# Flat timing
# ============================================================================

def flat(arguments, work):
    design, notes = prepare(arguments, work, ["slice", "top"])
    results = {}
    for corner in CORNERS:
        for mode in MODES:
            text = session(arguments, "flat_timing.tcl",
                           dict(design, MODE=mode, CORNER=corner, LIBS=" ".join(libraries(corner)),
                                TREE=str(arguments.top_tree), REPORT=str(work / f"{mode}_{corner}.rpt")),
                           work / f"{mode}_{corner}.log")
            for match in filter(None, map(SLACK.match, text.splitlines())):
                results[match.group(1, 2, 3)] = (float(match[4]), float(match[5]), int(match[6]))

    print(f"{'mode':8} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
    failed = []
    worst = None
    for mode in MODES:
        for corner in CORNERS:
            for side in ["setup", "hold"]:
                if (mode, corner, side) not in results:
                    raise CheckError(f"no {side} result for {mode} at {corner}")
                wns, tns, count = results[(mode, corner, side)]
                print(f"{mode:8} {corner:6} {side:6} {wns:9.1f} {tns:11.1f} {count:8d}")
                if worst is None or wns < worst[0]:
                    worst = (wns, f"{side} {mode} {corner}")
                if wns < 0:
                    failed.append(f"{side} {mode} {corner} {wns:.1f} ps")

    clocks = "propagated" if arguments.top_tree else "ideal, since the top has no clock tree yet"
    figures = f"worst {worst[1]} {worst[0]:.1f} ps; parasitics {', '.join(notes)}; clocks {clocks}"
    if failed:
        return f"{len(failed)} of 16 negative ({'; '.join(failed[:3])}); {figures}", False
    return f"16 setup and hold results met, {figures}", True


# ============================================================================
# Port register clocks
# ============================================================================

def port_clocks(arguments, work):
    faults = []
    figures = []
    sources = []
    for level in ["slice", "top"]:
        stage = Path(getattr(arguments, f"{level}_def") or "none").name
        if not getattr(arguments, f"{level}_tree"):
            faults.append(f"{level}: clock tree missing, the latest layout is {stage}")
            continue
        design, notes = prepare(arguments, work, ["slice", "top"] if level == "top" else ["slice"])
        for corner in CORNERS:
            text = session(arguments, "port_clocks.tcl",
                           dict(design, LEVEL=level, MODE="func", CORNER=corner, LIBS=" ".join(libraries(corner)),
                                TREE="1"), work / f"{level}_{corner}.log")
            lines = list(filter(None, map(CLOCK.match, text.splitlines())))
            if not lines:
                raise CheckError(f"no port registers reported for the {level} at {corner}")
            for match in lines:
                clock, registers = match[1], int(match[3])
                low, mean, high, spread, limit = (float(match[i]) for i in range(4, 9))
                print(f"{level:6} {corner:3} {clock:8} {registers:5d} registers  insertion {low:7.1f} {mean:7.1f} "
                      f"{high:7.1f} ps  furthest {spread:5.1f} ps from the mean, limit {limit:.1f}")
                if spread > limit:
                    faults.append(f"{level} {clock} {corner} {spread:.1f} ps from the mean at {match[9]}, "
                                  f"limit {limit:.1f}")
                if clock == "clk":
                    figures.append(f"{level} clk {corner} insertion {mean:.0f} ps, spread {spread:.1f} ps")
        sources += [note for note in notes if note not in sources]
    figures.append(f"parasitics {', '.join(sources)}")
    if faults:
        return f"{'; '.join(faults)}; {'; '.join(figures)}", False
    return "; ".join(figures), True


# ============================================================================
# Figures: clk and axi_clk crossings, hold padding into the arbiters
# ============================================================================

PAIR = re.compile(r"^RESULT func (\S+) pair (\S+) (\S+) (setup|hold) slack (\S+) endpoints (\d+) at (\S+)")
BUFFERS = re.compile(r"^RESULT func (\S+) holdbuffers top (\d+) slices (\d+)")
PADDING = re.compile(r"^RESULT func (\S+) padding endpoints (\d+) of (\d+) worst (\S+) median (\S+) "
                     r"buffers_on_paths (\d+)")
ARRIVAL = re.compile(r"^RESULT func (\S+) arrival (\S+) (\S+) registers (\d+)")
HISTOGRAM = re.compile(r"^RESULT func (\S+) histogram (\S+) (\S+) (\d+)")


def figures(arguments, work):
    design, notes = prepare(arguments, work, ["slice", "top"])
    if not arguments.top_tree:
        raise CheckError("the top has no clock tree yet")
    pairs = {}
    padding = {}
    arrivals = {}
    for corner in CORNERS:
        text = session(arguments, "timing_figures.tcl",
                       dict(design, MODE="func", CORNER=corner, LIBS=" ".join(libraries(corner)), TREE="1",
                            REPORT=str(work / f"figures_{corner}.rpt")),
                       work / f"figures_{corner}.log")
        lines = text.splitlines()
        for match in filter(None, map(PAIR.match, lines)):
            pairs[(match[1], match[2], match[3], match[4])] = (float(match[5]), int(match[6]), match[7])
        for match in filter(None, map(ARRIVAL.match, lines)):
            arrivals[(match[1], match[2])] = (float(match[3]), int(match[4]))
        buffers = [match for match in map(BUFFERS.match, lines) if match]
        summary = [match for match in map(PADDING.match, lines) if match]
        histogram = [match for match in map(HISTOGRAM.match, lines) if match]
        if len(buffers) != 1 or len(summary) != 1 or not histogram:
            raise CheckError(f"no hold padding figures at {corner}, see {work / f'figures_{corner}.log'}")
        padding[corner] = (buffers[0], summary[0], histogram)

    print("clk and axi_clk crossings, func mode, worst slack in ps (endpoints)")
    for corner in CORNERS:
        for source, target in [("clk", "axi_clk"), ("axi_clk", "clk")]:
            row = []
            for side in ["setup", "hold"]:
                if (corner, source, target, side) not in pairs:
                    raise CheckError(f"no {side} figure from {source} to {target} at {corner}")
                slack, count, endpoint = pairs[(corner, source, target, side)]
                row.append(f"{side} {slack:7.1f} ({count:4d}) at {endpoint}")
            print(f"  {corner} {source:7} -> {target:7}  " + "  ".join(row))
    for corner in CORNERS:
        if (corner, "clk") not in arrivals or (corner, "axi_clk") not in arrivals:
            raise CheckError(f"no mean clock arrival at {corner}")
        (clk, clk_count), (axi, axi_count) = arrivals[(corner, "clk")], arrivals[(corner, "axi_clk")]
        print(f"  {corner} mean arrival at the top's registers: clk {clk:.1f} ps ({clk_count}), "
              f"axi_clk {axi:.1f} ps ({axi_count}), axi_clk {clk - axi:.1f} ps ahead")
    for corner in CORNERS:
        late = min(pairs[(corner, "clk", "axi_clk", "hold")][0], pairs[(corner, "axi_clk", "clk", "setup")][0])
        early = min(pairs[(corner, "clk", "axi_clk", "setup")][0], pairs[(corner, "axi_clk", "clk", "hold")][0])
        print(f"  {corner} skew tolerated at the pins: axi_clk up to {late:.1f} ps later than clk, "
              f"up to {early:.1f} ps earlier")

    for corner in CORNERS:
        buffers, summary, histogram = padding[corner]
        print(f"hold padding at {corner}: {buffers[2]} hold buffers at the top's level, {buffers[3]} in the slices; "
              f"{summary[2]} of the arbiters' {summary[3]} register data pins are reached from a slice "
              f"(worst hold slack {float(summary[4]):.1f} ps, median {float(summary[5]):.1f} ps, "
              f"{summary[6]} distinct hold buffers on their worst paths)")
        print("  hold slack ps   endpoints")
        for match in histogram:
            print(f"  {match[2]:>5} .. {match[3]:<5} {int(match[4]):6d}")
    return f"figures written; parasitics {', '.join(notes)}", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "port-clocks", "figures"])
    parser.add_argument("--exe", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", default="")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--slice-rc", required=True)
    parser.add_argument("--slice-tree", type=int, default=0)
    parser.add_argument("--slice-view", required=True)
    parser.add_argument("--top-def", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--top-rc", required=True)
    parser.add_argument("--top-tree", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        run = {"flat-timing": flat, "port-clocks": port_clocks, "figures": figures}[arguments.check]
        text, passed = run(arguments, work)
    except (CheckError, OSError) as error:
        text, passed = f"could not run: {error}", False
    print(f"{'PASS' if passed else 'FAIL'} {arguments.check}: {text}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
