#!/usr/bin/env python3
"""Resource counts of the kernel passes, per link and per knot point.

--mapping picks the kernel program (column, the ROM's, or link). --bounds
prints, as RST tables, the lower bound that each resource puts on the knot
interval, for the 12-joint chain and the branched 12-joint tree; --contexts K
takes the staggered program and capacities of K issue contexts.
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
from dynamics import BASE, ancestor_sets  # noqa: E402

MACROS = {mc.MACRO_LT: "lt", mc.MACRO_II: "ii", mc.MACRO_FP0: "fp0", mc.MACRO_FP1: "fp1"}
COLUMNS = ["slots", "products", "words_in", "words_out", "broadcast",
           "lt", "ii", "fp0", "fp1"]
TILES = 12
LANES = 2 * TILES
PRODUCT_ROWS = 12
LOADER_ROWS = 144
SEQUENCER_STEPS = 2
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
    c["slots"] += SEQUENCER_STEPS
    return c


class Tree:
    def __init__(self, parents):
        self.parents = list(parents)
        self.joints = len(parents)
        self.ancestors = ancestor_sets(parents)
        self.depth = max(len(a) for a in self.ancestors) + 1

    def subtree(self, link):
        return {t for t in range(self.joints) if t == link or link in self.ancestors[t]}

    def role(self, role, link):
        parent = self.parents[link]
        if role == mc.ROLE_SELF:
            return {link}
        if role == mc.ROLE_PARENT:
            return set() if parent == BASE else {parent}
        if role == mc.ROLE_ALL:
            return set(range(self.joints))
        if role == mc.ROLE_SUBTREE:
            return self.subtree(link)
        if role == mc.ROLE_ANCESTORS:
            return set(self.ancestors[link])
        if role == mc.ROLE_OTHER:
            return set(range(self.joints)) - self.subtree(link) - self.ancestors[link]
        return set()

    def mask(self, mask, column, link):
        subtree = column < self.joints and link in self.ancestors[column] | {column}
        return {mc.MASK_NONE: True,
                mc.MASK_SUBTREE: subtree,
                mc.MASK_STRICT_SUBTREE: subtree and column != link,
                mc.MASK_ANCESTOR: column in self.ancestors[link],
                mc.MASK_SELF: column == link,
                mc.MASK_HAS_PARENT: self.parents[link] != BASE}[mask]


# --- counts and estimates on today's sequencer ----------------------------------

def hop(words, order):
    """Slots by which a link must follow the link before it in the sweep: the
    largest distance from the first read of a row to the slot after the last
    write of that row, over the rows that the kernel both writes for the next
    link and reads from the last one; None without such rows."""
    into = {mc.ADDR_ABSOLUTE, mc.ADDR_PARENT if order == mc.ORDER_FORWARD else mc.ADDR_SELF}
    outof = {mc.ADDR_ABSOLUTE, mc.ADDR_SELF if order == mc.ORDER_FORWARD else mc.ADDR_PARENT}
    first, last = {}, {}
    slot = 0
    for w in words:
        key = (w.get("smacro"), w.get("saddr", 0) & 15)
        if w.get("sop") == mc.SRAM_READ and w["smode"] in into:
            first.setdefault(key, slot)
        if w.get("sop") == mc.SRAM_WRITE and w["smode"] in outof:
            last[key] = slot
        slot += 1 + w.get("wait", 0)
    distances = [last[key] + 1 - first[key] for key in first if key in last]
    return max(distances) if distances else None


def knot_counts(passes, tree):
    """Per knot point: totals and the busiest tile's share."""
    n = tree.joints
    total = Counter()
    tile_products = Counter()
    tile_slots = Counter()
    chain = {}
    for name, words, order in passes:
        links = [0] if order == mc.ORDER_ONCE else list(range(n))
        if order == mc.ORDER_BACKWARD:
            links.reverse()
        c = count(words)
        length = c["slots"]
        step = kernels.COLUMN_HOPS.get(name, hop(words, order))
        latency = length + (tree.depth - 1) * step if step and order != mc.ORDER_ONCE else length

        # The links of a pass take turns on the broadcast bus and on each
        # macro's port, so the pass lasts at least the busiest one's uses
        # over all links, plus the lead-in to its first use in a kernel and
        # the tail after its last
        uses = {}
        for link in links:
            slot = 0
            for w in words:
                if w.get("mdst") == mc.DST_BROADCAST:
                    uses.setdefault("broadcast", []).append(slot)
                if w.get("sop") == mc.SRAM_READ or (
                        w.get("sop") == mc.SRAM_WRITE
                        and tree.mask(w.get("mmask", 0), w.get("mcol", 0), link)):
                    uses.setdefault(MACROS[w["smacro"]], []).append(slot)
                slot += 1 + w.get("wait", 0)
        limits = [min(u) + len(u) + length - 1 - max(u) for u in uses.values()]
        chain[name] = max([latency] + limits)
        for link in links:
            total["slots"] += length
            for w in words:
                lanes = sum(1 for p in ("a_", "b_") if w.get(p + "en"))
                lane_tiles = tree.role(w.get("lrole", 0), link) if lanes else set()
                out_tiles = tree.role(w.get("orole", 0), link) if w.get("osel") else set()
                in_tiles = {link} if w.get("mdst") == mc.DST_SELF else (
                    tree.role(mc.ROLE_PARENT, link) if w.get("mdst") == mc.DST_PARENT else set())
                for t in lane_tiles:
                    tile_products[t] += lanes
                for t in lane_tiles | out_tiles | in_tiles:
                    tile_slots[t] += 1
                total["products"] += lanes * len(lane_tiles)
                total["words_in"] += bool(in_tiles)
                total["moves"] += bool(w.get("msrc") or w.get("mdst"))
                total["broadcast"] += w.get("mdst") == mc.DST_BROADCAST
                if w.get("sop") == mc.SRAM_READ or (
                        w.get("sop") == mc.SRAM_WRITE
                        and tree.mask(w.get("mmask", 0), w.get("mcol", 0), link)):
                    total[MACROS[w["smacro"]]] += 1
    product = PRODUCT_ROWS * n
    for t in range(n):
        tile_products[t] += 2 * product
        tile_slots[t] += product
    total["products"] += 2 * product * n
    total["broadcast"] += product
    total["moves"] += product
    total["ii"] += product
    total["lt"] += LOADER_ROWS
    total["tile_products"] = max(tile_products.values())
    total["tile_slots"] = max(tile_slots.values())
    total["chain"] = sum(chain.values()) + product
    total["chain_passes"] = chain
    return total


