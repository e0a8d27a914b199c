# ==========================================================================
# handoff_sdc.py   Plain hand-off SDC from two timed copies of a mode
# ==========================================================================

# Usage: python3 flow/handoff_sdc.py --mode MODE --config CONFIG --outline OUTLINE
#            --slow CORNER TIMED ARRIVALS --fast CORNER TIMED ARRIVALS OUTPUT
# TIMED is the timer's write_sdc of the project's constraints at a corner and
# ARRIVALS the clock arrival at their reference registers there.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--slow", nargs=3, required=True, metavar=("CORNER", "TIMED", "ARRIVALS"))
parser.add_argument("--fast", nargs=3, required=True, metavar=("CORNER", "TIMED", "ARRIVALS"))
parser.add_argument("output")
arguments = parser.parse_args()

WIDTH = 100


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def split_words(command):
    words, word, braces, brackets = [], "", 0, 0
    for char in command:
        if char.isspace() and not braces and not brackets:
            if word:
                words.append(word)
                word = ""
            continue
        word += char
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif char == "[" and not braces:
            brackets += 1
        elif char == "]" and not braces:
            brackets -= 1
    if braces or brackets:
        fail(f"unbalanced command: {command}")
    if word:
        words.append(word)
    return words


def read_commands(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    commands = []
    for line in text.split("\n"):
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(split_words(line))
    return commands


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[2] == "none":
                continue
            if len(words) != 10 or words[0] != "clock":
                fail(f"{path}: unreadable line {line.strip()}")
            fields = dict(zip(words[::2], words[1::2]))
            arrivals[fields["clock"]] = {
                "pin": fields["pin"],
                "mean": float(fields["mean"]),
                "early": float(fields["early"]),
                "late": float(fields["late"]),
            }
    return arrivals


# Objects as (query, [names]) pairs, from a word such as [get_pins {a}] or
# [list [get_cells {b}] [get_ports {c}]].
def objects(word):
    match = re.fullmatch(r"\[\s*(\w+)\s*(.*?)\s*\]", word, re.S)
    if not match:
        fail(f"no object query: {word}")
    query, body = match.groups()
    if query == "list":
        found = []
        for inner in split_words(body):
            found.extend(objects(inner))
        return found
    if query == "current_design" and not body:
        return [(query, [])]
    if not query.startswith("get_"):
        fail(f"unknown object query: {word}")
    names = []
    for name in split_words(body):
        names.extend(name[1:-1].split() if name.startswith("{") else [name])
    return [(query, names)]


# --------------------------------------------------------------------------
# Writing
# --------------------------------------------------------------------------

def plain_number(word):
    text = f"{round(float(word), 4):.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def query_atoms(found):
    by_query = {}
    for query, names in found:
        by_query.setdefault(query, []).extend(names)
    atoms = []
    for query, names in by_query.items():
        if not names:
            atoms.append([f"[{query}]"])
        elif len(names) == 1 and re.fullmatch(r"[\w]+", names[0]):
            atoms.append([f"[{query} {names[0]}]"])
        else:
            group = [f"[{query} {{{names[0]}"] + names[1:]
            group[-1] += "}]"
            atoms.append(group)
    if len(atoms) == 1:
        return atoms[0]
    flat = [atom for group in atoms for atom in group]
    flat[0] = "[list " + flat[0]
    flat[-1] += "]"
    return flat


def render(atoms):
    lines, line = [], ""
    for atom in atoms:
        if line and len(line) + 1 + len(atom) > WIDTH - 2:
            lines.append(line + " \\")
            line = "    " + atom
        else:
            line = f"{line} {atom}" if line else atom
    lines.append(line)
    return "\n".join(lines)


def render_command(words):
    atoms = []
    for word in words:
        if word.startswith("["):
            atoms.extend(query_atoms(objects(word)))
        elif re.fullmatch(r"-?[0-9]*\.[0-9]+", word):
            atoms.append(plain_number(word))
        else:
            atoms.append(word)
    return render(atoms)


# --------------------------------------------------------------------------
# Port delays
# --------------------------------------------------------------------------

FLAGS = {"-min", "-max", "-rise", "-fall", "-clock_fall", "-add_delay", "-level_sensitive",
         "-network_latency_included", "-source_latency_included"}


def parse_delay(words):
    delay = {"command": words[0], "flags": [], "clock": None, "reference": None}
    rest = iter(words[1:])
    for word in rest:
        if word == "-clock":
            delay["clock"] = objects(next(rest))[0][1][0]
        elif word == "-reference_pin":
            delay["reference"] = objects(next(rest))[0][1][0]
        elif word in FLAGS:
            delay["flags"].append(word)
        elif word.startswith("["):
            delay["ports"] = objects(word)
        elif re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word):
            delay["value"] = float(word)
        else:
            fail(f"unknown option {word} in {' '.join(words)}")
    if any(query != "get_ports" for query, names in delay["ports"]):
        fail(f"delay on an object other than a port: {' '.join(words)}")
    delay["ports"] = [name for query, names in delay["ports"] for name in names]
    return delay


