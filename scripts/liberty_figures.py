#!/usr/bin/env python3
"""Prints the clock-to-output and hold-constraint range of each Liberty timing view named.

For each file: the number of rising-edge output arcs and the smallest and largest first table entry of
their cell_rise (the lightest load, in ps), and the number of hold_rising arcs with the largest first
rise_constraint entry. It reads the views that write_timing_model writes; a file in which either kind
of arc is missing stops it with an error, so that a view it cannot read never prints a figure.
"""
import re
import sys

EDGE = re.compile(r'timing_type : rising_edge;\s*cell_rise\(\w+\) \{[^}]*?values\("([^"]*)"')
HOLD = re.compile(r'timing_type : hold_rising;\s*rise_constraint\(\w+\) \{[^}]*?values\("([^"]*)"')


def first_entries(pattern, text):
    return [float(m.group(1).split(',')[0]) for m in pattern.finditer(text)]


def main(paths):
    if not paths:
        sys.exit('usage: liberty_figures.py VIEW.lib ...')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        edges = first_entries(EDGE, text)
        holds = first_entries(HOLD, text)
        if not edges or not holds:
            sys.exit(f'{path}: {len(edges)} clock-to-output arcs and {len(holds)} hold arcs read')
        print(f'{path}: {len(edges)} clock-to-output arcs {min(edges):.1f} to {max(edges):.1f} ps, '
              f'{len(holds)} hold arcs up to {max(holds):.1f} ps')


if __name__ == '__main__':
    main(sys.argv[1:])
