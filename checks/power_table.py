#!/usr/bin/env python3
# ==========================================================================
# power_table.py    Workload power by unit and cell class
# ==========================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict

from power_limits import macro_assumptions, read_configuration

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["flip-flop", "clock gate", "clock tree", "logic", "data buffer", "SRAM", "other"]
CLOCK_PORTS = ["clk_smp", "clk_reg"]
KIT_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_instances(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path} has the columns {lines[0].split(chr(9))}, not {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields: {line[:80]}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} holds a value that is not a number: {line[:80]}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number} holds a value that is not finite: {line[:80]}")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


# Cells on the clock network: traced from the clock ports through buffers,
# inverters and clock gates of the final netlist.
def clock_network_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    loads = defaultdict(list)
    outputs = {}
    count = 0
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if not master.startswith(KIT_PREFIX):
            continue
        count += 1
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(body)}
        cell = master[len(KIT_PREFIX):]
        if re.match(r"(clk)?(buf|inv|dlybuf|bufinv)", cell) or "dlclkp" in cell:
            source = pins.get("CLK") if "dlclkp" in cell else pins.get("A")
            target = pins.get("GCLK") if "dlclkp" in cell else pins.get("X", pins.get("Y"))
            if source and target:
                loads[source].append(name)
                outputs[name] = target
    if count == 0:
        fail(f"{path} holds no cell of the kit")
    clock_cells = set()
    nets = list(CLOCK_PORTS)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            if name in clock_cells:
                continue
            clock_cells.add(name)
            if outputs[name] not in seen:
                seen.add(outputs[name])
                nets.append(outputs[name])
    if not clock_cells:
        fail(f"no clock buffer is driven from {CLOCK_PORTS} in {path}")
    return clock_cells


# --------------------------------------------------------------------------
# Classes and units
# --------------------------------------------------------------------------

def cell_class(name, master, clock_cells):
    if master.startswith("sky130_sram_"):
        return "SRAM"
    cell = master[len(KIT_PREFIX):] if master.startswith(KIT_PREFIX) else master
    if "dlclkp" in cell:
        return "clock gate"
    if name in clock_cells:
        return "clock tree"
    if re.match(r"(s|e|se)?df", cell):
        return "flip-flop"
    if re.match(r"(fill|decap|tapvpwrvgnd|diode|conb)", cell):
        return "other"
    if re.match(r"(clk)?(buf|inv|dlybuf|dlygate|dlymetal|bufinv)", cell):
        return "data buffer"
    return "logic"


def unit_of(name, kind):
    if kind == "clock tree":
        return "clock tree"
    if "." not in name:
        return "top level"
    head = re.sub(r"\[\d+\]$", "[*]", name.split(".", 1)[0])
    return head if head.startswith(("u_", "g_")) else "top level"


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and cell class")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--report", help="report.json of the same run, for the total")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="assumed power of each SRAM")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw gives each master's assumed power")
    parser.add_argument("--run", default="", help="name of the run, for the title line")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    clock_cells = clock_network_cells(args.netlist)

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    macros = 0
    assumed_by_master = macro_assumptions(read_configuration(args.config)) if args.config else {}
    assumed = 0.0
    for name, master, internal, switching, leakage, total in rows:
        kind = cell_class(name, master, clock_cells)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        unit = unit_of(name, kind)
        by_unit[unit][kind] += total
        by_unit[unit]["total"] += total
        if kind == "flip-flop":
            flops[unit] += 1
        if kind == "SRAM":
            macros += 1
            if args.config and master not in assumed_by_master:
                fail(f"{args.config} assumes no power for {master}")
            assumed += assumed_by_master.get(master, args.macro_mw) * 1e-3
    if macros == 0:
        fail(f"{args.instances} holds no SRAM")

    cells_total = sum(entry[4] for entry in by_class.values())
    title = f"Workload power{' of ' + args.run if args.run else ''}, in mW"
    print(title)
    print("=" * len(title))
    print()
    if args.config:
        print(f".. Generated by checks/power_table.py from {args.instances}")
    else:
        print(".. Generated by checks/power_table.py from the sign-off's power/instances.tsv")
    print()
    print("By cell class. The SRAM row is the macro Liberty's clock and pin power;")
    if args.config:
        print(f"each of the {macros} SRAMs adds the assumed power of {args.config} on top.")
    else:
        print(f"the sign-off adds {args.macro_mw:g} mW for each of the {macros} SRAMs on top.")
    print()
    table = []
    for kind in CLASSES:
        count, internal, switching, leakage, total = by_class.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        table.append([kind, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total)])
    table.append(["all cells", len(rows), "", "", "", milliwatts(cells_total)])
    table.append([f"SRAMs assumed", macros, "", "", "", milliwatts(assumed)])
    table.append(["block", "", "", "", "", milliwatts(cells_total + assumed)])
    print(rst_table(["Class", "Cells", "Internal", "Switching", "Leakage", "Total"], table))
    print()

    print("By unit. Clock-tree cells form a unit of their own. Logic cells and")
    print("repair buffers carry no unit name in the flat netlist, so they count")
    print("at the top level; g_lane[*] are the four MAC lanes.")
    print()
    table = []
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["total"]):
        parts = by_unit[unit]
        table.append([unit, flops.get(unit, 0), milliwatts(parts["flip-flop"]), milliwatts(parts["clock gate"]),
                      milliwatts(parts["clock tree"]), milliwatts(parts["logic"] + parts["data buffer"]),
                      milliwatts(parts["SRAM"]), milliwatts(parts["other"]), milliwatts(parts["total"])])
    print(rst_table(["Unit", "Flops", "Flops mW", "Gates", "Tree", "Logic", "SRAM", "Other", "Total"], table))

    if args.report:
        try:
            with open(args.report) as handle:
                figure = json.load(handle)["figures"]["power_mw"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"no power_mw in {args.report}: {error}")
        block = (cells_total + assumed) * 1e3
        print()
        print(f"Sign-off power_mw {figure:.2f}; this table {block:.2f}.")
        if abs(block - figure) > 0.05:
            fail(f"the table's total {block:.2f} mW differs from the sign-off's {figure:.2f} mW")


if __name__ == "__main__":
    main()