def without_reference(words):
    if "-reference_pin" not in words:
        return words
    index = words.index("-reference_pin")
    return words[:index] + words[index + 2:]


# -max delays count from the slow corner's late arrival and -min delays
# from the fast corner's early arrival, at the register that the written
# constraints name as reference. A delay for both sides becomes two.
def resolve(slow_words, fast_words, slow_arrivals, fast_arrivals):
    resolved = []
    for side, words, arrivals, edge in (("-max", slow_words, slow_arrivals, "late"),
                                        ("-min", fast_words, fast_arrivals, "early")):
        delay = parse_delay(words)
        other = "-min" if side == "-max" else "-max"
        if side not in delay["flags"] and other in delay["flags"]:
            continue
        delay["flags"] = [side] + [flag for flag in delay["flags"] if flag not in ("-min", "-max", "-add_delay")]
        if delay["reference"] is not None:
            if "-clock_fall" in delay["flags"]:
                fail(f"delay from a falling edge with a reference pin: {' '.join(words)}")
            arrival = arrivals.get(delay["clock"])
            if arrival is None or arrival["pin"] != delay["reference"]:
                fail(f"reference pin {delay['reference']} is not the recorded one of {delay['clock']}")
            sign = 1.0 if delay["command"] == "set_input_delay" else -1.0
            delay["value"] += sign * arrival[edge]
        resolved.append(delay)
    return resolved


# --------------------------------------------------------------------------
# Timed copies
# --------------------------------------------------------------------------

slow_corner, slow_path, slow_arrivals_path = arguments.slow
fast_corner, fast_path, fast_arrivals_path = arguments.fast
slow_commands = read_commands(slow_path)
fast_commands = read_commands(fast_path)
slow_arrivals = read_arrivals(slow_arrivals_path)
fast_arrivals = read_arrivals(fast_arrivals_path)

# Both copies come from the same constraints, so they may differ only in
# the reference registers.
if len(slow_commands) != len(fast_commands):
    fail(f"{slow_path} and {fast_path} hold {len(slow_commands)} and {len(fast_commands)} commands")
for slow_words, fast_words in zip(slow_commands, fast_commands):
    if without_reference(slow_words) != without_reference(fast_words):
        fail(f"the corners differ beyond their reference registers:\n  {' '.join(slow_words)}\n  {' '.join(fast_words)}")

SECTIONS = {
    "clocks": {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
               "set_clock_transition", "set_propagated_clock"},
    "test": {"set_case_analysis", "set_disable_timing"},
    "environment": {"set_driving_cell", "set_load", "set_input_transition", "set_timing_derate",
                    "set_max_transition", "set_max_capacitance", "set_max_fanout"},
    "exceptions": {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                   "set_clock_groups"},
}

sections = {name: [] for name in SECTIONS}
propagated = []
clock_order = []
delays = []
grouped = {}
seen = set()
for slow_words, fast_words in zip(slow_commands, fast_commands):
    command = slow_words[0]
    if command == "current_design":
        continue
    if command in ("set_input_delay", "set_output_delay"):
        delays.extend(resolve(slow_words, fast_words, slow_arrivals, fast_arrivals))
        continue
    if command == "set_propagated_clock":
        propagated.extend(name for query, names in objects(slow_words[1]) for name in names)
        continue

    # A lib cell is matched in whichever library holds it, and a clock is
    # named by its query.
    words = [re.sub(r"get_lib_cells \{[^/{}]+/", "get_lib_cells {*/", word) for word in slow_words]
    if command.startswith("set_clock_") and not words[-1].startswith("["):
        words[-1] = f"[get_clocks {{{words[-1]}}}]"
    if command in ("create_clock", "create_generated_clock") and "-name" in words:
        clock_order.append(words[words.index("-name") + 1])

    # Port drivers and loads are joined into one command per value.
    if command in ("set_driving_cell", "set_load") and words[-1].startswith("[get_ports"):
        key = tuple(words[:-1])
        if key not in grouped:
            grouped[key] = []
            sections["environment"].append(("group", key))
        grouped[key].extend(objects(words[-1])[0][1])
        continue

    if tuple(words) in seen:
        continue
    seen.add(tuple(words))
    section = next((name for name, members in SECTIONS.items() if command in members), None)
    if section is None:
        fail(f"{command} has no place in the hand-off file")
    sections[section].append(("words", words))

# --------------------------------------------------------------------------
# Hand-off file
# --------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ruled(title):
    return ["", "# " + "-" * 74, f"# {title}", "# " + "-" * 74, ""]


