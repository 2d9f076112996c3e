#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

# tile grid of nextpnr-ecp5
DEVICES = {"85k": (127, 96)}

# units of bf_top by cell name, first match wins, each with its own colour
UNITS = [
    ("trackers", (60, 80, 150), r"core\.track_array\.channel\[\d+\]\.beam\["),
    ("delay lines", (0, 170, 170), r"core\.track_array\.channel\[\d+\]\.delay_line\."),
    ("loaders and tx terms", (120, 200, 255), r"core\.track_array\."),
    ("decimators", (230, 25, 75), r"core\.backend\.gen_decimator\["),
    ("combs and apodization", (245, 130, 48), r"core\.backend\.(gen_comb\[|gen_beam\[\d+\]\.apodizer\.|inverse_rom)"),
    ("filters and format", (255, 225, 25), r"core\."),
    ("left capture", (60, 180, 75), r"(left_side|aligner|training_control|trigger_rx)\.|(left_clk|left_lane\[\d+\]|trigger|left_train)\$"),
    ("right capture", (170, 255, 195), r"(right_side|right_fifo)\.|(right_clk|right_lane\[\d+\]|right_train)\$"),
    ("clock monitors", (128, 128, 0), r"(left_monitor|right_monitor)\."),
    ("replay", (145, 30, 180), r"(replay_core|replay_left|buffers|event_fifo|grant_fifo|left_error_sync)\."),
    ("output link", (240, 50, 230), r"link_tx\.|(link_clk|link_data\[\d+\])\$"),
    ("trace", (250, 190, 212), r"host\.trace\."),
    ("parameter fetch", (170, 110, 40), r"host\.fetch\."),
    ("hyperram", (220, 190, 255), r"host\.(hram_ctrl|arbiter|hram_host)\.|hram_\w+(\[\d+\])?\$|\$gbuf\$host\.hram_ctrl\."),
    ("usb port and registers", (255, 250, 200), r"host\.|(usb_\w+(\[\d+\])?)\$"),
    ("clocks and top level", (255, 255, 255), r"clocks\.|\$gbuf\$|(osc_clk|reset_n|led\[\d+\])\$"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, _, pattern in UNITS]
UNIT_COLOURS = {name: colour for name, colour, _ in UNITS}

# cells without a hierarchical name, by the RTL file that made them
SOURCES = {
    "rtl/bridge/bf_training.sv": "left capture",
    "rtl/bridge/bf_lane_align.sv": "left capture",
    "rtl/bridge/bf_trigger_rx.sv": "left capture",
    "rtl/host/bf_usb_port.sv": "usb port and registers",
    "rtl/host/bf_regs.sv": "usb port and registers",
    "rtl/host/bf_reg_bridge.sv": "usb port and registers",
    "rtl/top/bf_top.sv": "clocks and top level",
    "rtl/top/bf_clocks.sv": "clocks and top level",
}

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
           (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255), (170, 110, 40),
           (255, 250, 200), (128, 0, 0), (170, 255, 195), (128, 128, 0)]
OTHER = (160, 160, 160)
BACKGROUND = (16, 16, 24)
GRID = (40, 40, 52)
TEXT = (230, 230, 230)
UNATTRIBUTED = "unattributed"

# nets with more sinks than this (clocks, resets, enables) say nothing about a cell's unit
NEIGHBOUR_FANOUT = 64

CLOCK_TYPES = ("EHXPLLL", "ECLKBRIDGECS", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA", "DCSC")

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")

# 5 x 7 glyphs, one string of five bits per row
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "/": "00001 00001 00010 00100 01000 10000 10000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110", "$": "00100 01111 10100 01110 00101 11110 00100",
    ":": "00000 01100 01100 00000 01100 01100 00000",
}
UNKNOWN_GLYPH = "11111 10001 10001 10001 10001 10001 11111"


def fail(message):
    print(f"placement_png: {message}", file=sys.stderr)
    return 2


