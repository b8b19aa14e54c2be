#!/usr/bin/env python3
"""Setup slack at each tile input, through the tile's view and in flat timing."""
import argparse
import re
import statistics
import sys


def tile_inputs(lef_path):
    text = open(lef_path).read()
    names = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if "DIRECTION INPUT" not in body or re.search(r"USE (CLOCK|POWER|GROUND)", body):
            continue
        if name in ("core_clk", "core_rst_n") or name.startswith("scan"):
            continue
        names.append(name)
    if not names:
        sys.exit(f"tile_view_error: no input pins read from {lef_path}")
    return names


def read_table(path, columns):
    table = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != columns:
            sys.exit(f"tile_view_error: {path}:{number}: cannot read '{line.rstrip()}'")
        try:
            table[(words[0], words[1])] = [float(word) for word in words[2:]]
        except ValueError:
            sys.exit(f"tile_view_error: {path}:{number}: cannot read '{line.rstrip()}'")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--pins-out")
    parser.add_argument("--view")
    parser.add_argument("--flat")
    args = parser.parse_args()

    if args.pins_out:
        with open(args.pins_out, "w") as out:
            out.write("\n".join(tile_inputs(args.lef)) + "\n")
        return

    view = read_table(args.view, 5)
    flat = read_table(args.flat, 3)
    if set(view) != set(flat):
        sys.exit(f"tile_view_error: the two sessions list different pins ({len(view)} against {len(flat)})")
    rows = []
    for key, (slack, rise, fall) in view.items():
        rows.append((slack - flat[key][0], slack, flat[key][0], max(rise, fall), "/".join(key)))

    # Error by input slew at the tile pin
    print("slew at pin, ps   pins   view less flat, ps: median   worst")
    bins = [(0, 40), (40, 60), (60, 80), (80, 100), (100, 200), (200, 400)]
    for low, high in bins:
        errors = [row[0] for row in rows if low <= row[3] < high]
        if errors:
            print(f"{low:5d} to {high:<5d}  {len(errors):6d}   {statistics.median(errors):25.1f} {max(errors):7.1f}")
    print()
    print("tightest pins in flat timing")
    print("pin                             view    flat   slew")
    for row in sorted(rows, key=lambda row: row[2])[:10]:
        print(f"{row[4]:30s} {row[1]:7.1f} {row[2]:7.1f} {row[3]:6.1f}")
    print(f"\n{len(rows)} tile input pins compared")


if __name__ == "__main__":
    main()