output_name = arguments.output.rsplit("/", 1)[-1]
lines = [
    "# " + "=" * 74,
    f"# {output_name:<14} Hand-off constraints, mode {arguments.mode}, {arguments.outline} outline",
    "# " + "=" * 74,
    "",
    f"# Generated by flow/handoff_sdc.py from the {arguments.mode} mode of {arguments.config},",
    "# timed on the delivered netlist and parasitics. Change the project's",
    "# constraints, not this file.",
    "",
    "# Port budgets count from the clock's arrival at the block's registers. The",
    "# project's constraints take as reference the register nearest the mean",
    "# arrival of its clock, and the timer counts -max delays from that",
    "# register's late arrival and -min delays from its early one. This file",
    "# carries those arrivals as numbers. Every -max delay counts from the late",
    f"# arrival at {slow_corner} and every -min delay from the early arrival at",
    f"# {fast_corner}, so setup is timed as signed off at {slow_corner} and",
    f"# hold as signed off at {fast_corner}. An input delay is the budget plus",
    "# the arrival, and an output delay is the budget minus the arrival.",
    "#",
    f"# The -min delays are not valid at {slow_corner}, nor the -max delays at",
    f"# {fast_corner}, because the arrivals differ between the corners as listed",
    "# below. Time hold at the slow corner, setup at the fast one and the typical",
    "# corner with the project's constraints.",
    "#",
    "# Clock arrival in ns, with the mean over all registers of the clock:",
    "#",
    f"#   {'clock':<9}{'corner':<14}{'early':>8}{'late':>8}{'mean':>8}   reference register",
]
for corner, arrivals in ((slow_corner, slow_arrivals), (fast_corner, fast_arrivals)):
    for clock, arrival in arrivals.items():
        lines.append(f"#   {clock:<9}{corner:<14}{arrival['early']:8.4f}{arrival['late']:8.4f}"
                     f"{arrival['mean']:8.4f}   {arrival['pin']}")

lines += ruled("Clocks")
for kind, words in sections["clocks"]:
    lines.append(render_command(words))
if propagated:
    lines.append(render(["set_propagated_clock"] + query_atoms([("get_clocks", propagated)])))

if sections["test"]:
    lines += ruled("Test pins")
    for kind, words in sections["test"]:
        lines.append(render_command(words))

# One section a clock, and in it one group of lines an interface, named by
# the ports' first word: inputs before outputs, -max before -min. A port
# timed against several clocks or edges keeps -add_delay, so that no delay
# replaces another.
edges = {}
for delay in delays:
    for port in delay["ports"]:
        edges.setdefault((delay["command"], port), set()).add((delay["clock"], "-clock_fall" in delay["flags"]))
clocks = list(dict.fromkeys(delay["clock"] for delay in delays))
clocks.sort(key=lambda clock: clock_order.index(clock) if clock in clock_order else len(clock_order))
for clock in clocks:
    lines += ruled(f"Ports on {clock}" if clock else "Ports without a clock")
    rows = {}
    for delay in delays:
        if delay["clock"] != clock:
            continue
        for port in delay["ports"]:
            interface = port.split("_")[0]
            flags = delay["flags"] + (["-add_delay"] if len(edges[delay["command"], port]) > 1 else [])
            key = (interface, delay["command"], tuple(flags), round(delay["value"], 4))
            rows.setdefault(key, []).append(port)
    interfaces = list(dict.fromkeys(key[0] for key in rows))
    for interface in interfaces:
        if interface != interfaces[0]:
            lines.append("")
        lines.append(f"# {interface}_* ports")
        keys = [key for key in rows if key[0] == interface]
        keys.sort(key=lambda key: (key[1] != "set_input_delay", "-max" not in key[2]))
        for key in keys:
            interface, command, flags, value = key
            head = [f"{command:<16}", "-clock", clock] if clock else [f"{command:<16}"]
            head += list(flags) + [f"{value:7.4f}"]
            ports = sorted(set(rows[key]), key=natural)
            lines.append(render(head + query_atoms([("get_ports", ports)])))

lines += ruled("Drivers, loads and derates")
for kind, entry in sections["environment"]:
    if kind == "group":
        ports = sorted(set(grouped[entry]), key=natural)
        lines.append(render_command(list(entry) + [f"[get_ports {{{' '.join(ports)}}}]"]))
    else:
        lines.append(render_command(entry))

if sections["exceptions"]:
    lines += ruled("Crossings, resets and bounds")
    for kind, words in sections["exceptions"]:
        lines.append(render_command(words))

with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"handoff_sdc: {arguments.output} with {len(delays)} port delays resolved at "
      f"{slow_corner} (-max) and {fast_corner} (-min)")