def unit_by_name(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def source_file(info):
    source = info.get("attributes", {}).get("src", "")
    return source.split("|")[0].split(":")[0] if source else ""


def assign_units(cells):
    units = {}
    for name, info in cells.items():
        unit = unit_by_name(name) or SOURCES.get(source_file(info))
        if unit is None and "." in name and not name.startswith("$"):
            unit = name.split(".", 1)[0]
        if unit is not None:
            units[name] = unit

    # the rest (carry chains that the packer split, cells named after a top-level net)
    # take the unit that most of their neighbours on small nets belong to
    sinks = {}
    for name, info in cells.items():
        for bits in info.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append(name)
    neighbours = {}
    for name, info in cells.items():
        if name in units:
            continue
        near = []
        for bits in info.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int) and len(sinks[bit]) <= NEIGHBOUR_FANOUT:
                    near.extend(other for other in sinks[bit] if other != name)
        neighbours[name] = near

    order = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
    waiting = set(neighbours)
    while waiting:
        found = {}
        for name in waiting:
            votes = {}
            for other in neighbours[name]:
                if other in units:
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order.get(unit, len(order)), unit))
        if not found:
            break
        units.update(found)
        waiting -= set(found)
    for name in waiting:
        units[name] = UNATTRIBUTED
    return units


def group_of(name, info, mode, units):
    if mode == "type":
        return info["type"]
    return units[name]


def draw_text(image, top, left, text, colour, scale):
    for character in text.upper():
        rows = FONT.get(character, UNKNOWN_GLYPH).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * scale, left + column * scale
                    image[y:y + scale, x:x + scale] = colour
        left += 6 * scale


def write_png(path, image, legend):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    text = b"Comment\x00" + legend.encode("latin-1", "replace")
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", text))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def box(values, low, high):
    ordered = sorted(values)
    first = ordered[int(low * (len(ordered) - 1))]
    last = ordered[int(round(high * (len(ordered) - 1)))]
    return first, last


def span(xs, ys, fraction):
    low = (1 - fraction) / 2
    x0, x1 = box(xs, low, 1 - low)
    y0, y1 = box(ys, low, 1 - low)
    return f"X{x0} to X{x1}, Y{y0} to Y{y1}"


