#!/usr/bin/env python3
"""Resource counts of the kernel passes, per link and per knot point.

--bounds prints, as RST tables, the lower bound that each resource puts on
the knot interval, for the 12-joint chain and the branched 12-joint tree;
--contexts K takes the staggered program and capacities of K issue contexts.
"""

import argparse
import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import assembler  # noqa: E402
import gen_cases  # noqa: E402
import kernels  # noqa: E402
import microcode as mc  # noqa: E402

MACROS = {mc.MACRO_LT: "lt", mc.MACRO_II: "ii", mc.MACRO_FP0: "fp0", mc.MACRO_FP1: "fp1"}
COLUMNS = ["slots", "products", "words_in", "words_out", "broadcast",
           "lt", "ii", "fp0", "fp1"]
NAMES = ["base", "forward", "inertia", "backward", "minv_backward", "minv_forward",
         "derivative", "pairs", "fill"]
JOINTS = 12
TREES = [("chain", gen_cases.CHAIN), ("branched", gen_cases.BRANCHED)]


def count(words):
    c = Counter()
    for w in words:
        c["slots"] += 1 + w.get("wait", 0)
        c["products"] += sum(1 for p in ("a_", "b_") if w.get(p + "en"))
        c["words_in"] += w.get("mdst") in (mc.DST_SELF, mc.DST_PARENT)
        c["words_out"] += bool(w.get("osel")) and w.get("orole") == mc.ROLE_SELF
        c["broadcast"] += w.get("mdst") == mc.DST_BROADCAST
        c["moves"] += w.get("mdst", 0) != mc.DST_NONE
        if w.get("sop") in (mc.SRAM_READ, mc.SRAM_WRITE):
            c[MACROS[w["smacro"]]] += 1
    c["slots"] += 2
    return c


def pass_bodies(words, passes):
    bodies = []
    for index, (start, order) in enumerate(passes):
        end = passes[index + 1][0] if index + 1 < len(passes) else len(words)
        bodies.append((NAMES[index], words[start:end], order))
    return bodies


def counts_table():
    words, passes = kernels.build_program()
    total = Counter()
    print(f"{'pass':14}" + "".join(f"{c:>10}" for c in COLUMNS) + "   (per link)")
    for name, body, order in pass_bodies(words, passes):
        c = count(body)
        print(f"{name:14}" + "".join(f"{c[k]:10d}" for k in COLUMNS))
        runs = 1 if order == mc.ORDER_ONCE else JOINTS
        for key, value in c.items():
            total[key] += value * runs
    print(f"{'knot, N=12':14}" + "".join(f"{total[k]:10d}" for k in COLUMNS))
    print("product rows: 144 broadcast words, 144 ii reads, 288 products a tile")


# --- bounds -------------------------------------------------------------------

def ancestry(parents):
    sets = []
    for k, p in enumerate(parents):
        sets.append(set() if p >= k else sets[p] | {p})
    return sets


def pair_products(body, parents):
    """Products that each tile issues in the pairs pass, over all links j."""
    above = ancestry(parents)
    tiles = Counter()
    for j in range(len(parents)):
        subtree = {t for t in range(len(parents)) if t == j or j in above[t]}
        roles = {mc.ROLE_SUBTREE: subtree, mc.ROLE_ANCESTORS: above[j],
                 mc.ROLE_OTHER: set(range(len(parents))) - subtree - above[j]}
        for w in body:
            for t in roles.get(w["lrole"], ()):
                tiles[t] += sum(1 for p in ("a_", "b_") if w[p + "en"])
    return tiles


def critical_path(bodies, parents):
    """Longest path of one knot point with unlimited lanes, issue and spine:
    a link's kernels run in pass order, and a link starts a pass no sooner
    than one row distance after the link it depends on (its parent going
    forward, its children going back)."""
    n = len(parents)
    finish = [0] * n
    for name, body, order in bodies:
        length = assembler.run_length(body)
        if order == mc.ORDER_ONCE:
            finish = [max(finish) + length] * n
            continue
        hop = assembler.hop_latency(body, order, siblings=False)
        ready = [max(finish)] * n if name in ("pairs", "fill") else list(finish)
        start = [0] * n
        links = range(n) if order == mc.ORDER_FORWARD else range(n - 1, -1, -1)
        for k in links:
            start[k] = ready[k]
            if order == mc.ORDER_FORWARD and parents[k] < k:
                start[k] = max(start[k], start[parents[k]] + hop)
            if order == mc.ORDER_BACKWARD:
                for child in range(k + 1, n):
                    if parents[child] == k:
                        start[k] = max(start[k], start[child] + hop)
        finish = [s + length for s in start]
    return max(finish) + n * max(n, 2)


