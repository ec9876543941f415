#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# shift_port_delay.py : copy of an SDC with one port's delay moved
# ---------------------------------------------------------------------------
"""Copy a stand-alone SDC with the late delay of one port moved by a time.

The port leaves its group's set_input_delay or set_output_delay -max line,
and a line of its own follows with the moved delay.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--sdc", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--by", type=float, required=True, help="ns")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.sdc) as handle:
    lines = handle.read().split("\n")

pattern = re.compile(r"^(set_(?:input|output)_delay .*-max )(\S+)( \[get_ports \{)([^}]*)(\}\])$")
for index, line in enumerate(lines):
    match = pattern.match(line)
    if not match or args.port not in match.group(4).split():
        continue
    head, delay, opening, names, closing = match.groups()
    others = [name for name in names.split() if name != args.port]
    moved = f"{head}{float(delay) + args.by:g}{opening}{args.port}{closing}"
    lines[index:index + 1] = ([f"{head}{delay}{opening}{' '.join(others)}{closing}"] if others else []) + [moved]
    break
else:
    sys.exit(f"shift_port_delay.py: no late port delay of {args.port} in {args.sdc}")

with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"shift_port_delay.py: late delay of {args.port} moved by {args.by:g} ns")
