#!/usr/bin/env python3
# Read a level's GDS view back in KLayout
import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no shapes")
args = parser.parse_args()

failures = []
layout = kdb.Layout()
try:
    layout.read(args.gds)
except (RuntimeError, OSError) as error:
    failures.append(f"does not load: {error}")

if not failures:
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top}")

if not failures:
    top = layout.cell(args.top)
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    if shapes == 0 or top.bbox().empty():
        failures.append("no shapes")

    # Every cell must carry layout, apart from the SRAMs, which have none in the kit.
    for cell in layout.each_cell():
        if cell.bbox().empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
            failures.append(f"cell {cell.name} is empty")

    physical = {}
    for instance in top.each_inst():
        match = re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name)
        if match:
            physical[match.group(1)] = physical.get(match.group(1), 0) + instance.size()
    box = top.dbbox()
    print(f"{args.gds}: top cell {args.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells, {shapes} shapes, physical-only instances {physical or 'none'}")

for failure in failures:
    print(f"VIEWS FAIL {args.top}: {args.gds}: {failure}")
if failures:
    print(f"VIEWS CHECK FAIL {args.top} ({args.gds})")
    sys.exit(1)
print(f"VIEWS CHECK PASS {args.top} ({args.gds})")
