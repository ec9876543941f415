#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_slack.py : stand-alone SDC slack against sign-off's
# ---------------------------------------------------------------------------
"""Compare the slack of the stand-alone SDCs with sign-off's, or list the
port endpoints of a sign-off timing run.

endpoints: every endpoint of sign-off's sta.tsv whose worst path starts or
ends at a port, for flow/handoff_slack.tcl to time.
compare: the worst setup and hold slack of each mode and corner, and the
slack of each listed endpoint, must lie within a share of the mode's period
of sign-off's. Any miss, missing run or unread line fails.
"""

import argparse
import os
import re
import sys

ROLES = {("max", "setup"), ("max", "output setup"), ("min", "hold"), ("min", "output hold")}


def fail(message):
    sys.exit(f"handoff_slack.py: {message}")


def open_input(path, what):
    try:
        return open(path)
    except FileNotFoundError:
        fail(f"{what} {path} is missing")
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def read_signoff(path):
    worst = {}
    endpoints = {}
    with open_input(path, "sign-off timing") as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst":
                    worst[fields[1]] = float(fields[2])
                elif fields[0] == "slack" and (fields[1], fields[2]) in ROLES:
                    side, _, port, slack, endpoint = fields[1:6]
                    start = fields[6] if len(fields) > 6 else ""
                    if port == "1" or (start and "/" not in start):
                        endpoints[(side, endpoint)] = float(slack)
            except (IndexError, ValueError):
                fail(f"unread line in {path}: {row.strip()[:120]}")
    if set(worst) != {"max", "min"}:
        fail(f"{path} lacks the worst setup or hold slack")
    return worst, endpoints


def read_figures(path):
    worst = {}
    endpoints = {}
    with open_input(path, "read-back figures") as handle:
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = float(fields[2])
                    continue
                if fields[0] == "endpoint" and len(fields) == 4:
                    endpoints[(fields[1], fields[2])] = float(fields[3])
                    continue
            except ValueError:
                pass
            fail(f"unread line in {path}: {row.strip()[:120]}")
    return worst, endpoints


def list_endpoints(args):
    _, endpoints = read_signoff(args.signoff)
    try:
        with open(args.output, "w") as handle:
            for side, name in sorted(endpoints):
                handle.write(f"{side}\t{name}\n")
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"handoff_slack.py: {len(endpoints)} port endpoints in {args.signoff}")


def first_period(path):
    with open_input(path, "stand-alone SDC") as handle:
        for row in handle:
            match = re.match(r"create_clock .*-period (\S+)", row)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    fail(f"unread clock period in {path}: {row.strip()[:120]}")
    fail(f"no clock in {path}")


def compare(args):
    sdcs = {}
    for item in args.sdc:
        mode, separator, path = item.partition("=")
        if not separator or not path:
            fail(f"--sdc {item} is not MODE=FILE")
        sdcs[mode] = path
    unlisted = [mode for mode in args.modes if mode not in sdcs]
    if unlisted:
        fail(f"no --sdc for mode {unlisted[0]}")

    # All inputs first, so that a missing run stops before the table
    inputs = [(path, "stand-alone SDC") for path in sdcs.values()]
    for mode in args.modes:
        for corner in args.corners:
            inputs.append((f"{args.signoff}/timing/{mode}/{corner}/sta.tsv", "sign-off timing"))
            inputs.append((f"{args.figures}/{mode}_{corner}.tsv", "read-back figures"))
    missing = [(path, what) for path, what in inputs if not os.path.isfile(path)]
    if missing:
        path, what = missing[0]
        more = f" (and {len(missing) - 1} more missing inputs)" if len(missing) > 1 else ""
        fail(f"{what} {path} is missing{more}")

    periods = {mode: first_period(path) for mode, path in sdcs.items()}
    failed = False
    print(f"{'mode':6} {'corner':13} {'side':5} {'sign-off':>9} {'SDC':>9} {'diff':>7} {'limit':>6}"
          f"  {'ends':>5} {'worst end diff':>14}")
    for mode in args.modes:
        limit = periods[mode] * args.percent / 100
        for corner in args.corners:
            signoff_worst, signoff_ends = read_signoff(f"{args.signoff}/timing/{mode}/{corner}/sta.tsv")
            worst, ends = read_figures(f"{args.figures}/{mode}_{corner}.tsv")
            for side in ("max", "min"):
                if side not in worst:
                    print(f"FAIL {mode} {corner} {side}: no worst slack")
                    failed = True
                    continue
                difference = worst[side] - signoff_worst[side]
                names = [key for key in signoff_ends if key[0] == side]
                missing = [key[1] for key in names if key not in ends]
                spread = [(abs(ends[key] - signoff_ends[key]), key[1]) for key in names if key in ends]
                far, far_name = max(spread) if spread else (0.0, "-")
                verdict = "ok"
                if abs(difference) > limit or far > limit or missing or not names:
                    verdict = "FAIL"
                    failed = True
                print(f"{mode:6} {corner:13} {'setup' if side == 'max' else 'hold':5} {signoff_worst[side]:9.3f}"
                      f" {worst[side]:9.3f} {difference:7.3f} {limit:6.3f}  {len(names):5} {far:8.3f} {far_name}"
                      f"  {verdict}")
                for name in missing[:5]:
                    print(f"    not timed: {name}")
    if failed:
        print("HANDOFF-SDC FAIL: a stand-alone SDC does not give sign-off's slack")
        sys.exit(1)
    print(f"HANDOFF-SDC PASS: every mode and corner within {args.percent}% of the period")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints")
    listing.add_argument("--signoff", required=True, help="sign-off's sta.tsv of one mode and corner")
    listing.add_argument("--output", required=True)
    judge = commands.add_parser("compare")
    judge.add_argument("--signoff", required=True, help="sign-off's run folder")
    judge.add_argument("--figures", required=True, help="folder of MODE_CORNER.tsv")
    judge.add_argument("--modes", nargs="+", required=True)
    judge.add_argument("--corners", nargs="+", required=True)
    judge.add_argument("--sdc", nargs="+", required=True, help="MODE=stand-alone SDC, whose first clock sets the period")
    judge.add_argument("--percent", type=float, default=2.0)
    args = parser.parse_args()
    try:
        list_endpoints(args) if args.command == "endpoints" else compare(args)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")


if __name__ == "__main__":
    main()
