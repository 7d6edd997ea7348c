# ----------------------------------------------------------------------------
# netlist_sim.py  Verilator builds of gate-level netlists
# ----------------------------------------------------------------------------

import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

# The kit's models give one threshold voltage, so every cell is read as RVT.
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L)\b")

KIT_COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
MACRO_MODELS = [ROOT / "tb/models/sf_fault_pkg.sv", ROOT / "tb/models/fakeram_256x128.sv"]


class CheckError(Exception):
    pass


def kit_models():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(home) / "platforms/asap7/verilog/stdcell"
    files = [folder / name for name in KIT_COMBINATIONAL]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CheckError(f"no cell models {' '.join(missing)}")
    return files + [SCRIPTS / "sequential_cells.v"]


WIRE = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\S+)(\s*\()", re.MULTILINE)


def map_netlist(source, target):
    source = Path(source)
    if not source.is_file():
        raise CheckError(f"no netlist {source}")
    text = VT_SUFFIX.sub(r"\1R", source.read_text())

    # A cell that shares its name with a net is renamed, since the
    # simulator keeps one name space for both.
    wires = set(WIRE.findall(text))
    text = INSTANCE.sub(lambda m: m[1] + (m[2] + "_cell" if m[2] in wires else m[2]) + m[3], text)
    target.write_text(text)
    return target


# One build for each set of sources, kept while they stay the same
def build(work, top, sources, defines=(), jobs=4, verilator="verilator"):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    for source in sources:
        digest.update(Path(source).read_bytes())
    for define in defines:
        digest.update(define.encode())
    stamp = work / "build.sha256"
    executable = work / "obj" / "sim"
    if executable.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return executable

    # Light optimization builds several times faster than the default and
    # still runs a shift of the whole top in seconds.
    command = [
        verilator, "--binary", "--timing", "-j", str(jobs),
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "--Mdir", str(work / "obj"), "--top-module", top, "-o", "sim",
    ]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    stamp.unlink(missing_ok=True)
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not executable.is_file():
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
        raise CheckError(f"the simulator build failed: {errors[0] if errors else 'see ' + str(work / 'build.log')}")
    stamp.write_text(digest.hexdigest())
    return executable


def run(executable, arguments, log, seconds):
    command = [str(executable), "+verilator+rand+reset+2"] + arguments
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {seconds} s")
    return status


# Netlist copy for another simulator: netlist_sim.py SOURCE TARGET
if __name__ == "__main__":
    map_netlist(sys.argv[1], Path(sys.argv[2]))