def estimate_rows(total):
    """Each resource's count per knot point, which is also a lower bound on
    the interval in cycles, with the sequencer it applies to."""
    rows = [
        ("issue slots, one word a cycle", total["slots"], "today"),
        ("lane products / 24 lanes", -(-total["products"] // LANES), "all"),
        ("busiest tile's lane products / 2 lanes", -(-total["tile_products"] // 2), "all"),
        ("busiest tile's operation slots", total["tile_slots"], "all"),
        ("spine moves, one a cycle", total["moves"], "spine"),
        ("spine words into tiles", total["words_in"], "info"),
        ("broadcast words", total["broadcast"], "all"),
    ]
    rows += [(f"{m} port cycles", total[m], "all") for m in ("lt", "ii", "fp0", "fp1")]
    rows.append(("dependent chain (estimate)", total["chain"], "all"))
    return rows


def binding(rows, kinds):
    value, label = max((v, label) for label, v, kind in rows if kind in kinds)
    return f"{value} ({label})"


def counts_table(mapping):
    passes = kernels.program_passes(mapping)
    total = Counter()
    print(f"{'pass':18}" + "".join(f"{c:>10}" for c in COLUMNS) + "   (per link)")
    for name, words, order in passes:
        c = count(words)
        print(f"{name:18}" + "".join(f"{c[k]:10d}" for k in COLUMNS))
        for key, value in c.items():
            total[key] += value * (1 if order == mc.ORDER_ONCE else JOINTS)
    print(f"{'knot, N=12':18}" + "".join(f"{total[k]:10d}" for k in COLUMNS))
    print("product rows: 144 broadcast words, 144 ii reads, 288 products a tile")
    print(f"ROM words: {sum(len(words) for _, words, _ in passes)}")

    print()
    trees = [("chain12", Tree(gen_cases.CHAIN)), ("tree12", Tree(gen_cases.BRANCHED))]
    totals = [knot_counts(passes, tree) for _, tree in trees]
    tables = [estimate_rows(total) for total in totals]
    print(f"{'per knot point, N=12':42}" + "".join(f"{name:>10}" for name, _ in trees))
    for index, (label, _, _) in enumerate(tables[0]):
        print(f"{label:42}" + "".join(f"{table[index][1]:10d}" for table in tables))
    print()
    print(f"{'dependent chain by pass (estimate)':42}" + "".join(f"{name:>10}" for name, _ in trees))
    for name, _, _ in passes:
        print(f"{name:42}" + "".join(f"{total['chain_passes'][name]:10d}" for total in totals))
    print(f"{'product':42}" + "".join(f"{PRODUCT_ROWS * tree.joints:10d}" for _, tree in trees))
    print()
    cases = [("today's sequencer", ("today", "all", "spine")),
             ("several tiles a cycle, one spine move a cycle", ("all", "spine")),
             ("several tiles a cycle, spine not binding", ("all",))]
    for label, kinds in cases:
        print(f"bound, {label}: " + ", ".join(
            f"{name} {binding(table, kinds)}" for (name, _), table in zip(trees, tables)))


# --- bounds ---------------------------------------------------------------------

def pass_bodies(words, passes, names):
    bodies = []
    for index, (start, order) in enumerate(passes):
        end = passes[index + 1][0] if index + 1 < len(passes) else len(words)
        bodies.append((names[index], words[start:end], order))
    return bodies


def tile_products(bodies, tree):
    """Products that each tile issues in its own two lanes, over every link
    of every pass but the base pass."""
    tiles = Counter()
    for name, body, order in bodies:
        if name == "base":
            continue
        links = [0] if order == mc.ORDER_ONCE else range(tree.joints)
        for link in links:
            for w in body:
                lanes = sum(1 for p in ("a_", "b_") if w[p + "en"])
                for t in tree.role(w["lrole"], link) if lanes else ():
                    tiles[t] += lanes
    return tiles


def link_distance(name, body, order, siblings=True):
    """Least start distance of two dependent links: the row distance, or for
    a column pass the entry hop if that is longer."""
    return max(assembler.hop_latency(body, order, siblings), kernels.COLUMN_HOPS.get(name, 1))


def critical_path(bodies, parents):
    """Longest path of one knot point with unlimited lanes, issue and spine:
    a link's kernels run in pass order, and a link starts a pass no sooner
    than one row or entry distance after the link it depends on (its parent
    going forward, its children going back)."""
    n = len(parents)
    finish = [0] * n
    for name, body, order in bodies:
        length = assembler.run_length(body)
        if order == mc.ORDER_ONCE:
            finish = [max(finish) + length] * n
            continue
        distance = link_distance(name, body, order, siblings=False)
        ready = [max(finish)] * n if name in ("pairs", "fill") else list(finish)
        start = [0] * n
        links = range(n) if order == mc.ORDER_FORWARD else range(n - 1, -1, -1)
        for k in links:
            start[k] = ready[k]
            if order == mc.ORDER_FORWARD and parents[k] < k:
                start[k] = max(start[k], start[parents[k]] + distance)
            if order == mc.ORDER_BACKWARD:
                for child in range(k + 1, n):
                    if parents[child] == k:
                        start[k] = max(start[k], start[child] + distance)
        finish = [s + length for s in start]
    return max(finish) + n * max(n, 2)


def bound_rows(bodies, contexts):
    """Rows of resource, then work and bound for the chain and the branched tree."""
    per_link = {name: count(body) for name, body, _ in bodies}
    runs = {name: 1 if order == mc.ORDER_ONCE else JOINTS for name, _, order in bodies}
    total = Counter()
    for name, c in per_link.items():
        for key, value in c.items():
            total[key] += value * runs[name]
    product = JOINTS * JOINTS

    # a tile's products go to its own two lanes only
    lanes = []
    for _, parents in TREES:
        busiest = max(tile_products(bodies, Tree(parents)).values()) + 2 * product
        lanes += [busiest, -(-busiest // 2)]
    rows = [("lane products, busiest tile (2 lanes)", *lanes)]

    # The sequencer issues the product rows alone, one a cycle, whatever
    # the number of contexts
    issue = total["slots"] + product
    moves = total["moves"] + product
    words_in = sum(per_link[name]["words_in"] for name in per_link if runs[name] == JOINTS)
    broadcast = total["broadcast"] + product
    alone = "" if contexts == 1 else ", product rows 1"
    issue_bound = -(-(issue - product) // contexts) + product
    moves_bound = -(-(moves - product) // contexts) + product
    shared = [
        (f"issue slots ({contexts} a cycle{alone})", issue, issue_bound),
        (f"spine moves ({contexts} a cycle{alone})", moves, moves_bound),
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


def resource_name(key):
    if isinstance(key, tuple):
        kind, macro = key
        return f"{MACROS[macro]} {'port' if kind == 'macro' else kind}"
    return {"a_all": "lane A, all tiles", "b_all": "lane B, all tiles",
            "outputs": "output registers", "recip": "reciprocal unit",
            "gather": "gather register"}.get(key, key)


def blocking(body, stagger, floor):
    """The shared resources on which two links of these words would meet at
    one cycle less than the stagger, or "-" where the stagger is the floor
    that the link distance and the contexts set."""
    length = assembler.run_length(body)
    if stagger - 1 < floor:
        return "-"
    held = assembler.reservations(body)
    keys = [key for key, slots in held.items()
            if assembler.collides({key: slots}, stagger - 1, length)]
    # a read-data hold without reuse is only the port's own reads
    keys = [key for key in keys if not (isinstance(key, tuple) and key[0] == "read data"
                                        and ("macro", key[1]) in keys)]
    return ", ".join(resource_name(key) for key in keys[:2]) or "all of them at once"


def stagger_rows(bodies, staggers, contexts):
    """What sets each pass's stagger: the row or entry distance between
    links, the contexts needed to cover one link's run, or the shared
    resources on which links would meet one cycle earlier."""
    rows = []
    for (name, body, order), stagger in zip(bodies, staggers):
        if order == mc.ORDER_ONCE:
            continue
        c = count(body)
        port = max(c[m] for m in MACROS.values())
        busiest = max(MACROS.values(), key=lambda m: c[m])
        if c["broadcast"] >= port:
            port, busiest = c["broadcast"], "broadcast"
        distance = link_distance(name, body, order)
        cover = -(-assembler.run_length(body) // contexts)
        rows.append((name, assembler.run_length(body), f"{port} ({busiest})", distance, cover,
                     stagger, blocking(body, stagger, max(distance, cover))))
    return rows


def bounds(contexts, mapping):
    names = kernels.pass_names(mapping)
    if contexts == 1:
        words, passes = kernels.build_program(mapping)
    else:
        words, passes, staggers = kernels.build_staggered_program(contexts, mapping)
    bodies = pass_bodies(words, passes, names)
    header = ["resource", "chain work", "chain bound", "branched work", "branched bound"]
    print(rst_table(header, bound_rows(bodies, contexts)))
    if contexts > 1:
        print()
        header = ["pass", "run", "busiest port", "row distance", "run / contexts", "stagger",
                  "meets at stagger - 1 on"]
        print(rst_table(header, stagger_rows(bodies, staggers, contexts)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapping", choices=kernels.MAPPINGS, default="link",
                        help="kernel program: Minv by link or by column (the ROM's)")
    parser.add_argument("--bounds", action="store_true",
                        help="lower bounds on the knot interval, one per resource")
    parser.add_argument("--contexts", type=int, default=1,
                        help="issue contexts of the sequencer for --bounds")
    args = parser.parse_args()
    if args.bounds:
        bounds(args.contexts, args.mapping)
    else:
        counts_table(args.mapping)


if __name__ == "__main__":
    main()
