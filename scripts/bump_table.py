#!/usr/bin/env python3
import argparse
import os
import string
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

from sram_power import Unreadable, read_config

COMMAND = "make bump-table (scripts/bump_table.py)"
NETS = ("VSS", "VDD")
SCALE = 2.0                            # pixels per um
BORDER = 6                             # pixels around the die
TOLERANCE = 0.01                       # um

# PICTURE COLOURS
PALETTE = {
    "background": (255, 255, 255),
    "die": (246, 245, 240),
    "outline": (40, 40, 40),
    "bank": (214, 214, 214),
    "pin_edge": (96, 96, 96),
    "VDD_pad": (244, 172, 160),
    "VDD_point": (170, 30, 30),
    "VSS_pad": (164, 192, 236),
    "VSS_point": (28, 66, 156),
}
INDEX = {name: number for number, name in enumerate(PALETTE)}


def split_at_gaps(points, axis, gap):
    groups = []
    for point in sorted(points, key=lambda point: point[axis]):
        if not groups or point[axis] - groups[-1][-1][axis] > gap:
            groups.append([])
        groups[-1].append(point)
    return groups


def read_bumps(config_path, pitch):
    sources = read_config(config_path).get("power", {}).get("sources")
    if not sources:
        raise Unreadable(f"{config_path} and its included files give no [power] sources")
    if sorted(sources) != sorted(NETS):
        raise Unreadable(f"{config_path}: sources on {sorted(sources)}, expected {sorted(NETS)}")

    # PADS FROM SOURCE POINTS
    # Each pad is fed as points along every strap under it. Points more than half a pitch apart
    # belong to different bumps.
    bumps = []
    layers = set()
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or \
                    not all(isinstance(value, (int, float)) for value in point[1:]):
                raise Unreadable(f"{config_path}: {net} source {point} is not [layer, x, y]")
            layers.add(point[0])
        for column in split_at_gaps(points, 1, pitch / 2):
            for pad in split_at_gaps(column, 2, pitch / 2):
                strap_x = sorted({point[1] for point in pad})
                point_y = sorted({point[2] for point in pad})
                step = point_y[1] - point_y[0] if len(point_y) > 1 else 0.0
                bumps.append({
                    "net": net,
                    "x": (strap_x[0] + strap_x[-1]) / 2,
                    "y": (point_y[0] + point_y[-1]) / 2,
                    "pad": len(point_y) * step,
                    "points": len(pad),
                    "sources": pad,
                })
    for net in NETS:
        if not any(bump["net"] == net for bump in bumps):
            raise Unreadable(f"{config_path}: no {net} source points")
    if len(layers) != 1:
        raise Unreadable(f"{config_path}: source points on layers {sorted(layers)}, expected one")
    return bumps, layers.pop()


