"""Layout figures of a routed block from its DEF: outline, macros, grid,
signal wire by layer, what lies in the keep-out, and the tiles' reset net."""
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEFs that give the cells' sizes")
parser.add_argument("--reset-pin", default="core_rst_n", help="block pin whose nets are traced")
args = parser.parse_args()


def fail(message):
    print(f"def_figures: {message}", file=sys.stderr)
    sys.exit(1)


# Cell sizes
sizes = {}
for lef in args.lef:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(str(error))
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"{lef} gives no cell size")


def statements(lines, end):
    """Statements of one DEF section, each a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        if line.startswith(end):
            if tokens:
                fail(f"section {end} ends inside a statement")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    fail(f"no '{end}'")


WIRE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


def routes(tokens, special):
    """Wire segments (layer, width, x0, y0, x1, y1) and vias (name, x, y) of a net."""
    segments, vias = [], []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word not in WIRE_WORDS:
            position += 1
            continue
        if word == "SHIELD":
            position += 1
        layer = tokens[position + 1]
        position += 2
        width = 0
        if special:
            width = int(tokens[position])
            position += 1
        point = None
        while position < len(tokens) and tokens[position] not in WIRE_WORDS:
            word = tokens[position]
            if word == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    fail(f"cannot read point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    segments.append((layer, width, point[0], point[1], x, y))
                point = (x, y)
                position = close + 1
            elif word == "RECT":
                close = tokens.index(")", position)
                position = close + 1
            elif word == "VIRTUAL":
                close = tokens.index(")", position)
                point = None
                position = close + 1
            elif word in ("TAPER",):
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "+":
                if tokens[position + 1] in ("SHAPE", "MASK"):
                    position += 3
                else:
                    break
            elif re.fullmatch(r"[A-Za-z_][\w.]*", word) and point is not None:
                vias.append((word, *point))
                position += 1
            else:
                fail(f"cannot read '{word}' in the wiring of layer {layer}")
    return segments, vias


def overlaps(box, rect):
    return box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]


# Sections
try:
    handle = open(args.def_file)
except OSError as error:
    fail(str(error))
lines = iter(handle)
units = die = design = None
rows = []
components = {}
pins = {}
blockages = []
special_segments = []
special_vias = []
wire_by_layer = Counter()
nets_routed = 0
keepout_signal = Counter()
net_pins = {}
pin_nets = {}
for line in lines:
    words = line.split()
    if not words:
        continue
    head = words[0]
    if head == "DESIGN":
        design = words[1]
    elif head == "UNITS":
        units = int(words[3])
    elif head == "DIEAREA":
        die = tuple(int(value) for value in words if re.fullmatch(r"-?\d+", value))
    elif head == "ROW":
        rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), words[2]))
    elif head == "COMPONENTS":
        for tokens in statements(lines, "END COMPONENTS"):
            if "PLACED" in tokens or "FIXED" in tokens:
                at = tokens.index("(")
                components[tokens[1]] = (tokens[2], int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
            else:
                fail(f"component {tokens[1]} is not placed")
    elif head == "PINS":
        for tokens in statements(lines, "END PINS"):
            if "PLACED" in tokens or "FIXED" in tokens:
                key = "PLACED" if "PLACED" in tokens else "FIXED"
                at = tokens.index(key)
                pins[tokens[1]] = (int(tokens[at + 2]), int(tokens[at + 3]))
    elif head == "BLOCKAGES":
        for tokens in statements(lines, "END BLOCKAGES"):
            numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
            if len(numbers) != 4 or tokens[1] not in ("LAYER", "PLACEMENT"):
                fail(f"cannot read blockage '{' '.join(tokens)}'")
            blockages.append((tokens[2] if tokens[1] == "LAYER" else "placement", tuple(numbers)))
    elif head == "SPECIALNETS":
        for tokens in statements(lines, "END SPECIALNETS"):
            segments, vias = routes(tokens, True)
            special_segments += [(tokens[1], *segment) for segment in segments]
            special_vias += [(tokens[1], *via) for via in vias]
    elif head == "NETS":
        keepouts = [rect for layer, rect in blockages if layer != "placement"]
        for tokens in statements(lines, "END NETS"):
            name = tokens[1]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            segments, vias = routes(tokens, False)
            if segments or vias:
                nets_routed += 1
            for layer, _, x0, y0, x1, y1 in segments:
                wire_by_layer[layer] += abs(x1 - x0) + abs(y1 - y0)
                box = (min(x0, x1) - 50, min(y0, y1) - 50, max(x0, x1) + 50, max(y0, y1) + 50)
                if any(overlaps(box, rect) for rect in keepouts):
                    keepout_signal[layer] += 1
            for via, x, y in vias:
                if any(overlaps((x - 50, y - 50, x + 50, y + 50), rect) for rect in keepouts):
                    keepout_signal[via] += 1
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[:tokens.index("+")] if "+" in tokens else tokens))
            net_pins[name] = connections
            for instance, pin in connections:
                pin_nets[(instance, pin)] = name
    elif head == "END" and words[1:] == ["DESIGN"]:
        break
handle.close()
if not (units and die and design and components):
    fail(f"{args.def_file} lacks its units, die area, design name or components")


def um(value):
    return value / units


# Outline and core
print(f"design {design} ({args.def_file})")
print(f"die ({um(die[0]):.3f}, {um(die[1]):.3f}) to ({um(die[2]):.3f}, {um(die[3]):.3f}) um, "
      f"{um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")
if not rows:
    fail("no rows")
row_starts = sorted({row[1] for row in rows})
row_height = min(b - a for a, b in zip(row_starts, row_starts[1:]))
row_box = (min(r[0] for r in rows), row_starts[0], max(r[0] + r[2] * r[4] for r in rows), row_starts[-1] + row_height)
print(f"rows span ({um(row_box[0]):.3f}, {um(row_box[1]):.3f}) to ({um(row_box[2]):.3f}, {um(row_box[3]):.3f}) um, "
      f"{um(row_box[2] - row_box[0]):.3f} x {um(row_box[3] - row_box[1]):.3f} um, {len(rows)} rows")

# Macros and blocks
print()
print(f"{'instance':<26} {'master':<18} {'x (um)':>9} {'y (um)':>9} orientation")
blocks = {name: entry for name, entry in components.items() if not entry[0].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))}
for name, (master, x, y, orientation) in sorted(blocks.items(), key=lambda item: (item[1][0], -item[1][2], item[1][1])):
    print(f"{name:<26} {master:<18} {um(x):>9.3f} {um(y):>9.3f} {orientation}")
unsized = sorted({entry[0] for entry in components.values()} - set(sizes))
if unsized:
    fail(f"no LEF gives the size of {len(unsized)} masters, first {unsized[0]}")

# South pins against the neighbouring blocks
south = sorted(x for x, y in pins.values() if y <= die[1] + 1000)
if south:
    low, high = south[0], south[-1]
    lower = {n: e for n, e in blocks.items() if e[2] + sizes[e[0]][1] * units < (die[1] + die[3]) / 2}
    left = [(x + sizes[m][0] * units, n) for n, (m, x, y, o) in lower.items() if x + sizes[m][0] * units <= low]
    right = [(x, n) for n, (m, x, y, o) in lower.items() if x >= high]
    print(f"south pins x = {um(low):.3f} to {um(high):.3f} um, between "
          f"{max(left)[1] if left else 'the die edge'} (right edge {um(max(left)[0]) if left else 0:.3f}) and "
          f"{min(right)[1] if right else 'the die edge'} (left edge {um(min(right)[0]) if right else 0:.3f})")

# Keep-out
print()
for layer, rect in blockages:
    print(f"blockage {layer}: ({um(rect[0]):.3f}, {um(rect[1]):.3f}) to ({um(rect[2]):.3f}, {um(rect[3]):.3f}) um")
placement = [rect for layer, rect in blockages if layer == "placement"]
for rect in placement:
    inside = []
    for name, (master, x, y, orientation) in components.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width * units, y + height * units), rect):
            inside.append(name)
    print(f"cells overlapping the placement blockage: {len(inside)}" + (f", first {inside[0]}" if inside else ""))
keepouts = [rect for layer, rect in blockages if layer != "placement"]
print(f"signal shapes within 0.05 um of a routing blockage: {sum(keepout_signal.values())}"
      + "".join(f", {layer} {count}" for layer, count in sorted(keepout_signal.items())))
crossing = Counter()
for net, layer, width, x0, y0, x1, y1 in special_segments:
    half = width // 2
    box = (min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    if width and any(overlaps(box, rect) for rect in keepouts):
        centre = (x0 + x1) / 2 if x0 == x1 else (y0 + y1) / 2
        crossing[(net, layer, width, "x" if x0 == x1 else "y", centre)] += 1
for (net, layer, width, axis, centre), count in sorted(crossing.items()):
    print(f"supply stripe over the keep-out: {net} {layer} width {um(width):.3f} um at {axis} = {um(centre):.3f} um")
via_crossing = Counter((net, via) for net, via, x, y in special_vias
                       if any(overlaps((x, y, x + 1, y + 1), rect) for rect in keepouts))
for (net, via), count in sorted(via_crossing.items()):
    print(f"supply vias in the keep-out: {net} {via} {count}")

# Grid by layer
print()
print(f"{'net':<4} {'layer':<5} {'width (um)':<18} {'direction':<10} stripe pitch (um, count)")
grid = defaultdict(set)
for net, layer, width, x0, y0, x1, y1 in special_segments:
    if width:
        vertical = x0 == x1 and y0 != y1
        grid[(net, layer, width, "vertical" if vertical else "horizontal")].add(x0 if vertical else y0)
for (net, layer, width, direction), centres in sorted(grid.items(), key=lambda item: (item[0][0], int(item[0][1][1:]) if item[0][1][1:].isdigit() else 0)):
    ordered = sorted(centres)
    steps = Counter(round(um(b - a), 3) for a, b in zip(ordered, ordered[1:]))
    common = ", ".join(f"{step:g} ({count})" for step, count in steps.most_common(3))
    print(f"{net:<4} {layer:<5} {um(width):<18.3f} {direction:<10} {common or 'one stripe'}")

# Signal wire by layer
print()
print(f"signal wire of {nets_routed} routed nets, by layer (um):")
for layer in sorted(wire_by_layer, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
    print(f"  {layer:<4} {um(wire_by_layer[layer]):>12.1f}")
print(f"  total {um(sum(wire_by_layer.values())):>11.1f}")

# Reset of the blocks, traced back through buffers and inverters to its register
print()
OUTPUTS = ("Y", "Q", "QN", "GCLK", "CON", "SN")
found = 0
for block in sorted(blocks, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
    net = pin_nets.get((block, args.reset_pin))
    if net is None:
        continue
    found += 1
    path = []
    for _ in range(64):
        drivers = [(instance, pin) for instance, pin in net_pins[net] if pin in OUTPUTS or instance == "PIN"]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "PIN":
            path.append(f"port {pin}")
            break
        master = components[instance][0]
        path.append(f"{instance} ({master.split('_ASAP7')[0]})")
        if not re.match(r"(BUF|HB|INV)", master):
            break
        net = pin_nets[(instance, "A")]
    else:
        fail(f"{block}/{args.reset_pin}: no register within 64 stages")
    print(f"{block}/{args.reset_pin} from {' <- '.join(path)}")
if not found:
    fail(f"no block's {args.reset_pin} is connected")
