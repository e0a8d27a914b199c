# ==========================================================================
# handoff_netlist.py   Netlist with supplies against the logic netlist
# ==========================================================================

# Usage: python3 flow/handoff_netlist.py LOGIC SUPPLIES BLOCK_LEF CELL_LEF...
# SUPPLIES must hold every instance of LOGIC with the same cell and signal
# connections, plus cells without signal pins, and connect every supply pin
# of every instance to a supply pin of the block's abstract. Prints one PASS
# or FAIL line for each check and exits with 1 if any fails.

import re
import sys
from collections import Counter

if len(sys.argv) < 5:
    sys.exit("usage: handoff_netlist.py LOGIC SUPPLIES BLOCK_LEF CELL_LEF...")
logic_path, supplies_path, block_lef = sys.argv[1:4]
cell_lefs = sys.argv[4:]
view_name = supplies_path.rsplit("/", 1)[-1]
failures = 0


def report(name, problems, summary):
    global failures
    if not problems:
        print(f"PASS  {name:<10} {view_name}: {summary}")
        return
    failures += 1
    shown = problems[:10] + ([f"and {len(problems) - 10} more"] if len(problems) > 10 else [])
    print(f"FAIL  {name:<10} {view_name}: {'; '.join(shown)}")


# --------------------------------------------------------------------------
# LEF pins
# --------------------------------------------------------------------------

# {macro: {pin: use}} with use SIGNAL, POWER, GROUND and so on.
def read_lef(path):
    macros, macro, pin = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = "SIGNAL"
            elif words[0] == "USE" and pin:
                macros[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


masters = {}
for path in cell_lefs:
    masters.update(read_lef(path))
block = read_lef(block_lef)
if len(block) != 1:
    sys.exit(f"handoff_netlist: {block_lef} holds {len(block)} macros, not one")
block_pins = next(iter(block.values()))
supply_nets = {pin: use for pin, use in block_pins.items() if use in ("POWER", "GROUND")}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


# Returns ({port}, {instance: (cell, {pin: connection})}).
def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    ports, instances = set(), {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            ports.update(name.strip() for name in re.sub(r"\[[^]]*\]", "", words[1]).split(","))
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"handoff_netlist: {path}: unreadable statement {statement[:80]}")
        cell, name, body = match.groups()
        connections = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            connections[pin] = "".join(connection.split())
        instances[name.strip()] = (cell, connections)
    return ports, instances


logic_ports, logic = read_netlist(logic_path)
supplied_ports, supplied = read_netlist(supplies_path)

# --------------------------------------------------------------------------
# Instances
# --------------------------------------------------------------------------

problems = []
for name, (cell, connections) in logic.items():
    if name not in supplied:
        problems.append(f"{name} is missing")
        continue
    other_cell, other_connections = supplied[name]
    signals = {pin: net for pin, net in other_connections.items()
               if masters.get(other_cell, {}).get(pin, "SIGNAL") not in ("POWER", "GROUND")}
    if other_cell != cell:
        problems.append(f"{name} is {other_cell}, not {cell}")
    elif signals != connections:
        problems.append(f"{name} has other signal connections")

added = Counter()
for name, (cell, connections) in supplied.items():
    if name in logic:
        continue
    pins = masters.get(cell)
    if pins is None or any(use not in ("POWER", "GROUND") for use in pins.values()):
        problems.append(f"{name} ({cell}) is not in the logic netlist and has signal pins")
    else:
        added[cell] += 1
extra = ", ".join(f"{count} {cell}" for cell, count in sorted(added.items())) or "no other cells"
report("instances", problems, f"the {len(logic)} instances of {logic_path.rsplit('/', 1)[-1]} "
       f"with their cells and signal connections, and {extra}")

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

problems = []
missing_ports = sorted(set(supply_nets) - supplied_ports)
if missing_ports:
    problems.append(f"no module port {', '.join(missing_ports)}")
if supplied_ports - set(supply_nets) != logic_ports:
    problems.append("signal ports differ from the logic netlist")
connected = 0
for name, (cell, connections) in supplied.items():
    pins = masters.get(cell)
    if pins is None:
        problems.append(f"{name}: no LEF for {cell}")
        continue
    for pin, use in pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        net = connections.get(pin)
        if net is None:
            problems.append(f"{name}/{pin} is not connected")
        elif supply_nets.get(net) != use:
            problems.append(f"{name}/{pin} ({use.lower()}) is on {net}")
        else:
            connected += 1
nets = " and ".join(f"{net} ({use.lower()})" for net, use in sorted(supply_nets.items()))
report("supplies", problems, f"{connected} supply pins of {len(supplied)} instances on {nets}")

sys.exit(1 if failures else 0)
