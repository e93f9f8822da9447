#!/usr/bin/env python3
"""Hold-buffer census of one level, from the files that scripts/hold_census.tcl writes.

Usage: hold_census.py LEVEL CENSUS_DIR [FLOW_MARGIN_PS]

Each hold buffer (an instance named hold*) is shared out equally over the endpoints that it
feeds through other hold buffers; a buffer that feeds a gate is judged by the worst hold path
through that gate's pin. For each endpoint and mode the worst hold path at the fast corner is
read twice: with the constraints' derates and with every derate removed.

The delay that the hold buffers add on a path is the time from each hold buffer's input pin to
the next pin after its output, summed along the path: the buffer's cell delay and the wire that
it drives. The slack without the hold buffers is the path's slack less that delay. This is an
estimate: without the buffers the driver's load and the wire would differ.

A buffer is needed in a mode where one of its endpoints' slack without the buffers is below the
flow's hold margin (FLOW_MARGIN_PS, 20 by default). The hold shortfall of an endpoint, in the mode
whose slack without buffers is least, is split into its parts:

  margin       the flow's hold margin
  uncertainty  the constraints' hold uncertainty
  requirement  the endpoint's library hold time (or the output delay at a port)
  skew         capture less launch clock arrival with derates removed
  clock derate the derates' share of the clock paths, after the credit for the common path
  data derate  the derates' share of the data path
less the data path's own delay without the buffers. The endpoint's buffers are shared out over the
parts that add to the shortfall, in proportion to their size.

Prints the tables in reStructuredText and exits non-zero on any input that it cannot read or
account for.
"""
import collections
import json
import os
import re
import sys

