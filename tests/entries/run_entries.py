#!/usr/bin/env python3
"""Build fdd_tile at other register-file sizes in Verilator and replay the
tile_eN_* vectors on each (make entries), or show that the replay fails on a
fault put into a copy of the RTL (make entries-bad).

A run passes when the simulation exits cleanly and its last line, leaving out
Verilator's own "Verilog $finish" line, is BENCH PASS. Anything else, a failed build, a missing case file, a time-out or an
unreadable line, fails the check.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
DESIGN = ROOT / "designs" / "fdd_tile.json"
BENCH = "tb/fdd_tile_entries_tb.sv"
TOP = "fdd_tile_entries_tb"
PERIOD_NS = 0.888
BUILD_SECONDS = 900
RUN_SECONDS = 120
# the one line that Verilator itself prints after the bench's verdict with +verilator+quiet
FINISH_LINE = re.compile(r"- \S+:\d+: Verilog \$finish")


def rtl_files():
    files = json.loads(DESIGN.read_text())["files"]
    if not files:
        raise SystemExit("ENTRIES FAIL: no RTL files in designs/fdd_tile.json")
    return files


def cases(size):
    found = sorted((ROOT / "tests" / "cases").glob(f"tile_e{size}_*.hex"))
    if not found:
        raise SystemExit(f"ENTRIES FAIL: no tests/cases/tile_e{size}_*.hex")
    return [path.stem for path in found]


def mutate(rtl_root, spec):
    """Copy the RTL into rtl_root and replace one exact line in one file."""
    name, old, new = spec
    for relative in rtl_files():
        target = rtl_root / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / relative, target)
    target = rtl_root / name
    lines = target.read_text().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == old.strip()]
    if len(hits) != 1:
        raise SystemExit(f"ENTRIES FAIL: the line to change occurs {len(hits)} times in {name}, not once")
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + new.strip()
    target.write_text("\n".join(lines))
    print(f"{name} line {hits[0] + 1} changed to: {new.strip()}")


def build(size, rtl_root, out):
    obj = out / f"e{size}"
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    verilator = shutil.which("verilator")
    if verilator is None:
        raise SystemExit("ENTRIES FAIL: verilator not found")
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", "4", "-Itb", f"-GENTRIES={size}", "--top-module", TOP,
               "-Mdir", str(obj), "-o", "bench"]
    command += [str(rtl_root / relative) for relative in rtl_files()] + [BENCH]
    log = obj / "build.log"
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=log.open("w"), stderr=subprocess.STDOUT,
                                timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"ENTRIES FAIL: the {size}-entry build took over {BUILD_SECONDS} s (see {log})")
    binary = obj / "bench"
    if result.returncode != 0 or not binary.exists():
        sys.stdout.write(log.read_text()[-4000:])
        raise SystemExit(f"ENTRIES FAIL: the {size}-entry build failed (see {log})")
    return binary


def run(size, binary, case):
    command = [str(binary), "+verilator+quiet", f"+case={case}", f"+entries={size}", f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"{case}: no end within {RUN_SECONDS} s"
    lines = [line for line in result.stdout.splitlines() if line.strip() and not FINISH_LINE.fullmatch(line)]
    if result.returncode != 0:
        return False, f"{case}: exit status {result.returncode}\n" + "\n".join(lines[-15:])
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        return False, "\n".join(lines[-15:]) if lines else f"{case}: printed nothing"
    return True, lines[-2] if len(lines) > 1 else lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sizes", type=int, nargs="+", default=[16, 32])
    parser.add_argument("--out", default=str(ROOT / "build" / "entries"))
    parser.add_argument("--mutate", nargs=3, metavar=("FILE", "OLD_LINE", "NEW_LINE"),
                        help="replace OLD_LINE with NEW_LINE in a copy of FILE; the check must then fail")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    rtl_root = ROOT
    if args.mutate:
        rtl_root = out / "rtl_copy"
        if rtl_root.exists():
            shutil.rmtree(rtl_root)
        mutate(rtl_root, args.mutate)

    failed = []
    passed = 0
    for size in args.sizes:
        if not 16 <= size <= 32:
            raise SystemExit(f"ENTRIES FAIL: size {size} outside 16 to 32")
        names = cases(size)
        binary = build(size, rtl_root, out)
        for case in names:
            ok, text = run(size, binary, case)
            print(f"{size} entries, {case}: {'pass' if ok else 'FAIL'}")
            if ok:
                passed += 1
                print("  " + text)
            else:
                failed.append(case)
                print("  " + text.replace("\n", "\n  "))

    if args.mutate:
        if failed:
            print(f"ENTRIES BAD PASS: the replay failed on the changed RTL ({', '.join(failed)})")
            return 0
        print(f"ENTRIES BAD FAIL: all {passed} runs passed on the changed RTL")
        return 1
    if failed:
        print(f"ENTRIES FAIL: {len(failed)} of {len(failed) + passed} runs failed")
        return 1
    print(f"ENTRIES PASS: {passed} runs at {', '.join(str(size) for size in args.sizes)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
