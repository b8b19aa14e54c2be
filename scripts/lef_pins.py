"""Outline, pins by group, supply straps and obstructions of a block's abstract."""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"lef_pins: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                    help="signal pins whose names match one of the patterns")
args = parser.parse_args()

try:
    lines = open(args.lef).read().splitlines()
except OSError as error:
    fail(str(error))

# Parse
macro = None
size = None
pins = {}
obstructions = defaultdict(list)
section = None
pin = None
layer = None
for number, raw in enumerate(lines, 1):
    line = raw.strip()
    words = line.replace(";", " ").split()
    if not words:
        continue
    key = words[0]
    if section is None:
        if key == "MACRO":
            if macro:
                fail(f"line {number}: a second MACRO ({words[1]})")
            macro = words[1]
            section = "macro"
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
            continue
        else:
            fail(f"line {number}: cannot read '{line}'")
    elif section == "macro":
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and words[1:] == [macro]:
            section = None
        else:
            fail(f"line {number}: cannot read '{line}'")
    elif section == "pin":
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key in ("PORT", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
            continue
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) == 1:
            continue
        elif key == "END" and words[1] == pin["name"]:
            if not pin["shapes"]:
                fail(f"pin {pin['name']} has no shape")
            pins[pin["name"]] = pin
            section = "macro"
        else:
            fail(f"line {number}: cannot read '{line}'")
    elif section == "obs":
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            obstructions[layer].append(tuple(map(float, words[1:5])))
        elif key == "END" and len(words) == 1:
            section = "macro"
        else:
            fail(f"line {number}: cannot read '{line}'")
if not macro or not size or section is not None:
    fail(f"{args.lef} holds no complete MACRO")
width, height = size


def edge_of(shape):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


# Outline
print(f"abstract {args.lef}")
print(f"macro {macro} size {width:.3f} x {height:.3f} um")

# Signal pins
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
print(f"signal pins {len(signals)}, supply pins {len(supplies)} ({', '.join(sorted(supplies))})")
sizes = Counter()
for pin in signals.values():
    for _, x0, y0, x1, y1 in pin["shapes"]:
        sizes[f"{x1 - x0:.3f} x {y1 - y0:.3f}"] += 1
print("signal pin shapes: " + ", ".join(f"{shape} um ({count})" for shape, count in sorted(sizes.items())))

# Spacing along each edge
by_edge = defaultdict(list)
for name, pin in signals.items():
    shape = pin["shapes"][0]
    x, y = centre(shape)
    edge = edge_of(shape)
    by_edge[edge].append((x if edge in ("south", "north") else y, name, shape[0]))
for edge, entries in sorted(by_edge.items()):
    entries.sort()
    gaps = [b[0] - a[0] for a, b in zip(entries, entries[1:])]
    layers = ",".join(sorted({entry[2] for entry in entries}))
    spacing = f"centre spacing min {min(gaps):.3f}, most common {Counter(round(g, 3) for g in gaps).most_common(1)[0][0]:.3f} um" if gaps else "one pin"
    print(f"edge {edge}: {len(entries)} pins on {layers}, centres from {entries[0][0]:.3f} to {entries[-1][0]:.3f} "
          f"({entries[-1][0] - entries[0][0]:.3f} um), {spacing}")

# Groups
print()
print(f"{'group':<16} {'pins':>5} {'edge':<8} {'layer':<6} span of pin centres (um)")
grouped = set()
for spec in args.group:
    name, _, patterns = spec.partition("=")
    members = [pin for pin in signals if any(fnmatch.fnmatchcase(pin, p) for p in patterns.split(","))]
    if not members:
        fail(f"group {name} ({patterns}) matches no signal pin")
    grouped.update(members)
    edges = {edge_of(signals[m]["shapes"][0]) for m in members}
    layers = {signals[m]["shapes"][0][0] for m in members}
    if len(edges) != 1:
        print(f"{name:<16} {len(members):>5} {'+'.join(sorted(edges)):<8} {'+'.join(sorted(layers)):<6} (spread over edges)")
        continue
    edge = edges.pop()
    axis = 0 if edge in ("south", "north") else 1
    positions = sorted(centre(signals[m]["shapes"][0])[axis] for m in members)
    coordinate = "x" if axis == 0 else "y"
    print(f"{name:<16} {len(members):>5} {edge:<8} {'+'.join(sorted(layers)):<6} "
          f"{coordinate} = {positions[0]:.3f} to {positions[-1]:.3f}")
if args.group:
    loose = sorted(set(signals) - grouped)
    if loose:
        fail(f"{len(loose)} signal pins are in no group, first {loose[0]}")

# Buses
print()
print(f"{'bus or pin':<24} {'pins':>5} {'edge':<8} span of pin centres (um)")
buses = defaultdict(list)
for name in signals:
    buses[re.sub(r"\[\d+\]$", "", name)].append(name)
for bus, members in sorted(buses.items(), key=lambda item: min(centre(signals[m]["shapes"][0]) for m in item[1])):
    edge = edge_of(signals[members[0]]["shapes"][0])
    axis = 0 if edge in ("south", "north") else 1
    positions = sorted(centre(signals[m]["shapes"][0])[axis] for m in members)
    print(f"{bus:<24} {len(members):>5} {edge:<8} {'xy'[axis]} = {positions[0]:.3f} to {positions[-1]:.3f}")

# Supply pins
print()
for name, pin in sorted(supplies.items()):
    layers = Counter(shape[0] for shape in pin["shapes"])
    for layer, count in sorted(layers.items()):
        shapes = sorted(s for s in pin["shapes"] if s[0] == layer)
        widths = Counter(round(min(s[3] - s[1], s[4] - s[2]), 3) for s in shapes)
        vertical = all(s[4] - s[2] > s[3] - s[1] for s in shapes)
        starts = sorted(s[1] if vertical else s[2] for s in shapes)
        steps = Counter(round(b - a, 3) for a, b in zip(starts, starts[1:]))
        extent = (min(s[2] for s in shapes), max(s[4] for s in shapes)) if vertical \
            else (min(s[1] for s in shapes), max(s[3] for s in shapes))
        print(f"supply {name} {layer}: {count} {'vertical' if vertical else 'horizontal'} shapes, "
              f"width {', '.join(f'{w:.3f}' for w in sorted(widths))} um, "
              f"first edge at {'xy'[not vertical]} = {starts[0]:.3f}, "
              f"step {', '.join(f'{s:.3f} ({n})' for s, n in sorted(steps.items()))} um, "
              f"running {'y' if vertical else 'x'} = {extent[0]:.3f} to {extent[1]:.3f}")

# Obstructions
print()
for layer, rects in obstructions.items():
    print(f"obstruction {layer}: " + "; ".join(" ".join(f"{v:.3f}" for v in rect) for rect in rects))
