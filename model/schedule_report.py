#!/usr/bin/env python3
"""Resource counts of the kernel passes, per link and per knot point."""

import argparse
import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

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


def count(words):
    c = Counter()
    for w in words:
        c["slots"] += 1 + w.get("wait", 0)
        c["products"] += sum(1 for p in ("a_", "b_") if w.get(p + "en"))
        c["words_in"] += w.get("mdst") in (mc.DST_SELF, mc.DST_PARENT)
        c["words_out"] += bool(w.get("osel")) and w.get("orole") == mc.ROLE_SELF
        c["broadcast"] += w.get("mdst") == mc.DST_BROADCAST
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
    chain = 0
    for name, words, order in passes:
        links = [0] if order == mc.ORDER_ONCE else list(range(n))
        if order == mc.ORDER_BACKWARD:
            links.reverse()
        c = count(words)
        length = c["slots"]
        step = kernels.COLUMN_HOPS.get(name, hop(words, order))
        latency = length + (tree.depth - 1) * step if step and order != mc.ORDER_ONCE else length

        # links of a pass that drives the broadcast bus take turns on it
        chain += max(latency, len(links) * c["broadcast"])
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
    total["chain"] = chain + product
    return total


def bound_rows(total):
    """Each resource's count per knot point, which is also a lower bound on
    the interval in cycles, with the sequencer it applies to."""
    rows = [
        ("issue slots, one word a cycle", total["slots"], "today"),
        ("lane products / 24 lanes", total["products"] // LANES, "all"),
        ("busiest tile's lane products / 2 lanes", total["tile_products"] // 2, "all"),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapping", choices=kernels.MAPPINGS, default="link")
    args = parser.parse_args()
    passes = kernels.program_passes(args.mapping)

    joints = 12
    total = Counter()
    print(f"{'pass':18}" + "".join(f"{c:>10}" for c in COLUMNS) + "   (per link)")
    for name, words, order in passes:
        c = count(words)
        print(f"{name:18}" + "".join(f"{c[k]:10d}" for k in COLUMNS))
        for key, value in c.items():
            total[key] += value * (1 if order == mc.ORDER_ONCE else joints)
    print(f"{'knot, N=12':18}" + "".join(f"{total[k]:10d}" for k in COLUMNS))
    print("product rows: 144 broadcast words, 144 ii reads, 288 products a tile")
    print(f"ROM words: {sum(len(words) for _, words, _ in passes)}")

    print()
    trees = [("chain12", Tree(gen_cases.CHAIN)), ("tree12", Tree(gen_cases.BRANCHED))]
    tables = [bound_rows(knot_counts(passes, tree)) for _, tree in trees]
    print(f"{'per knot point, N=12':42}" + "".join(f"{name:>10}" for name, _ in trees))
    for index, (label, _, _) in enumerate(tables[0]):
        print(f"{label:42}" + "".join(f"{table[index][1]:10d}" for table in tables))
    print()
    cases = [("today's sequencer", ("today", "all", "spine")),
             ("several tiles a cycle, one spine move a cycle", ("all", "spine")),
             ("several tiles a cycle, spine not binding", ("all",))]
    for label, kinds in cases:
        print(f"bound, {label}: " + ", ".join(
            f"{name} {binding(table, kinds)}" for (name, _), table in zip(trees, tables)))


if __name__ == "__main__":
    main()
