#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import CheckError

# Bits shifted past the longest chain, all of which must come out intact
MARGIN = 256


def described_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no scan description {path}")
    chains = {}
    for chain in json.loads(path.read_text())["chains"]:
        chains[int(chain["chain"])] = (int(chain["length"]), int(chain["inversion_parity"]))
    if not chains:
        raise CheckError(f"{path} describes no chain")
    return chains


def streams(path):
    found = {"in": {}, "out": {}}
    for line in Path(path).read_text().splitlines():
        direction, chain, bits = line.split()
        found[direction][int(chain)] = bits
    return found


# Shortest delay, and its inversion, at which the output repeats the input
def measure(sent, seen):
    cycles = len(sent)
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MARGIN // 2):
        if seen[delay:] == sent[:cycles - delay]:
            return delay, 0
        if seen[delay:] == flipped[:cycles - delay]:
            return delay, 1
    return None, None


def check(arguments):
    chains = described_chains(arguments.description)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    sources = [netlist_sim.SCRIPTS / "scan_shift_tb.sv"]
    sources.append(netlist_sim.map_netlist(arguments.netlist, work / "netlist.v"))
    defines = []
    if arguments.slice_netlist:
        sources.append(netlist_sim.map_netlist(arguments.slice_netlist, work / "slice.v"))
        defines.append("TOP_LEVEL")
    sources += netlist_sim.MACRO_MODELS + netlist_sim.kit_models()
    executable = netlist_sim.build(work / "model", "scan_shift_tb", sources, defines, arguments.jobs)

    cycles = max(length for length, parity in chains.values()) + MARGIN
    report = work / "streams.txt"
    report.unlink(missing_ok=True)
    status = netlist_sim.run(executable, [f"+cycles={cycles}", f"+report={report}", f"+seed={arguments.seed}"],
                             work / "sim.log", arguments.seconds)
    if status != 0 or not report.is_file():
        raise CheckError(f"the simulation stopped with status {status}, see {work / 'sim.log'}")

    found = streams(report)
    faults = []
    for chain, (length, parity) in sorted(chains.items()):
        if chain not in found["out"]:
            faults.append(f"chain {chain} has no scan_out")
            continue
        delay, inversion = measure(found["in"][chain], found["out"][chain])
        print(f"chain {chain}: described {length} flops, parity {parity}; shifted "
              + (f"{delay} flops, parity {inversion}" if delay else "nothing recognisable"))
        if (delay, inversion) != (length, parity):
            faults.append(f"chain {chain} " + (f"shifts {delay} flops at parity {inversion}" if delay
                                               else "passes no pattern") + f", described {length} at {parity}")
    lengths = [length for length, parity in chains.values()]
    if faults:
        return f"{'; '.join(faults)}", False
    return (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift {cycles} bits "
            f"with length and inversion as described"), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()
    try:
        text, passed = check(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        text, passed = str(error), False
    print(f"{'PASS' if passed else 'FAIL'} scan-shift {arguments.level}: {text} ({Path(arguments.netlist).name})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
