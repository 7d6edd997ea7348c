#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# exception_proof.py  Proof of the false path into the scan_last flops
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Library files by threshold voltage, as the cell names end (_R, _L, _SL)
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMBINATIONAL = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                 "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
SEQUENTIAL = "SEQ_{vt}_SS_nldm_220123.lib"

INSTANCE = re.compile(r"^ *(\S+) +(scan_last_\S*) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
CASE = re.compile(r"^set_case_analysis +([01]) +\[get_ports +(\w+)\]$")
SOURCE = re.compile(r"^source +(?:\[file join \$constraints +(\S+)\]|(/\S+))$")
MODEL = re.compile(r"^ +\\?(\S+) +-?\d+ +\S+ +([01x]+)$")
PROVEN = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"
SATISFIED = "SAT solving finished - model found:"


class CheckError(Exception):
    pass


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def library(name, vt):
    path = platform() / "lib/NLDM" / ("asap7sc7p5t_" + name.format(vt=vt))
    if not path.is_file():
        raise CheckError(f"no library {path}")
    return path


def yosys(arguments, script, log):
    try:
        with open(log, "w") as output:
            status = subprocess.run([arguments.exe, "-s", str(script)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.seconds).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script.name} ran past {arguments.seconds} s, see {log}")
    text = Path(log).read_text()
    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        raise CheckError(f"{script.name} stopped with status {status}: {errors[-1] if errors else 'see ' + str(log)}")
    return text


def sections(text):
    found = {}
    name = None
    for line in text.splitlines():
        if line.startswith("exception-proof "):
            name = line.split()[1]
            found[name] = []
        elif name:
            found[name].append(line)
    return found


def verdict(lines):
    if lines.count(PROVEN) == 1 and REFUTED not in lines:
        return True, {}
    if lines.count(REFUTED) != 1:
        raise CheckError("the proof ended undecided")
    return False, {match[1]: match[2] for match in map(MODEL.match, lines) if match}


# ============================================================================
# Mode constants
# ============================================================================

def case_analysis(folder, name):
    values = {}
    for line in (folder / name).read_text().splitlines():
        line = line.strip()
        if line.startswith("set_case_analysis"):
            match = CASE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {name}: {line}")
            values[match[2]] = match[1]
        elif line.startswith("source"):
            match = SOURCE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {name}: {line}")
            values.update(case_analysis(folder, match[1] or match[2]))
    return values


# ============================================================================
# Flops beside scan_out
# ============================================================================

def scan_last_flops(netlist):
    flops = {}
    for kind, name, body in INSTANCE.findall(Path(netlist).read_text()):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if not SCAN_FLOP.match(kind):
            if "SI" in pins or "SE" in pins:
                raise CheckError(f"{name} is a {kind}, not a scan flop")
            continue
        flops[name] = (kind, pins.get("SE", ""))
    if not flops:
        raise CheckError(f"no scan_last flops in {netlist}")
    return flops


def enable_nets(flops):
    nets = {}
    fixed = []
    for name, (_, net) in flops.items():
        if not net or "'" in net:
            if net != "1'b0":
                fixed.append(f"SE of {name} is {'tied to ' + net if net else 'open'}")
            continue
        nets.setdefault(net, []).append(name)
    return nets, fixed


# ============================================================================
# SE pins held low
# ============================================================================

def enable_proof(arguments, work, flops, nets, modes):
    # Registers, latches and the slices are read as boxes, so that their
    # outputs are free in the proof.
    lines = []
    for vt in THRESHOLDS.values():
        lines += [f"read_liberty {library(name, vt)}" for name in COMBINATIONAL]
        lines.append(f"read_liberty -lib {library(SEQUENTIAL, vt)}")
    lines += [f"read_liberty -lib {arguments.slice_view}",
              f"read_verilog {arguments.netlist}",
              "hierarchy -check -top mekong_sf",
              f"tee -o {work / 'flops.txt'} select -list c:scan_last_* t:SDF* %i"]

    # Cone of every SE pin, cut at registers, latches and macros
    lines += ["select -set enables c:scan_last_* t:SDF* %i %x:+[SE] c:scan_last_* %d",
              "flatten",
              "select -set cone @enables %cie*",
              "delete mekong_sf/c:* @cone %d"]

    proofs = " ".join(f"-prove {net} 0" for net in nets)
    shown = ",".join(nets)
    for mode, values in modes.items():
        constants = " ".join(f"-set {port} {value}" for port, value in sorted(values.items()))
        lines += [f"log exception-proof {mode}-inputs", f"sat {constants}"]
        if nets:
            lines += [f"log exception-proof {mode}", f"sat {constants} {proofs} -show {shown}"]
    script = work / "enable.ys"
    script.write_text("\n".join(lines) + "\n")
    found = sections(yosys(arguments, script, work / "enable.log"))

    listed = {line.split("/")[-1] for line in (work / "flops.txt").read_text().split()}
    if listed != set(flops):
        raise CheckError(f"the netlist reader found {len(listed)} scan_last flops and the parser {len(flops)}")
    results = {}
    for mode in modes:
        if not any(line.startswith(SATISFIED) for line in found.get(f"{mode}-inputs", [])):
            raise CheckError(f"the {mode} constants leave no input to prove on")
        if not nets:
            results[mode] = []
            continue
        held, model = verdict(found.get(mode, []))
        results[mode] = [] if held else sorted(
            flop for net, flops_on_net in nets.items() if model.get(net.lstrip("\\")) == "1" for flop in flops_on_net
        ) or ["an SE pin"]
    return results


# ============================================================================
# Next state of the scan flop with SE low
# ============================================================================

def cell_pins(text, kind):
    start = text.find(f"cell ({kind})")
    if start < 0:
        raise CheckError(f"no cell {kind} in its library")
    end = text.find("\n  cell (", start + 1)
    block = text[start:end if end > 0 else len(text)]
    pins = {}
    for match in re.finditer(r"\bpin *\((\w+)\) *\{", block):
        direction = re.search(r"direction *: *(\w+)", block[match.end():])
        pins[match[1]] = direction[1] if direction else ""
    return pins


def cell_proof(arguments, work, kinds):
    lines = []
    modules = []
    for kind in kinds:
        vt = THRESHOLDS[SCAN_FLOP.match(kind)[1]]
        path = library(SEQUENTIAL, vt)
        pins = cell_pins(path.read_text(), kind)
        outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
        if sorted(pin for pin, direction in pins.items() if direction == "input") != ["CLK", "D", "SE", "SI"] \
                or not outputs or set(outputs) - {"Q", "QN"}:
            raise CheckError(f"unexpected pins on {kind}: {', '.join(sorted(pins))}")

        # The flop against a plain register of D, SE tied low, SI free
        name = f"next_{kind}"
        expected = " & ".join(f"({pin} == {'!' if pin == 'QN' else ''}d_q)" for pin in outputs)
        connections = ", ".join(f".{pin}({pin})" for pin in outputs)
        (work / f"{name}.v").write_text(
            f"module {name} (input clk, input d, input si, output ok);\n"
            f"  wire {', '.join(outputs)};\n"
            f"  reg d_q;\n"
            f"  {kind} flop (.CLK(clk), .D(d), .SE(1'b0), .SI(si), {connections});\n"
            f"  always @(posedge clk) d_q <= d;\n"
            f"  assign ok = {expected};\n"
            f"endmodule\n")
        # The clock gates of the library have no function, so they are let through.
        lines += [f"read_liberty -ignore_miss_func {path}", f"read_verilog {work / (name + '.v')}"]
        modules.append((kind, name))
    lines += ["hierarchy -check", "proc", "flatten"]
    for kind, name in modules:
        lines += [f"log exception-proof {kind}", f"sat -seq 2 -prove-skip 1 -prove ok 1 -show-inputs {name}"]
    script = work / "next_state.ys"
    script.write_text("\n".join(lines) + "\n")
    found = sections(yosys(arguments, script, work / "next_state.log"))
    return [kind for kind in kinds if not verdict(found.get(kind, []))[0]]


# ============================================================================
# Verdict per mode
# ============================================================================

def check(arguments, work):
    if not Path(arguments.netlist).is_file():
        raise CheckError(f"no netlist {arguments.netlist}")
    if not Path(arguments.slice_view).is_file():
        raise CheckError(f"no slice view {arguments.slice_view}")
    folder = Path(arguments.constraints)
    modes = {mode: case_analysis(folder, f"{mode}.sdc") for mode in arguments.modes}
    for mode, values in modes.items():
        if values.get("scan_en") != "0":
            raise CheckError(f"{mode}.sdc does not hold scan_en at 0")

    flops = scan_last_flops(arguments.netlist)
    nets, fixed = enable_nets(flops)
    if fixed:
        return [(False, f"{mode}: {', '.join(fixed)}") for mode in modes]
    kinds = sorted({kind for kind, _ in flops.values()})
    dependent = cell_proof(arguments, work, kinds)
    raised = enable_proof(arguments, work, flops, nets, modes)

    verdicts = []
    for mode, values in modes.items():
        others = ", ".join(f"{port} {value}" for port, value in sorted(values.items()) if port != "scan_en")
        if raised[mode]:
            text = f"SE of {', '.join(raised[mode])} can be 1 while scan_en is 0 ({others})"
        elif dependent:
            text = f"with SE 0 the next state of {', '.join(dependent)} depends on SI"
        else:
            text = (f"{len(flops)} scan_last flops, SE is 0 whenever scan_en is 0 ({others}), "
                    f"next state independent of SI with SE 0 ({', '.join(kinds)})")
        verdicts.append((not raised[mode] and not dependent, f"{mode}: {text}"))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", default="yosys")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-view", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "bist"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        verdicts = check(arguments, work)
    except (CheckError, OSError) as error:
        verdicts = [(False, f"{mode}: could not run: {error}") for mode in arguments.modes]
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} exception-proof {text}")
    sys.exit(0 if all(passed for passed, _ in verdicts) else 1)


if __name__ == "__main__":
    main()
