#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Wrappers count in the unit that instantiates them.
WRAPPERS = ("clock_gate", "sync_cell", "sram_256x128", "sram_64x256", "sram_256x32")
FLIP_FLOP = re.compile(r"(ASYNC_)?DFF|SDF")
CLOCK_GATE = re.compile(r"ICG")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)")
HIERARCHY_HEADER = "=== design hierarchy ==="


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.local = None
        self.leaves = {}                         # cell type: (count, area as printed)
        self.submodules = {}                     # module: instances
        self.port_buffers = 0

    @property
    def kind(self):
        return self.name.split("$", 1)[0]

    @property
    def path(self):
        return self.name.split("$", 1)[1] if "$" in self.name else self.name


def read_section(name, lines, path):
    module = Module(name)
    state = "header"
    declared = 0
    for line in lines:
        if state == "header":
            match = re.fullmatch(r"\s*(\d+)\s+\S+\s+cells", line)
            if match:
                module.local = int(match.group(1))
                state = "cells"
        elif state == "cells":
            submodules = re.fullmatch(r"\s*(\d+)\s+-\s+submodules", line)
            leaf = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\S+)", line)
            if submodules:
                declared = int(submodules.group(1))
                state = "submodules"
            elif leaf:
                module.leaves[leaf.group(3)] = (int(leaf.group(1)), leaf.group(2))
            elif not line.strip():
                state = "done"
            else:
                raise Unreadable(f"{path}: module {name}: cannot read '{line.strip()}'")
        elif state == "submodules":
            submodule = re.fullmatch(r"\s*(\d+)\s+-\s+(\S+)", line)
            if submodule:
                module.submodules[submodule.group(2)] = int(submodule.group(1))
            elif not line.strip():
                state = "done"
            else:
                raise Unreadable(f"{path}: module {name}: cannot read submodule '{line.strip()}'")
    if module.local is None:
        raise Unreadable(f"{path}: module {name} has no cell count")
    listed = sum(count for count, _ in module.leaves.values())
    if listed != module.local:
        raise Unreadable(f"{path}: module {name} lists {listed} cells against its count of {module.local}")
    if sum(module.submodules.values()) != declared:
        raise Unreadable(f"{path}: module {name} lists {sum(module.submodules.values())} submodules "
                         f"against its count of {declared}")
    return module


def read_stat(path):
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    text = path.read_text()
    if text.count(HIERARCHY_HEADER) != 1:
        raise Unreadable(f"{path}: no single '{HIERARCHY_HEADER}' section, so not a stat report of a hierarchy")
    per_module, hierarchy = text.split(HIERARCHY_HEADER)

    # MODULES
    parts = re.split(r"^=== (\S+) ===$", per_module, flags=re.M)
    modules = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name in modules:
            raise Unreadable(f"{path}: module {name} appears twice")
        modules[name] = read_section(name, body.splitlines(), path)
    if not modules:
        raise Unreadable(f"{path} has no module sections")
    for module in modules.values():
        for submodule in module.submodules:
            if submodule not in modules:
                raise Unreadable(f"{path}: {module.name} instantiates {submodule}, which has no section")

    # TOP AND ITS TOTAL
    match = re.search(r"Count including submodules\.\n(?:.*\n){2}\s*(\d+)\s+\S+\s+(\S+)\n", hierarchy)
    if not match or match.group(2) not in modules:
        raise Unreadable(f"{path}: the hierarchy section names no top module")
    return modules, match.group(2), int(match.group(1))


def read_port_buffers(path, modules):
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        name, slash, cell = line.strip().partition("/")
        if not slash or not cell or name not in modules:
            raise Unreadable(f"{path} line {number}: '{line.strip()}' names no cell of a known module")
        modules[name].port_buffers += 1


def is_wrapper(module):
    return module.kind in WRAPPERS


def own_figures(module):
    figures = {"cells": module.local, "flip_flops": 0, "clock_gates": 0, "macros": 0,
               "port_buffers": module.port_buffers}
    for cell, (count, area) in module.leaves.items():
        if FLIP_FLOP.match(cell):
            figures["flip_flops"] += count
        elif CLOCK_GATE.match(cell):
            figures["clock_gates"] += count
        elif not STANDARD_CELL.fullmatch(cell) and area != "-":
            figures["macros"] += count
    return figures


def add(into, other, times=1):
    for key, value in other.items():
        into[key] = into.get(key, 0) + value * times


def total_figures(modules, name):
    module = modules[name]
    figures = own_figures(module)
    for submodule, instances in module.submodules.items():
        add(figures, total_figures(modules, submodule), instances)
    return figures


def units(modules, name):
    """Every module below name that is not a wrapper, parents first."""
    for submodule in sorted(modules[name].submodules, key=lambda submodule: modules[submodule].path):
        if not is_wrapper(modules[submodule]):
            yield submodule
            yield from units(modules, submodule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_report", type=Path)
    parser.add_argument("port_buffers", type=Path)
    arguments = parser.parse_args()

    try:
        modules, top, reported_total = read_stat(arguments.stat_report)
        read_port_buffers(arguments.port_buffers, modules)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1

    total = total_figures(modules, top)
    if total["cells"] != reported_total:
        print(f"FAIL: {arguments.stat_report}: the modules add up to {total['cells']} cells, "
              f"the hierarchy section gives {reported_total}")
        return 1

    # ROWS
    rows = []
    own = own_figures(modules[top])
    black_boxes = {cell: count for cell, (count, area) in modules[top].leaves.items() if area == "-"}
    own["cells"] -= sum(black_boxes.values())
    for submodule, instances in modules[top].submodules.items():
        if is_wrapper(modules[submodule]):
            add(own, total_figures(modules, submodule), instances)
    rows.append((f"{top} own logic", top, own))
    for name in units(modules, top):
        module = modules[name]
        rows.append((module.path.removeprefix(f"{top}."), module.kind, total_figures(modules, name)))
    for cell, count in sorted(black_boxes.items()):
        rows.append((f"{cell} x{count} (black box)", cell, {"cells": count}))
    rows.append(("Total", top, total))

    # TABLE
    columns = [("Unit", None), ("Module", None), ("Cells", "cells"), ("Flip-flops", "flip_flops"),
               ("Clock gates", "clock_gates"), ("Macros", "macros"), ("Port buffers", "port_buffers")]
    fields = [[label, kind] + [f"{figures.get(key, 0):,}" for _, key in columns[2:]]
              for label, kind, figures in rows]
    widths = [max(len(title), *(len(row[index]) for row in fields)) for index, (title, _) in enumerate(columns)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        text = [field.ljust(width) if index < 2 else field.rjust(width)
                for index, (field, width) in enumerate(zip(row, widths))]
        return ("   " + " ".join(text)).rstrip()

    print(f".. table:: Cells by unit in {top}, hierarchical synthesis")
    print()
    print(rule)
    print(line([title for title, _ in columns]))
    print(rule)
    for row in fields:
        print(line(row))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
