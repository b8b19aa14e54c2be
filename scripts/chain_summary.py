"""Length, clock, polarity and contents of each chain in a scan-chain description."""
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: chain_summary.py LEVEL.chains...")

for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"chain_summary: {error}")

    # Parse
    design = None
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) length (\d+) inversions (\d+)", line)
        tile = re.fullmatch(r"tile (\S+) chain (\d+) length (\d+) inversions (\d+)", line)
        if re.fullmatch(r"design \S+", line):
            design = line.split()[1]
        elif header:
            index, scan_in, scan_out, clock, length, inversions = header.groups()
            chains.append({"index": int(index), "ports": f"{scan_in}, {scan_out}", "clock": clock,
                           "length": int(length), "inversions": int(inversions), "flops": 0, "tiles": []})
        elif re.fullmatch(r"flop \S+", line) and chains:
            chains[-1]["flops"] += 1
        elif tile and chains:
            chains[-1]["tiles"].append((tile.group(1), int(tile.group(2)), int(tile.group(3))))
        else:
            sys.exit(f"chain_summary: {path} line {number}: cannot read '{line}'")
    if not design or not chains:
        sys.exit(f"chain_summary: {path} names no design or no chain")

    # Each chain's stages must add up to its stated length
    print(f"{design} ({path})")
    print(f"{'chain':>5} {'clock':<8} {'stages':>6} {'own flops':>9} {'scan_out':<11} {'ports':<24} tile chains")
    for chain in chains:
        total = chain["flops"] + sum(length for _, _, length in chain["tiles"])
        if total != chain["length"]:
            sys.exit(f"chain_summary: chain {chain['index']} lists {total} stages against its length {chain['length']}")
        polarity = "as shifted" if chain["inversions"] % 2 == 0 else "inverted"
        tiles = ", ".join(f"{name}/{index} ({length})" for name, index, length in chain["tiles"]) or "none"
        print(f"{chain['index']:>5} {chain['clock']:<8} {chain['length']:>6} {chain['flops']:>9} {polarity:<11} "
              f"{chain['ports']:<24} {tiles}")
    longest = max(chains, key=lambda chain: chain["length"])
    print(f"chains {len(chains)}, stages {sum(chain['length'] for chain in chains)}, "
          f"longest chain {longest['index']} with {longest['length']} stages "
          f"({longest['length'] / 100e6 * 1e6:.2f} us a load at 100 MHz)")
    print()
