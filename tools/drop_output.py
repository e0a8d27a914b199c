#!/usr/bin/env python3
# ==========================================================================
# drop_output.py  Copy of a netlist without one output port
# ==========================================================================
"""Usage: drop_output.py PORT NETLIST COPY

eqcheck compares only the outputs that both designs have, and the RTL's scan
outputs are tied low while the netlist's carry the chains. The port leaves the
header of the first module, and its declaration becomes a wire, so that the
cells that drive it stay connected.
"""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"drop_output.py: no module header in {source}")
names = [name.strip() for name in header[1].split(",")]
if port not in names:
    sys.exit(f"drop_output.py: {port} is not a port of the first module in {source}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
text, count = declaration.subn(lambda found: f"{found[1]}wire {found[2] or ''}{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_output.py: no output declaration of {port} in {source}")

open(target, "w").write(text)
