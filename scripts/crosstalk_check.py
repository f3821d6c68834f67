#!/usr/bin/env python3
# ============================================================================
# crosstalk_check.py: crosstalk bound against its target
# ============================================================================

import argparse
import re
import sys

# Setup at SS must hold on these groups; hold at FF on every group printed
SETUP_GROUPS = ["core_clk", "hclk", "path delay"]

HEADING = re.compile(r"^Worst (setup|hold) slack by path group at (SS|FF), coupling (x[0-9.]+) and (x[0-9.]+):$")
ROW = re.compile(r"^  (\S.*?)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+([-+]\d+\.\d)$")


def fail(message):
    raise SystemExit("crosstalk check: " + message)


def read_tables(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    tables = {}
    current = None
    for number, line in enumerate(lines, 1):
        match = HEADING.match(line)
        if match:
            check, corner, nominal, bound = match.groups()
            if (check, corner) not in (("setup", "SS"), ("hold", "FF")):
                fail("line %d: %s at %s is not a bound of the script" % (number, check, corner))
            if corner in tables:
                fail("line %d: a second %s table" % (number, corner))
            current = tables.setdefault(corner, {"check": check, "bound": bound, "groups": {}})
            continue
        if current is None:
            continue
        if not line.strip():
            current = None
            continue
        if line.split()[0] == "group":
            continue
        match = ROW.match(line)
        if not match:
            fail("line %d: cannot read '%s'" % (number, line))
        group, nominal_slack, bound_slack, change = match.groups()
        current["groups"][group] = float(bound_slack)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="crosstalk.txt of make crosstalk")
    parser.add_argument("--min-ps", type=float, default=0.0)
    args = parser.parse_args()

    tables = read_tables(args.table)
    for corner in ("SS", "FF"):
        if corner not in tables:
            fail("%s has no %s table" % (args.table, corner))
        if not tables[corner]["groups"]:
            fail("the %s table of %s has no group" % (corner, args.table))

    setup = tables["SS"]
    hold = tables["FF"]
    if setup["bound"] != "x2.0" or hold["bound"] != "x0.0":
        fail("factors %s at SS and %s at FF, expected x2.0 and x0.0" % (setup["bound"], hold["bound"]))
    for group in SETUP_GROUPS:
        if group not in setup["groups"]:
            fail("no setup group %s at SS" % group)

    rows = [("setup SS", group, setup["groups"][group]) for group in SETUP_GROUPS]
    rows += [("hold FF", group, slack) for group, slack in sorted(hold["groups"].items()) if group != "all"]
    missed = 0
    print("%-10s %-14s %10s %10s" % ("check", "group", "bound ps", "target ps"))
    for check, group, slack in rows:
        verdict = "met" if slack >= args.min_ps else "MISSED"
        missed += verdict != "met"
        print("%-10s %-14s %10.1f %10.1f  %s" % (check, group, slack, args.min_ps, verdict))
    if missed:
        print("crosstalk check: %d of %d groups below %.1f ps" % (missed, len(rows), args.min_ps))
        return 1
    print("crosstalk check: every group at or above %.1f ps" % args.min_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
