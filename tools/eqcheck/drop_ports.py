#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py  Turns output ports of a netlist into wires
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: drop_ports.py IN.v OUT.v PORT..")
source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Module header
header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
ports = [port.strip() for port in header[1].split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"{source}: no port {', '.join(missing)}")
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declarations
for name in names:
    output = re.compile(rf"^(\s*)output\b([^;,]*?)\b{re.escape(name)}\s*;[ \t]*\n", re.M)
    if not output.search(text):
        sys.exit(f"{source}: {name} is declared in a form this script does not read")
    wire = re.search(rf"^\s*wire\b[^;]*?\b{re.escape(name)}\s*;", text, re.M)
    text = output.sub("" if wire else rf"\1wire\2{name};\n", text, count=1)

open(target, "w").write(text)