PS = 1e12
PARTS = ["margin", "uncertainty", "requirement", "skew", "clock derate", "data derate"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_reports(path):
    """The checks of one JSON report of the timer."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    with open(path) as file:
        text = "".join(line for line in file if not re.match(r"Warning \d+: ", line))
    try:
        return json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path} is not a timing report: {error}")


def read_through(path):
    """The worst path through each gate pin: {pin: check}."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    found = {}
    pin = None
    lines = []

    def close():
        if pin is None:
            return
        text = "\n".join(lines).strip()
        if not text:
            found[pin] = None
            return
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: the report through {pin} is not a timing report: {error}")
        found[pin] = checks[0] if checks else None

    with open(path) as file:
        for line in file:
            if line.startswith("through "):
                close()
                pin = line.split(None, 1)[1].strip()
                lines = []
            elif re.match(r"Warning \d+: ", line):
                continue
            else:
                lines.append(line)
    close()
    return found


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def buffer_delay(check):
    """Delay that the hold buffers add along a path's data points, in ps."""
    points = check["source_path"]
    total = 0.0
    for index, point in enumerate(points):
        if point["instance"].startswith("hold") and point["pin"].endswith("/A"):
            for later in points[index + 1:]:
                if later["instance"] != point["instance"]:
                    total += (later["arrival"] - point["arrival"]) * PS
                    break
            else:
                fail(f"path to {check['endpoint']} ends inside hold buffer {point['instance']}")
    return total


def clock_arrivals(check):
    """Launch and capture clock arrival of a path (ps). A path from an input port has no launch
    clock path: its launch is the port's own arrival, the budget's clock arrival plus the minimum
    input delay."""
    if check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"] * PS
    else:
        launch = check["source_path"][0]["arrival"] * PS
    if not check.get("target_clock_path"):
        fail(f"path to {check['endpoint']} has no capture clock path")
    return launch, check["target_clock_path"][-1]["arrival"] * PS


def parts_of(check, nominal, flow_margin):
    """Slack without buffers, and the shortfall's parts, of one endpoint (ps)."""
    launch, capture = clock_arrivals(check)
    launch0, capture0 = clock_arrivals(nominal)
    crpr = check["crpr"] * PS
    requirement = check["margin"] * PS
    required = check["required_time"] * PS
    uncertainty = required - capture - requirement - crpr
    data = check["data_arrival_time"] * PS - launch - buffer_delay(check)  # derated
    data0 = nominal["data_arrival_time"] * PS - launch0 - buffer_delay(nominal)  # derates removed
    skew0 = capture0 - launch0
    clock_derate = (capture - launch + crpr) - skew0
    data_derate = data0 - data
    slack = check["slack"] * PS - buffer_delay(check)
    parts = {
        "margin": flow_margin,
        "uncertainty": uncertainty,
        "requirement": requirement,
        "skew": skew0,
        "clock derate": clock_derate,
        "data derate": data_derate,
    }
    # The parts less the data path equal the flow margin less the slack without buffers.
    closure = sum(parts.values()) - data0 - (flow_margin - slack)
    if abs(closure) > 0.5:
        fail(f"{check['endpoint']}: the shortfall's parts miss the slack by {closure:.2f} ps")
    return slack, parts, data0


def path_class(level, endpoint, check):
    """The path class of an endpoint, from its pin and its worst path's start."""
    start = check["startpoint"] if check else ""
    start_instance = instance_of(start)
    source = check["source_clock"] if check else ""
    target = check["target_clock"] if check else ""
    if "/" not in endpoint:
        return "to output ports"
    pin = endpoint.rsplit("/", 1)[1]
    end_instance = instance_of(endpoint)
    if check and source and target and source != target:
        return "clock-domain crossings"
    if re.match(r"u_bank\d+$", end_instance or ""):
        if pin.startswith("scan_in"):
            return "scan: top into bank segment"
        return "into bank ports"
    if start_instance and re.match(r"u_bank\d+$", start_instance):
        if start.rsplit("/", 1)[1].startswith("scan_out"):
            return "scan: bank segment into top"
        return "from bank ports"
    if pin == "SI":
        if start_instance is None:
            return "scan: from scan-in port"
        return "scan hop (Q to SI)"
    if "fakeram" in endpoint or ".u_macro/" in endpoint:
        return "into SRAM pins"
    if start_instance is None:
        if start.startswith("rst") or "rst" in start:
            return "resets"
        return "from input ports"
    if ".u_macro/" in start:
        return "from SRAM outputs"
    if "rst" in start_instance or "reset" in start_instance:
        return "resets"
    return "register to register"


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.splitlines()[2])
    level, folder = sys.argv[1], sys.argv[2]
    flow_margin = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    buffers = []
    with open(os.path.join(folder, "buffers.tsv")) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2]:
                fail(f"unparsed line in buffers.tsv: {line!r}")
            buffers.append((fields[0], fields[1], fields[2].split()))
    if not buffers:
        fail("buffers.tsv lists no hold buffer")

    # Worst path per endpoint, mode and derate.
    paths = {}
    for mode in ("func", "shift"):
        for tag in ("derated", "nominal"):
            worst_paths = {}
            for check in read_reports(os.path.join(folder, f"{mode}_{tag}.json")):
                worst_paths[check["endpoint"]] = check
            for pin, check in read_through(os.path.join(folder, f"{mode}_{tag}_through.txt")).items():
                worst_paths[pin] = check
            paths[mode, tag] = worst_paths

    endpoints = sorted({pin for _, _, pins in buffers for pin in pins})
    info = {}
    untimed = 0
    for pin in endpoints:
        entry = {"modes": {}}
        for mode in ("func", "shift"):
            check = paths[mode, "derated"].get(pin)
            nominal = paths[mode, "nominal"].get(pin)
            if check is None or nominal is None:
                continue
            if check["endpoint"] != nominal["endpoint"] or check["startpoint"] != nominal["startpoint"]:
                # With derates removed another path may be worst; its parts still close, and the
                # derated path decides the class and the need.
                pass
            slack, parts, data = parts_of(check, nominal, flow_margin) if (
                check["startpoint"] == nominal["startpoint"] and check["endpoint"] == nominal["endpoint"]
            ) else parts_of(check, check, flow_margin)
            entry["modes"][mode] = (slack, parts, data, check)
        if not entry["modes"]:
            untimed += 1
            entry["class"] = "no hold check"
        else:
            worst = min(entry["modes"].values(), key=lambda item: item[0])
            entry["worst"] = worst
            # A gate's pin is classed by the endpoint of the worst path through it.
            entry["class"] = path_class(level, worst[3]["endpoint"], worst[3])
        info[pin] = entry

    by_class = collections.defaultdict(float)
    by_mode = collections.defaultdict(float)
    by_class_mode = collections.defaultdict(float)
    by_part = collections.defaultdict(float)
    by_class_part = collections.defaultdict(float)
    by_master = collections.Counter()
    part_sums = collections.defaultdict(float)
    counterfactual = collections.defaultdict(float)
    excess = 0.0
    for name, master, pins in buffers:
        by_master[master] += 1
        share = 1.0 / len(pins)
        for pin in pins:
            entry = info[pin]
            by_class[entry["class"]] += share
            needed = [mode for mode, item in entry["modes"].items() if item[0] < flow_margin]
            mode = {0: "neither", 2: "both"}.get(len(needed), needed[0] if needed else "")
            by_mode[mode] += share
            by_class_mode[entry["class"], mode] += share
            if "worst" not in entry:
                by_part["no hold check"] += share
                continue
            slack, parts, data, check = entry["worst"]
            if slack >= flow_margin:
                excess += share
                by_part["none (not needed on the routed design)"] += share
                by_class_part[entry["class"], "none"] += share
                continue
            positive = {part: value for part, value in parts.items() if value > 0}
            total = sum(positive.values())
            for part, value in positive.items():
                by_part[part] += share * value / total
                by_class_part[entry["class"], part] += share * value / total
            # Buffers at endpoints that one part alone keeps below the margin.
            for part in ("margin", "clock derate", "skew"):
                if slack + parts[part] >= flow_margin:
                    counterfactual[part] += share
            if slack + parts["clock derate"] + parts["data derate"] >= flow_margin:
                counterfactual["derates"] += share
            if slack + parts["margin"] + parts["uncertainty"] >= flow_margin:
                counterfactual["margin and uncertainty"] += share

    for pin, entry in info.items():
        if "worst" in entry:
            slack, parts, data, check = entry["worst"]
            for part, value in parts.items():
                part_sums[entry["class"], part] += value
            part_sums[entry["class"], "data"] += data
            part_sums[entry["class"], "endpoints"] += 1

    total = len(buffers)
    print(f"{level}: {total} hold buffers feeding {len(endpoints)} endpoints "
          f"({untimed} without a hold check in either mode); flow margin {flow_margin:g} ps")
    print()
    print("Buffers by master: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    print()
    classes = sorted(by_class, key=lambda name: -by_class[name])
    modes = ["func", "shift", "both", "neither"]
    rows = [["path class", "buffers"] + [f"needed in {mode}" for mode in modes]]
    for name in classes:
        rows.append([name, f"{by_class[name]:.0f}"] + [f"{by_class_mode[name, mode]:.0f}" for mode in modes])
    rows.append(["all", f"{total}"] + [f"{by_mode[mode]:.0f}" for mode in modes])
    table(rows)
    print()
    columns = PARTS + ["none"]
    rows = [["path class"] + columns]
    for name in classes:
        rows.append([name] + [f"{by_class_part[name, part]:.0f}" for part in columns])
    rows.append(["all"] + [f"{by_part[part]:.0f}" for part in PARTS]
                + [f"{by_part['none (not needed on the routed design)']:.0f}"])
    table(rows)
    print()
    rows = [["path class", "endpoints", "mean slack w/o buffers"] + PARTS + ["data path"]]
    for name in classes:
        count = part_sums[name, "endpoints"]
        if not count:
            continue
        slack_mean = sum(entry["worst"][0] for entry in info.values()
                         if "worst" in entry and entry["class"] == name) / count
        rows.append([name, f"{count:.0f}", f"{slack_mean:.1f}"]
                    + [f"{part_sums[name, part] / count:.1f}" for part in PARTS + ['data']])
    table(rows)
    print()
    print("Buffers at endpoints that reach the flow margin without the buffers once one part is "
          "removed:")
    for part in ("margin", "margin and uncertainty", "skew", "clock derate", "derates"):
        print(f"  {part}: {counterfactual[part]:.0f}")
    print(f"  (none needed on the routed design: {excess:.0f})")


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)))
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
