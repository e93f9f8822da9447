#!/usr/bin/env python3
"""Hold buffers of a routed level against the plan's budget.

Usage: hold_budget.py LEVEL NETLIST MAXIMUM

Counts the instances that hold repair inserted (the resizer names them hold<N>) in a level's final
Verilog netlist, by master, against the level's cells without fill and taps, and fails when there are more than MAXIMUM, when the netlist is missing
or empty, or when it holds no cell instance at all.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\?\S+)\s*\(")


def main():
    if len(sys.argv) != 4:
        print("FAIL: usage: hold_budget.py LEVEL NETLIST MAXIMUM")
        return 1
    level, path, maximum = sys.argv[1], sys.argv[2], int(sys.argv[3])
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        print(f"FAIL: {level}: cannot read {path}: {error}")
        return 1
    cells = 0
    hold = collections.Counter()
    for line in lines:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if not match.group(1).startswith(("FILLER", "TAPCELL")):
            cells += 1
        if re.fullmatch(r"hold\d+", match.group(2)):
            hold[match.group(1)] += 1
    if cells == 0:
        print(f"FAIL: {level}: {path} holds no cell instance")
        return 1
    total = sum(hold.values())
    masters = ", ".join(f"{master} {count}" for master, count in hold.most_common()) or "none"
    print(f"{level}: {total} hold buffers of {cells} cells, fill and taps left out ({masters}); "
          f"budget {maximum}")
    if total > maximum:
        print(f"FAIL: {level}: {total} hold buffers, over the budget of {maximum}")
        return 1
    print(f"pass: {level}: hold buffers within the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