def bound_rows(words, passes, contexts):
    """Rows of resource, then work and bound for the chain and the branched tree."""
    bodies = pass_bodies(words, passes)
    per_link = {name: count(body) for name, body, _ in bodies}
    runs = {name: 1 if order == mc.ORDER_ONCE else JOINTS for name, _, order in bodies}
    total = Counter()
    for name, c in per_link.items():
        for key, value in c.items():
            total[key] += value * runs[name]
    product = JOINTS * JOINTS

    # a tile's products go to its own two lanes only
    own = sum(per_link[name]["products"] for name in NAMES if name not in ("base", "pairs"))
    pairs_body = [body for name, body, _ in bodies if name == "pairs"][0]
    lanes = []
    for _, parents in TREES:
        busiest = own + max(pair_products(pairs_body, parents).values()) + 2 * product
        lanes += [busiest, -(-busiest // 2)]
    rows = [("lane products, busiest tile (2 lanes)", *lanes)]

    issue = total["slots"] + product
    moves = total["moves"] + product
    words_in = sum(per_link[name]["words_in"] for name in NAMES if runs[name] == JOINTS)
    broadcast = total["broadcast"] + product
    shared = [
        (f"issue slots ({contexts} a cycle)", issue, -(-issue // contexts)),
        (f"spine moves ({contexts} a cycle)", moves, -(-moves // contexts)),
        ("spine words into one tile (1 a cycle)", words_in, words_in),
        ("broadcast words (1 a cycle)", broadcast, broadcast),
    ]
    for macro, name in MACROS.items():
        work = total[name] + (product if macro == mc.MACRO_II else 0)
        shared.append((f"{name} port cycles (1 a cycle)", work, work))
    rows += [(label, work, bound, work, bound) for label, work, bound in shared]

    chain, tree = (critical_path(bodies, parents) for _, parents in TREES)
    rows.append(("dependent chain, one knot point", chain, chain, tree, tree))
    rows.append(("dependent chain, two knot buffers", chain, -(-chain // 2), tree, -(-tree // 2)))
    return rows


def rst_table(header, rows):
    cells = [header] + [[f"{c:,}" if isinstance(c, int) else str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def stagger_rows(words, passes, staggers, contexts):
    """What sets each pass's stagger: its busiest port, the row distance
    between links, or the contexts needed to cover one link's run."""
    rows = []
    for (name, body, order), stagger in zip(pass_bodies(words, passes), staggers):
        if order == mc.ORDER_ONCE:
            continue
        c = count(body)
        port = max(c[m] for m in MACROS.values())
        busiest = max(MACROS.values(), key=lambda m: c[m])
        if name == "pairs":
            port, busiest = max(port, c["broadcast"]), "broadcast" if c["broadcast"] >= port else busiest
        hop = assembler.hop_latency(body, order)
        cover = -(-assembler.run_length(body) // contexts)
        rows.append((name, assembler.run_length(body), f"{port} ({busiest})", hop, cover, stagger))
    return rows


def bounds(contexts):
    if contexts == 1:
        words, passes = kernels.build_program()
    else:
        words, passes, staggers = kernels.build_staggered_program(contexts)
    header = ["resource", "chain work", "chain bound", "branched work", "branched bound"]
    print(rst_table(header, bound_rows(words, passes, contexts)))
    if contexts > 1:
        print()
        header = ["pass", "run", "busiest port", "row distance", "run / contexts", "stagger"]
        print(rst_table(header, stagger_rows(words, passes, staggers, contexts)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bounds", action="store_true",
                        help="lower bounds on the knot interval, one per resource")
    parser.add_argument("--contexts", type=int, default=1,
                        help="issue contexts of the sequencer for --bounds")
    args = parser.parse_args()
    if args.bounds:
        bounds(args.contexts)
    else:
        counts_table()


if __name__ == "__main__":
    main()
