#!/usr/bin/env python3
"""Draws a placed DEF as a map of where each bank's cells land, with the loop's registers marked."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

# a colour for each bank, grey for the other units, black for the macros, white for the loop registers
BANK_COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
                (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230)]
OTHER_COLOUR = (110, 110, 110)
EMPTY_COLOUR = (20, 20, 30)
MACRO_COLOUR = (0, 0, 0)
LOOP_COLOUR = (255, 255, 255)
LOOP_REGISTERS = re.compile(r"u_bank_[0-7]\.(lookup_|update_entry)")
SKIPPED = ("TAPCELL", "FILLER")


def fail(text):
    print(f"bank map: {text}", file=sys.stderr)
    sys.exit(1)


def read_sizes(directory):
    sizes = {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell sizes in {directory}")
    return sizes


def read_placed(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    cells = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif statement.strip():
            fail(f"unplaced or unparsed component: {statement.strip()[:80]}")
    return int(units.group(1)), [int(value) for value in die.groups()], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    units, die, cells = read_placed(arguments.def_path)
    scale = arguments.scale
    columns = (die[2] - die[0]) * scale // units + 1
    lines = (die[3] - die[1]) * scale // units + 1
    pixels = [[EMPTY_COLOUR] * columns for _ in range(lines)]
    counts = {}

    def paint(x, y, width, height, colour):
        left, bottom = x * scale / units, y * scale / units
        for line in range(int(bottom), min(lines, int(bottom + height * scale) + 1)):
            for column in range(int(left), min(columns, int(left + width * scale) + 1)):
                pixels[line][column] = colour

    # macros and logic first, the loop registers last so that they show on top
    loop = []
    for name, master, x, y, orient in cells:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            fail(f"{name}: no size for {master}")
        width, height = sizes[master]
        bank = re.match(r"u_bank_([0-7])[./]", name)
        if master.startswith("fakeregfile"):
            colour = MACRO_COLOUR
        elif bank:
            colour = BANK_COLOURS[int(bank.group(1))]
            counts[bank.group(1)] = counts.get(bank.group(1), 0) + 1
        else:
            colour = OTHER_COLOUR
        if LOOP_REGISTERS.match(name):
            loop.append((x, y, width, height))
        paint(x, y, width, height, colour)
    for x, y, width, height in loop:
        paint(x, y, width, height, LOOP_COLOUR)
    if len(counts) != 8 or not loop:
        fail("the DEF does not hold the cells of eight banks and their loop registers")

    rows = [b"\x00" + b"".join(bytes(colour) for colour in pixels[line]) for line in range(lines - 1, -1, -1)]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0)
    with open(arguments.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
                     + chunk(b"IEND", b""))
    print(f"bank map: {len(cells)} components, {len(loop)} loop registers, cells by bank "
          + ", ".join(f"{bank} {counts[bank]}" for bank in sorted(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
