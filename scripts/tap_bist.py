#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tap_bist.py  Memory BIST through the TAP on the block's netlists
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import CheckError


def check(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [netlist_sim.SCRIPTS / "tap_bist_tb.sv", netlist_sim.ROOT / "tb/sf_tap_master.sv",
               netlist_sim.map_netlist(arguments.netlist, work / "netlist.v"),
               netlist_sim.map_netlist(arguments.slice_netlist, work / "slice.v")]
    sources += netlist_sim.MACRO_MODELS + netlist_sim.kit_models()
    executable = netlist_sim.build(work / "model", "tap_bist_tb", sources, [], arguments.jobs)
    status = netlist_sim.run(executable, [f"+verilator+seed+{arguments.seed}"] + arguments.plusarg, work / "sim.log",
                             arguments.seconds)
    verdicts = [line for line in (work / "sim.log").read_text().splitlines()
                if line.startswith(("PASS tap-bist", "FAIL tap-bist"))]
    if status != 0 or len(verdicts) != 1:
        raise CheckError(f"the simulation stopped with status {status} and no verdict, see {work / 'sim.log'}")
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--plusarg", action="append", default=[])
    arguments = parser.parse_args()
    try:
        verdict = check(arguments)
    except (CheckError, OSError) as error:
        verdict = f"FAIL tap-bist: could not run: {error}"
    names = f"({Path(arguments.netlist).name}, {Path(arguments.slice_netlist).name})"
    print(f"{verdict} {names}")
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
