#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_wire_changes.py : design nets whose wires an ECO changed
# ---------------------------------------------------------------------------
"""Compares the NETS sections of an ECO's start and final DEF.

A net of the start whose pins or wires differ in the final DEF is listed,
clock nets first. Nets that only the final DEF has are counted by prefix.
Exits 1 if a clock net changed and --no-clock-change is given.
"""

import argparse
import hashlib
import re
import sys


def net_digests(path):
    digests = {}
    clocks = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            raise ValueError("%s: no NETS section" % path)
        name = None
        digest = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if name is None:
                name = text.split()[1]
                digest = hashlib.sha256()
            digest.update(text.encode())
            if "+ USE CLOCK" in text:
                clocks.add(name)
            if text.endswith(";"):
                digests[name] = digest.hexdigest()
                name = None
        else:
            raise ValueError("%s: NETS section does not end" % path)
    return digests, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-clock-change", action="store_true")
    arguments = parser.parse_args()

    try:
        start, start_clocks = net_digests(arguments.start)
        final, _ = net_digests(arguments.final)
    except (OSError, ValueError) as error:
        print("wire changes: %s" % error)
        return 1

    missing = sorted(name for name in start if name not in final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    clocks = [name for name in changed if name in start_clocks]
    new = [name for name in final if name not in start]
    prefixes = {}
    for name in new:
        prefix = re.sub(r"\d+.*$", "", name)
        prefixes[prefix] = prefixes.get(prefix, 0) + 1

    with open(arguments.report, "w") as handle:
        def say(text):
            print(text)
            handle.write(text + "\n")
        say("wire changes: %d design nets, %d of them clock nets, %d nets gone, %d new nets"
            % (len(changed), len(clocks), len(missing), len(new)))
        for prefix, count in sorted(prefixes.items()):
            say("  new nets %s*: %d" % (prefix, count))
        for name in clocks:
            say("  clock net changed: %s" % name)
        for name in missing:
            say("  net gone: %s" % name)
        for name in changed:
            handle.write("  changed: %s\n" % name)
    if missing or (arguments.no_clock_change and clocks):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
