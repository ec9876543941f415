#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scale_arc.py : copy of a timing model with one arc's values scaled
# ---------------------------------------------------------------------------
"""Copy a Liberty model with the late cell_rise table of one pin scaled."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--model", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.model) as handle:
    text = handle.read()

# The pin's late arc is its timing group without an sdf_cond.
pin = re.search(r'pin\("' + re.escape(args.pin) + r'"\) \{.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit(f"scale_arc.py: no pin {args.pin} in {args.model}")
body = pin.group(0)
late = [group for group in re.finditer(r"timing\(\) \{.*?\n      \}\n", body, re.S)
        if "sdf_cond" not in group.group(0) and "cell_rise" in group.group(0)]
if not late:
    sys.exit(f"scale_arc.py: {args.pin} has no late cell_rise table")
group = late[0].group(0)
table = re.search(r'cell_rise\(\w+\) \{(.*?)\}', group, re.S)
values = re.search(r"values\((.*?)\);", table.group(1), re.S)


def scaled(match):
    return f"{float(match.group(0)) * args.factor:g}"


new_values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", scaled, values.group(1))
new_group = group.replace(values.group(1), new_values, 1)
text = text.replace(body, body.replace(group, new_group, 1), 1)

with open(args.output, "w") as handle:
    handle.write(text)
print(f"scale_arc.py: late cell_rise of {args.pin} scaled by {args.factor:g}")
