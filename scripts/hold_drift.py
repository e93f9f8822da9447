#!/usr/bin/env python3
"""Hold-slack drift from one stage's estimate to the routed design.

Usage: hold_drift.py LEVEL ESTIMATED ROUTED

Each file holds lines "pin slack_ps" (scripts/hold_slack.tcl). For the pins in both, the drift is
the routed slack less the estimated one; a negative drift is slack that routing took. Prints, in
reStructuredText, the drift's percentiles by pin kind, and the margin that would have kept every
pin, and all but the worst 0.1% and 1%, at or above its routed requirement. Exits non-zero on an
unparsed line or on files without common pins.
"""
import collections
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line!r}")
    if not slacks:
        fail(f"{path} lists no pin")
    return slacks


def kind(pin):
    name = pin.rsplit("/", 1)[-1]
    if name == "SI":
        return "scan input (SI)"
    if name == "D":
        return "data input (D)"
    if ".u_macro/" in pin:
        return "SRAM pins"
    if pin.startswith("u_bank"):
        return "bank ports"
    return "other"


def percentile(values, fraction):
    values = sorted(values)
    index = min(len(values) - 1, max(0, int(round(fraction * (len(values) - 1)))))
    return values[index]


def main():
    if len(sys.argv) != 4:
        fail("usage: hold_drift.py LEVEL ESTIMATED ROUTED")
    level, estimated, routed = sys.argv[1], read(sys.argv[2]), read(sys.argv[3])
    common = sorted(set(estimated) & set(routed))
    if not common:
        fail("the two files have no pin in common")
    groups = collections.defaultdict(list)
    for pin in common:
        drift = routed[pin] - estimated[pin]
        groups[kind(pin)].append(drift)
        groups["all"].append(drift)
    print(f"{level}: hold slack drift, routed less estimated, over {len(common)} pins "
          f"({len(estimated) - len(common)} estimated and {len(routed) - len(common)} routed pins "
          "are in one file only)")
    print()
    header = ["pins", "count", "min", "0.1%", "1%", "10%", "median", "90%", "max"]
    rows = [header]
    for name in sorted(groups, key=lambda name: (name == "all", name)):
        values = groups[name]
        rows.append([name, str(len(values))] + [f"{value:.1f}" for value in (
            min(values), percentile(values, 0.001), percentile(values, 0.01), percentile(values, 0.1),
            percentile(values, 0.5), percentile(values, 0.9), max(values))])
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        if index == 0:
            print(rule)
    print(rule)
    print()
    # Pins that were at the margin's edge on the estimate decide the margin: those with little
    # estimated slack, where the repair stopped.
    edge = [routed[pin] - estimated[pin] for pin in common if estimated[pin] < 40]
    if edge:
        print(f"pins estimated under 40 ps of slack: {len(edge)}; drift min {min(edge):.1f}, "
              f"0.1% {percentile(edge, 0.001):.1f}, 1% {percentile(edge, 0.01):.1f}, "
              f"median {percentile(edge, 0.5):.1f} ps")


if __name__ == "__main__":
    main()
