# ==========================================================================
# sdc_copy.py   One-file copy of a sign-off mode's constraints
# ==========================================================================

# Usage: python3 flow/sdc_copy.py CONFIG MODE OUTPUT [--drop COMMAND ...]
# The files of the mode are joined in the configuration's order. Each
# --drop leaves out the lines that start with that command.

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("mode")
parser.add_argument("output")
parser.add_argument("--drop", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.config, "rb") as stream:
    config = tomllib.load(stream)

modes = [mode for mode in config.get("mode", []) if mode["name"] == arguments.mode]
if len(modes) != 1:
    sys.exit(f"sdc_copy: {arguments.config} has no single mode {arguments.mode}")

# --------------------------------------------------------------------------
# Joined copy
# --------------------------------------------------------------------------

dropped = 0
lines = [f"# Generated from mode {arguments.mode} of {arguments.config} by flow/sdc_copy.py\n"]
if arguments.drop:
    lines.append(f"# Lines left out: {' '.join(arguments.drop)}\n")
for path in modes[0]["sdc"]:
    lines.append("\n")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in arguments.drop:
                dropped += 1
                continue
            lines.append(line)

if arguments.drop and not dropped:
    sys.exit(f"sdc_copy: mode {arguments.mode} has no line that starts with {' or '.join(arguments.drop)}")

with open(arguments.output, "w") as stream:
    stream.writelines(lines)
print(f"sdc_copy: {len(modes[0]['sdc'])} files of mode {arguments.mode} with {dropped} of their lines left out, written to {arguments.output}")
