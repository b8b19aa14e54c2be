#!/usr/bin/env python3
"""Resource counts of the kernel passes, per link and per knot point."""

import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kernels  # noqa: E402
import microcode as mc  # noqa: E402

MACROS = {mc.MACRO_LT: "lt", mc.MACRO_II: "ii", mc.MACRO_FP0: "fp0", mc.MACRO_FP1: "fp1"}
COLUMNS = ["slots", "products", "words_in", "words_out", "broadcast",
           "lt", "ii", "fp0", "fp1"]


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
    c["slots"] += 2
    return c


def main():
    passes = [("base", kernels.base_kernel().assemble(), 1),
              ("forward", kernels.forward_kernel().assemble(), None),
              ("inertia", kernels.inertia_kernel().assemble(), None),
              ("backward", kernels.backward_kernel().assemble(), None),
              ("minv_backward", kernels.minv_backward_kernel().assemble(), None),
              ("minv_forward", kernels.minv_forward_kernel().assemble(), None),
              ("derivative", kernels.derivative_kernel().assemble(), None),
              ("pairs", kernels.pair_words(), None),
              ("fill", kernels.fill_kernel().assemble(), None)]
    joints = 12
    total = Counter()
    print(f"{'pass':14}" + "".join(f"{c:>10}" for c in COLUMNS) + "   (per link)")
    for name, words, runs in passes:
        c = count(words)
        print(f"{name:14}" + "".join(f"{c[k]:10d}" for k in COLUMNS))
        for key, value in c.items():
            total[key] += value * (runs or joints)
    print(f"{'knot, N=12':14}" + "".join(f"{total[k]:10d}" for k in COLUMNS))
    print("product rows: 144 broadcast words, 144 ii reads, 288 products a tile")


if __name__ == "__main__":
    main()