def check_array(bumps, pitch, die_width, die_height):
    failures = []
    pad = bumps[0]["pad"]
    points = bumps[0]["points"]
    for bump in bumps:
        if abs(bump["pad"] - pad) > TOLERANCE or bump["points"] != points:
            failures.append(f"bump at ({bump['x']:.3f}, {bump['y']:.3f}) has {bump['points']} points over "
                            f"{bump['pad']:.1f} um, the first one {points} over {pad:.1f} um")

    # PITCH
    columns = sorted({round(bump["x"], 2) for bump in bumps})
    rows = sorted({round(bump["y"], 2) for bump in bumps})
    for axis, places in (("column", columns), ("row", rows)):
        for low, high in zip(places, places[1:]):
            if abs(high - low - pitch) > TOLERANCE:
                failures.append(f"bump {axis}s at {low:.2f} and {high:.2f} um are not {pitch:g} um apart")

    # OUTLINE
    # As many pads as fit inside the die, centred on it.
    for axis, places, size in (("columns", columns, die_width), ("rows", rows, die_height)):
        fitting = int((size - pad) // pitch) + 1
        if len(places) != fitting:
            failures.append(f"{len(places)} bump {axis}, {fitting} fit on {size:.2f} um")
        if abs(places[0] + places[-1] - size) > 2 * TOLERANCE:
            failures.append(f"bump {axis} from {places[0]:.2f} to {places[-1]:.2f} um are not centred "
                            f"on {size:.2f} um")

    # ALTERNATION
    grid = {}
    for bump in bumps:
        place = (rows.index(round(bump["y"], 2)), columns.index(round(bump["x"], 2)))
        if place in grid:
            failures.append(f"two bumps at ({bump['x']:.3f}, {bump['y']:.3f})")
        grid[place] = bump
    for row in range(len(rows)):
        for column in range(len(columns)):
            bump = grid.get((row, column))
            west = grid.get((row, column - 1))
            if bump is None:
                failures.append(f"no bump at ({columns[column]:.2f}, {rows[row]:.2f})")
            elif west is not None and west["net"] == bump["net"]:
                failures.append(f"bump at ({bump['x']:.3f}, {bump['y']:.3f}) is on {bump['net']}, "
                                "as is its west neighbour")
            if bump is not None:
                bump["name"] = f"{string.ascii_uppercase[row]}{column + 1}"
    return failures, len(columns), len(rows)


def banks_of(arguments):
    width, height = arguments.bank
    east = arguments.margin + width + arguments.channel
    north = arguments.margin + height + arguments.channel
    return [(arguments.margin, north, "south"), (east, north, "south"),
            (arguments.margin, arguments.margin, "north"), (east, arguments.margin, "north")]


def write_table(bumps, layer, columns, rows, arguments):
    die_width, die_height = arguments.die
    pad = bumps[0]["pad"]
    points = bumps[0]["points"]
    picture = Path(os.path.relpath(arguments.picture, arguments.table.parent))
    text = [
        f"The top level ``sibuyan_tlb`` has {len(bumps)} bumps, {rows} rows by {columns} columns at a "
        f"{arguments.pitch:g} um pitch, on its {die_width:.2f} x {die_height:.2f} um die. Each is a "
        f"{pad:g} um square pad, which the sign-off run feeds as {points} points on the {layer} straps "
        "under it. This table is read back from those points in the top's sign-off configuration.",
        "Coordinates are pad centres in the top's frame, with the origin at the south-west corner of "
        "the die. Rows are lettered from the south and columns numbered from the west.",
        f".. image:: {picture.as_posix()}",
        "In the picture VDD pads are red and VSS pads blue, with their source points darker. The four "
        "banks are grey, and each bank's pin edge, which faces the central channel, is drawn dark.",
    ]
    lines = [
        f".. Generated by {COMMAND} from the top's sign-off supply sources. Do not edit.",
        "",
        "Sibuyan-TLB bump map",
        "====================",
        "",
    ]
    for paragraph in text:
        lines += textwrap.wrap(paragraph, 108, break_on_hyphens=False) + [""]
    summary = [("net", "bumps", "points")]
    for net in NETS:
        on_net = [bump for bump in bumps if bump["net"] == net]
        summary.append((net, str(len(on_net)), str(sum(bump["points"] for bump in on_net))))
    lines += rst_table(summary) + [""]
    rows_out = [("bump", "net", "x (um)", "y (um)", "pad (um)")]
    for bump in sorted(bumps, key=lambda bump: (bump["y"], bump["x"])):
        rows_out.append((bump["name"], bump["net"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                         f"{bump['pad']:g} x {bump['pad']:g}"))
    lines += rst_table(rows_out)
    return "\n".join(lines) + "\n"


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return text + [rule]


def draw_picture(bumps, arguments):
    die_width, die_height = arguments.die
    width = round(die_width * SCALE) + 2 * BORDER
    height = round(die_height * SCALE) + 2 * BORDER
    pixels = bytearray([INDEX["background"]]) * (width * height)

    def fill(x0, y0, x1, y1, colour):
        left = max(BORDER + round(x0 * SCALE), 0)
        right = min(BORDER + round(x1 * SCALE), width)
        top = max(BORDER + round((die_height - y1) * SCALE), 0)
        bottom = min(BORDER + round((die_height - y0) * SCALE), height)
        for row in range(top, bottom):
            pixels[row * width + left:row * width + right] = bytes([INDEX[colour]]) * max(right - left, 0)

    # DIE AND BANKS
    line = 1 / SCALE
    fill(0, 0, die_width, die_height, "outline")
    fill(line, line, die_width - line, die_height - line, "die")
    bank_width, bank_height = arguments.bank
    for x, y, pin_side in banks_of(arguments):
        fill(x, y, x + bank_width, y + bank_height, "bank")
        edge = y + bank_height - 2 * line if pin_side == "north" else y
        fill(x, edge, x + bank_width, edge + 2 * line, "pin_edge")

    # PADS AND SOURCE POINTS
    for bump in bumps:
        half = bump["pad"] / 2
        fill(bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half, bump["net"] + "_pad")
        for _, x, y in bump["sources"]:
            fill(x - line, y - line, x + line, y + line, bump["net"] + "_point")

    scanlines = b"".join(b"\0" + pixels[row * width:(row + 1) * width] for row in range(height))
    palette = b"".join(bytes(colour) for colour in PALETTE.values())
    return b"\x89PNG\r\n\x1a\n" + b"".join([
        png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)),
        png_chunk(b"tEXt", b"Comment\0Generated by " + COMMAND.encode() + b"."),
        png_chunk(b"PLTE", palette),
        png_chunk(b"IDAT", zlib.compress(scanlines, 9)),
        png_chunk(b"IEND", b""),
    ])


