#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# judge_figures.py : layout figures against their limits
# ---------------------------------------------------------------------------
"""Print the figures of the layout checks and judge them.

Each figures file holds rows of key, value and limit, separated by tabs; a
limit of "-" marks a figure that is only shown. The check of a key is the
part before its first colon. A figure over its limit fails, unless the
pending file has a row for its check. A file that is missing, empty, holds
no judged figure or has a row that does not parse fails whatever is pending.

With --expect-over the run is a bad case: it passes only if the files read
cleanly and every pattern names at least one figure over its limit.
"""

import argparse
import fnmatch
import os
import sys


def read_pending(path):
    pending = {}
    if not path or not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and ":" not in fields[0]:
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_figures(path, errors):
    rows = []
    if not os.path.exists(path):
        errors.append(f"{path}: missing")
        return rows
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0]:
                errors.append(f"{path}:{count}: not key, value and limit")
                continue
            key, value, limit = fields
            if limit != "-" and (number(limit) is None or number(value) is None):
                errors.append(f"{path}:{count}: {key} has no numeric value or limit")
                continue
            rows.append((key, value, limit))
    if not any(limit != "-" for _, _, limit in rows):
        errors.append(f"{path}: no judged figure")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="figures files")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expect-over", action="append", default=[], metavar="PATTERN",
                        help="a key pattern that must be over its limit (bad case)")
    args = parser.parse_args()

    errors = []
    rows = []
    for path in args.figures:
        rows += read_figures(path, errors)
    pending = {} if args.expect_over else read_pending(args.pending)

    # Table
    width = max([len(key) for key, _, _ in rows] + [10])
    print(f"{'figure':<{width}}  {'value':>12}  {'limit':>8}  verdict")
    over = []
    waived = set()
    for key, value, limit in rows:
        if limit == "-":
            verdict = ""
        elif number(value) > number(limit):
            check = key.split(":", 1)[0]
            over.append(key)
            verdict = "OVER, pending" if check in pending else "OVER"
            if check in pending:
                waived.add(check)
        else:
            verdict = "pass"
        print(f"{key:<{width}}  {value:>12}  {limit:>8}  {verdict}")

    for error in errors:
        print(f"cannot judge: {error}")
    if errors:
        print("FAIL: the figures are incomplete")
        sys.exit(1)

    # Bad case
    if args.expect_over:
        missed = [pattern for pattern in args.expect_over
                  if not any(fnmatch.fnmatchcase(key, pattern) for key in over)]
        if missed:
            print(f"FAIL: the bad case passed where it must fail: {' '.join(missed)}")
            sys.exit(1)
        print(f"PASS: the bad case fails as it must ({' '.join(args.expect_over)})")
        return

    for check in sorted(waived):
        print(f"pending {check}: {pending[check]}")
    failed = [key for key in over if key.split(":", 1)[0] not in pending]
    if failed:
        print(f"FAIL: {len(failed)} figures over their limits")
        sys.exit(1)
    print("PASS" + (" with pending figures" if over else ""))


if __name__ == "__main__":
    main()
