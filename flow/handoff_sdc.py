#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py : stand-alone SDC from recorded calls and comments
# ---------------------------------------------------------------------------
"""Write a stand-alone SDC from the calls that flow/handoff_sdc.tcl recorded.

Each call comes out as the layout resolved it, with its objects by name. The
comments of the project's SDC go above the calls they explain: a section's
title and text once, and each other comment block before every call that
its statement makes, so that each exception keeps its reason.
"""

import argparse
import os
import re
import sys

RULE = re.compile(r"^\s*#\s*-{10,}\s*$")


def is_comment(text):
    return text.strip().startswith("#")


def depth_change(text):
    clean = re.sub(r"\\.", "", text)
    return clean.count("{") - clean.count("}")


def statement_extent(lines, start):
    """Last line (0-based) of the code paragraph that starts at start."""
    end = start - 1
    index = start
    while index < len(lines):
        text = lines[index]
        if not text.strip() or is_comment(text):
            break
        depth = 0
        last = index
        while last < len(lines):
            depth += depth_change(lines[last])
            if depth < 0:
                return end
            if depth == 0 and not lines[last].rstrip().endswith("\\"):
                break
            last += 1
        end = last
        index = last + 1
    return end


def comment_blocks(lines):
    """Blocks as (first, last, extent_first, extent_last, is_section), 0-based."""
    runs = []
    index = 0
    while index < len(lines):
        if is_comment(lines[index]):
            first = index
            while index + 1 < len(lines) and is_comment(lines[index + 1]):
                index += 1
            runs.append((first, index))
        index += 1

    sections = [run for run in runs if RULE.match(lines[run[0]])]
    blocks = []
    for first, last in runs:
        if RULE.match(lines[first]):
            later = [other[0] for other in sections if other[0] > first]
            blocks.append((first, last, last + 1, (later[0] if later else len(lines)) - 1, True))
        else:
            blocks.append((first, last, last + 1, statement_extent(lines, last + 1), False))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="the project's SDC")
    parser.add_argument("--calls", required=True, help="line and command of each call")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True, help="banner description")
    parser.add_argument("--header", action="append", default=[], help="comment line after the banner")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")
    calls = []
    with open(args.calls) as handle:
        for row in handle:
            number, command = row.rstrip("\n").split("\t", 1)
            calls.append((int(number) - 1, command))
    if not calls:
        sys.exit(f"handoff_sdc.py: no calls in {args.calls}")
    unplaced = [command for number, command in calls if number < 0]
    if unplaced:
        sys.exit(f"handoff_sdc.py: {len(unplaced)} calls without a source line, the first: {unplaced[0][:80]}")

    blocks = comment_blocks(lines)
    # The source's own banner gives way to the generated one.
    if blocks and blocks[0][0] == 0 and blocks[0][4]:
        first, last, _, extent_last, _ = blocks[0]
        title_end = next((index for index in range(first + 1, last + 1) if RULE.match(lines[index])), last)
        blocks[0] = (title_end + 1, last, last + 1, extent_last, True) if title_end < last else None
        blocks = [block for block in blocks if block]

    name = args.output.rsplit("/", 1)[-1]
    rule = "# " + "-" * 75
    out = [rule, f"# {name} : {args.title}", rule] + [f"# {text}".rstrip() for text in args.header] + [""]
    emitted = set()
    previous = None
    for number, command in calls:
        for block in blocks:
            first, last, extent_first, extent_last, section = block
            if not extent_first <= number <= extent_last:
                continue
            inside_before = previous is not None and extent_first <= previous <= extent_last
            if block in emitted and (section or inside_before):
                continue
            if out[-1] and not out[-1].startswith("#"):
                out.append("")
            out.extend(lines[index].strip() for index in range(first, last + 1))
            emitted.add(block)
        out.append(command)
        previous = number

    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"handoff_sdc.py: {len(calls)} commands written to {name}")


if __name__ == "__main__":
    main()
