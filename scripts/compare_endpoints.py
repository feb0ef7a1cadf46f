#!/usr/bin/env python3
"""Endpoint slacks of two layouts, from flow/common/report_endpoints.tcl: the endpoints that moved."""
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def read(path):
    slacks = {}
    check = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("CHECK "):
                check = " ".join(line.split()[1:3])
                continue
            match = LINE.match(line)
            if match and check:
                key = (check, match.group(1))
                slack = float(match.group(5))
                slacks[key] = min(slack, slacks.get(key, slack))
    checks = {check for check, _ in slacks}
    if checks != {"max slow", "min fast"}:
        raise SystemExit("%s: endpoints of %s only" % (path, sorted(checks) or "no check"))
    return slacks


def main():
    before, after, threshold = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    for check in ("max slow", "min fast"):
        old = {name: slack for (kind, name), slack in before.items() if kind == check}
        new = {name: slack for (kind, name), slack in after.items() if kind == check}
        print("%s: worst %.1f ps before, %.1f ps after; %d and %d endpoints"
              % (check, min(old.values()), min(new.values()), len(old), len(new)))
        for name in sorted(set(old) ^ set(new)):
            print("  only %s: %s" % ("before" if name in old else "after", name))
        moved = [(new[name] - old[name], name) for name in set(old) & set(new) if abs(new[name] - old[name]) >= threshold]
        for change, name in sorted(moved):
            print("  %-60s %8.1f -> %8.1f ps (%+.1f)" % (name, old[name], new[name], change))


main()
