#!/usr/bin/env python3
"""File list of one revision's hand-off views, as an RST table with sizes and checksums."""

import argparse
import hashlib
import pathlib
import sys


def required_views(top, corners, modes):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_pg.v"]
    for corner in corners:
        names += [f"{top}_{corner}.lib", f"{top}_{corner}.spef"]
    names += [f"{top}_{mode}.sdc" for mode in modes]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(rows):
    header = ("file", "bytes", "sha256")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        name, size, digest = row
        lines.append(f"{name.ljust(widths[0])}  {size.rjust(widths[1])}  {digest}")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()

    if not arguments.folder.is_dir():
        sys.exit(f"release_files: {arguments.folder} is no folder")

    faults = []
    rows = []
    for path in sorted(arguments.folder.iterdir()):
        if not path.is_file():
            faults.append(f"{path.name} is not a plain file")
            continue
        rows.append((path.name, str(path.stat().st_size), sha256(path)))

    sizes = {name: int(size) for name, size, _ in rows}
    for name in required_views(arguments.top, arguments.corners, arguments.modes):
        if name not in sizes:
            faults.append(f"{name} is missing")
        elif sizes[name] == 0:
            faults.append(f"{name} is empty")

    if faults:
        for fault in faults:
            print(f"release_files: {arguments.folder}: {fault}", file=sys.stderr)
        sys.exit(1)
    print(table(rows))


if __name__ == "__main__":
    main()
