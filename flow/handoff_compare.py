# ==========================================================================
# handoff_compare.py   Hand-off SDC timing against the project's constraints
# ==========================================================================

# Usage: python3 flow/handoff_compare.py NAME
#            --setup CORNER PROJECT HANDOFF --hold CORNER PROJECT HANDOFF
# Each PROJECT and HANDOFF is the figures file of one flow/handoff_timing.tcl
# session. Prints the figures, then one PASS or FAIL line, and exits with 1
# on a failure or a session that did not finish.

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--setup", nargs=3, required=True, metavar=("CORNER", "PROJECT", "HANDOFF"))
parser.add_argument("--hold", nargs=3, required=True, metavar=("CORNER", "PROJECT", "HANDOFF"))
parser.add_argument("--tolerance", type=float, default=0.001)
arguments = parser.parse_args()


def report(result, summary):
    print(f"{result:<5} {'timing':<10} {arguments.name}: {summary}")


def read_figures(path):
    figures = {"ports": {}}
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        return None, f"no figures in {path} ({error.strerror}){log_end(path + '.log')}"
    for line in lines:
        words = line.split()
        if words == ["end"]:
            return figures, None
        if len(words) == 2 and words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
        elif len(words) == 4 and words[0] == "port":
            figures["ports"][words[1]] = {"setup": words[2], "hold": words[3]}
        else:
            return None, f"{path} has an unreadable line '{line}'"
    return None, f"{path} ends before its last line, so its session did not finish"


# The last lines of a session's log tell why it wrote no figures.
def log_end(path):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError:
        return f", and no log {path}"
    return f", its log ends with: {' / '.join(lines[-2:])}"


def slack(text):
    return float("inf") if text == "INF" else float(text)


def agree(first, second):
    if first == second:
        return True
    return abs(first - second) < arguments.tolerance


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

problems = []
figures = {}
for check, (corner, project_path, handoff_path) in (("setup", arguments.setup), ("hold", arguments.hold)):
    for source, path in (("project", project_path), ("handoff", handoff_path)):
        figures[check, source], problem = read_figures(path)
        if problem:
            problems.append(problem)

if problems:
    report("FAIL", "; ".join(problems))
    sys.exit(1)

# --------------------------------------------------------------------------
# Worst slacks and port slacks
# --------------------------------------------------------------------------

ports = 0
for check, (corner, project_path, handoff_path) in (("setup", arguments.setup), ("hold", arguments.hold)):
    project = figures[check, "project"]
    handoff = figures[check, "handoff"]
    print(f"      {arguments.name}  worst {check:<5} at {corner}  project {project[check]:8.4f} ns"
          f"  hand-off {handoff[check]:8.4f} ns")
    if not agree(project[check], handoff[check]):
        problems.append(f"worst {check} at {corner} is {handoff[check]:.4f} ns, "
                        f"{project[check]:.4f} ns with the project's constraints")

    if set(project["ports"]) != set(handoff["ports"]):
        problems.append(f"the sessions at {corner} list different ports")
        continue
    differ = []
    for port, slacks in project["ports"].items():
        first, second = slack(slacks[check]), slack(handoff["ports"][port][check])
        if not agree(first, second):
            differ.append(f"{port} {second:.4f} against {first:.4f}")
    ports = len(project["ports"])
    print(f"      {arguments.name}  {check} slack of {ports - len(differ)} of {ports} ports alike at {corner}")
    if differ:
        shown = differ[:5] + ([f"and {len(differ) - 5} more"] if len(differ) > 5 else [])
        problems.append(f"port {check} slack at {corner} differs: " + ", ".join(shown))

if problems:
    report("FAIL", "; ".join(problems))
    sys.exit(1)
setup_corner, hold_corner = arguments.setup[0], arguments.hold[0]
report("PASS", f"worst setup {figures['setup', 'handoff']['setup']:.4f} ns at {setup_corner} and hold "
       f"{figures['hold', 'handoff']['hold']:.4f} ns at {hold_corner}, and the slack of all {ports} "
       f"ports, within {arguments.tolerance * 1000:.0f} ps of the project's constraints")
