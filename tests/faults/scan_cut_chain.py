#!/usr/bin/env python3
"""Deliberate test bug: disconnects SI of one scan flop in a copy of a netlist.

  scan_cut_chain.py NETLIST_IN NETLIST_OUT

The flop is the 100th SDFH whose SI comes from another flop, so the cut is in
the middle of some chain. Run it through make scan-sim-fault, which must end in
SCAN FAIL.
"""

import re
import sys

SCAN_INPUT = re.compile(r"(\.SI\()([^()]*)(\))")


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split(";")
    seen = 0
    for index, statement in enumerate(lines):
        if not re.match(r"\s*SDFH", statement):
            continue
        match = SCAN_INPUT.search(statement)
        if not match or match.group(2).strip().startswith("scan_in"):
            continue
        seen += 1
        if seen == 100:
            name = statement.split()[1]
            lines[index] = SCAN_INPUT.sub(r"\1\3", statement)
            print(f"cut SI of {name} (was {match.group(2).strip()})")
            break
    else:
        print("no scan flop to cut")
        return 1
    open(target, "w").write(";".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