def write_table(path, placed, clock_cells, ranked, args):
    total = len(placed)
    by_group = {}
    for x, y, _, group, kind in placed:
        by_group.setdefault(group, []).append((x, y, kind))

    lines = [
        ".. generated by tools/placement_png.py from the routed netlist, do not edit",
        "",
        f"Placement of run {args.run}, commit {args.commit}, seed {args.seed}: {total:,} placed cells.",
        "",
        ".. csv-table::",
        "   :header: Unit, LUT4, FF, RAMW, DP16KD, MULT18X18D, Share of cells, All cells within, 90 % of cells within",
        "   :widths: 20, 8, 8, 7, 7, 9, 8, 17, 16",
        "",
    ]
    for group in ranked:
        members = by_group[group]
        kinds = [kind for _, _, kind in members]
        xs = [x for x, _, _ in members]
        ys = [y for _, y, _ in members]
        counts = [kinds.count(kind) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")]
        share = 100.0 * len(members) / total
        figures = ", ".join(f'"{count:,}"' for count in counts)
        lines.append(f'   {group}, {figures}, {share:.1f} %, "{span(xs, ys, 1.0)}", "{span(xs, ys, 0.9)}"')

    lines += ["", ".. csv-table::", "   :header: Cell, Type, Site", "   :widths: 45, 20, 35", ""]
    for name, kind, bel in sorted(clock_cells, key=lambda cell: (CLOCK_TYPES.index(cell[1]), cell[0])):
        lines.append(f'   "{name}", {kind}, {bel}')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a routed nextpnr-ecp5 design.")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    parser.add_argument("--device", default="85k", choices=sorted(DEVICES))
    parser.add_argument("--colour", default="hierarchy", choices=("hierarchy", "type"))
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    parser.add_argument("--table", help="also write the unit and clock cell tables as reStructuredText")
    parser.add_argument("--run", help="run named in the table")
    parser.add_argument("--commit", help="commit named in the table")
    parser.add_argument("--seed", help="seed named in the table")
    args = parser.parse_args()
    if args.table and not (args.run and args.commit and args.seed):
        parser.error("--table needs --run, --commit and --seed")

    try:
        with open(args.routed) as handle:
            modules = list(json.load(handle)["modules"].values())
        if len(modules) != 1:
            raise ValueError(f"{len(modules)} modules, expected 1")
        cells = modules[0]["cells"]
    except (OSError, ValueError, KeyError) as problem:
        return fail(f"cannot read {args.routed}: {problem}")

    columns, rows = DEVICES[args.device]
    scale = args.scale
    units = assign_units(cells)
    placed = []
    unplaced = []
    clock_cells = []
    for name, info in cells.items():
        bel = info.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if not match:
            unplaced.append(name)
            continue
        x, y = int(match[1]), int(match[2])
        if x >= columns or y >= rows:
            return fail(f"{name} at {bel} is outside the {args.device} grid")
        placed.append((x, y, match[3], group_of(name, info, args.colour, units), info["type"]))
        if info["type"] in CLOCK_TYPES:
            clock_cells.append((name, info["type"], bel))
    if not placed and not unplaced:
        return fail(f"{args.routed} holds no cells")
    if unplaced:
        return fail(f"{len(unplaced)} cells have no placement, {len(placed)} placed "
                    f"(first: {', '.join(unplaced[:3])})")

    counts = {}
    for placement in placed:
        counts[placement[3]] = counts.get(placement[3], 0) + 1
    ranked = sorted(counts, key=lambda group: (-counts[group], group))
    spare = iter([colour for colour in PALETTE if colour not in UNIT_COLOURS.values()] + PALETTE)
    colours = {}
    for group in ranked:
        if group in UNIT_COLOURS:
            colours[group] = UNIT_COLOURS[group]
        elif group == UNATTRIBUTED:
            colours[group] = OTHER
        else:
            colours[group] = next(spare, OTHER)

    # legend rows below the grid, two entries a row
    text_scale = 2
    line = 9 * text_scale
    legend_columns = 2
    legend_rows = (len(ranked) + legend_columns - 1) // legend_columns
    width = columns * scale
    height = rows * scale + 6 + legend_rows * line + 4
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    image[0:rows * scale:scale, :width] = GRID
    image[:rows * scale, 0:width:scale] = GRID

    # cells, a sub-tile offset per BEL so that a full slice shows several dots
    for x, y, bel, group, _ in placed:
        slot = sum(bel.encode()) % max(1, (scale - 2) ** 2)
        dx, dy = 1 + slot % (scale - 2), 1 + slot // (scale - 2)
        image[y * scale + dy, x * scale + dx] = colours[group]

    total = len(placed)
    column_width = width // legend_columns
    for index, group in enumerate(ranked):
        top = rows * scale + 6 + (index // legend_columns) * line
        left = 4 + (index % legend_columns) * column_width
        image[top:top + 7 * text_scale, left:left + 7 * text_scale] = colours[group]
        label = f"{group} {100.0 * counts[group] / total:.1f}%"
        room = (column_width - 7 * text_scale - 12) // (6 * text_scale)
        draw_text(image, top, left + 7 * text_scale + 6, label[:room], TEXT, text_scale)

    legend = "; ".join(f"{colours[group]} {group}: {counts[group]}" for group in ranked)
    write_png(args.png, image, legend)
    if args.table:
        write_table(args.table, placed, clock_cells, ranked, args)
    print(f"placement_png: {len(placed)} cells in {len(ranked)} groups, {image.shape[1]}x{image.shape[0]} pixels")
    for group in ranked:
        red, green, blue = colours[group]
        print(f"  #{red:02x}{green:02x}{blue:02x}  {counts[group]:7d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
