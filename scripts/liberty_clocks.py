"""Clock pins of a block's Liberty views: capacitance and clock-tree paths."""
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: liberty_clocks.py VIEW.lib...")

print(f"{'view':<22} {'pin':<10} {'cap (fF)':>9} {'min rise':>9} {'max rise':>9} {'min fall':>9} {'max fall':>9}  (ps)")
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"liberty_clocks: {error}")

    # The figures below assume these units
    units = (re.search(r'time_unit\s*:\s*"1ps"', text), re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text))
    if not all(units):
        sys.exit(f"liberty_clocks: {path} is not in ps and fF")
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not library:
        sys.exit(f"liberty_clocks: {path} has no library line")

    # Each pin's block runs to the next pin or the end of the cell
    pins = re.split(r'\n\s*pin\s*\(\s*"?', text)[1:]
    found = 0
    for block in pins:
        name = re.match(r'([^"\)]+)', block).group(1)
        if not re.search(r"clock\s*:\s*true", block):
            continue
        found += 1
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block)
        paths = {}
        for kind, body in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;(.*?)\n\s*\}\s*\n\s*\}", block, re.S):
            for edge in ("rise", "fall"):
                value = re.search(rf'cell_{edge}\(scalar\)\s*\{{\s*values\("([-0-9.]+)"\)', body)
                if value:
                    paths[(kind, edge)] = float(value.group(1))
        if not capacitance or len(paths) != 4:
            sys.exit(f"liberty_clocks: {path}: pin {name} lacks its capacitance or a min or max clock-tree path")
        print(f"{library.group(1):<22} {name:<10} {float(capacitance.group(1)):>9.2f} "
              + " ".join(f"{paths[key]:>9.1f}" for key in (("min", "rise"), ("max", "rise"), ("min", "fall"), ("max", "fall"))))
    if not found:
        sys.exit(f"liberty_clocks: {path} has no clock pin")