def png_chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def png_content(data):
    """Chunks of a PNG with the image data inflated."""
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        raise Unreadable("not a PNG")
    chunks = []
    image = b""
    offset = 8
    while offset < len(data):
        (length,) = struct.unpack(">I", data[offset:offset + 4])
        kind = data[offset + 4:offset + 8]
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IDAT":
            image += body
        else:
            chunks.append((kind, body))
        offset += length + 12
    return chunks, zlib.decompress(image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path, help="the top's sign-off configuration")
    parser.add_argument("table", type=Path)
    parser.add_argument("picture", type=Path)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bank", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    arguments = parser.parse_args()

    try:
        bumps, layer = read_bumps(arguments.config, arguments.pitch)
    except (Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    failures, columns, rows = check_array(bumps, arguments.pitch, *arguments.die)
    bank_width, bank_height = arguments.bank
    if 2 * (arguments.margin + bank_width) + arguments.channel > arguments.die[0] + TOLERANCE or \
            2 * (arguments.margin + bank_height) + arguments.channel > arguments.die[1] + TOLERANCE:
        failures.append("the 2 x 2 bank array does not fit on the die")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"bump table: {len(failures)} failed, nothing written")
        return 1

    table = write_table(bumps, layer, columns, rows, arguments)
    picture = draw_picture(bumps, arguments)

    if not arguments.check:
        arguments.table.write_text(table)
        arguments.picture.write_bytes(picture)
        print(f"wrote {arguments.table} and {arguments.picture} ({len(picture)} bytes), {len(bumps)} bumps")
        return 0

    # COMPARISON
    # Pictures are compared after inflating, because another zlib build may deflate the same image
    # to other bytes.
    status = 0
    if not arguments.table.is_file():
        print(f"FAIL: {arguments.table} not found")
        status = 1
    else:
        committed = arguments.table.read_text().splitlines()
        expected = table.splitlines()
        for number in range(max(len(committed), len(expected))):
            old = committed[number] if number < len(committed) else "(end of file)"
            new = expected[number] if number < len(expected) else "(end of file)"
            if old != new:
                print(f"FAIL: {arguments.table} differs from the bump map at line {number + 1}: "
                      f"'{old}', expected '{new}'")
                status = 1
                break
    if not arguments.picture.is_file():
        print(f"FAIL: {arguments.picture} not found")
        status = 1
    else:
        try:
            if png_content(arguments.picture.read_bytes()) != png_content(picture):
                print(f"FAIL: {arguments.picture} differs from the bump map")
                status = 1
        except (Unreadable, zlib.error, struct.error) as error:
            print(f"FAIL: {arguments.picture} unreadable: {error}")
            status = 1
    if status == 0:
        print(f"{arguments.table} and {arguments.picture} match the bump map ({len(bumps)} bumps)")
    return status


if __name__ == "__main__":
    sys.exit(main())
