#!/usr/bin/env python3
"""Write the top-level test vectors in tests/cases from the register-level model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import fixed  # noqa: E402
import kernels  # noqa: E402
import machine  # noqa: E402
import records  # noqa: E402
from dynamics import BASE, random_robot, random_state  # noqa: E402

CHAIN = [BASE] + list(range(11))
BRANCHED = [BASE, 0, 1, 2, 1, 4, 5, 0, 7, 8, 9, 4]
SEVEN = [BASE, 0, 1, 0, 3, 3, 5]

# name, parent table, robot seed, knot points, rate scale, full range
# A full-range case starts with a record of raw words over the whole range.
# Its later knot points are real states, here with rates up to 1000 rad/s,
# because the raw record clamps nearly every sum and so hides errors in the
# upper Booth digits.
CASES = [
    ("chain12", CHAIN, 11, 4, 1.0, False),
    ("tree12", BRANCHED, 12, 2, 1.0, False),
    ("joints1", [BASE], 13, 2, 1.0, False),
    ("joints7", SEVEN, 14, 2, 1.0, False),
    ("fullrange", CHAIN, 15, 2, 1000.0, True),
]


def beats_of_record(link_words):
    beats = []
    for words in link_words:
        for b in range(6):
            value = 0
            for w in range(4):
                value |= fixed.to_unsigned(words[4 * b + w]) << (32 * w)
            beats.append(value)
    return beats


def beats_of_rows(rows, joints):
    beats = []
    for lane_a, lane_b in rows:
        for lane in (lane_a, lane_b):
            for b in range(3):
                value = 0
                for w in range(4):
                    column = 4 * b + w
                    word = lane[column] if column < joints else 0
                    value |= fixed.to_unsigned(word) << (32 * w)
                beats.append(value)
    return beats


def full_range_record(joints, seed):
    """Words spread over the whole Q16.16 range, so that sums saturate."""
    rng = np.random.default_rng(seed)
    links = []
    for _ in range(joints):
        words = [int(x) for x in rng.integers(fixed.WORD_MIN, fixed.WORD_MAX, 24, endpoint=True)]
        words[0] = fixed.WORD_MIN
        words[1] = fixed.WORD_MIN
        links.append(words)
    return links


def knot_records(parents, seed, knots, rate, full_range):
    robot = random_robot(parents, seed)
    out = []
    for knot in range(knots):
        if full_range and knot == 0:
            out.append(full_range_record(robot.joints, seed + knot))
            continue
        q, qd, tau, qdd = random_state(robot, seed + 17 * knot, rate)
        out.append(records.record_words(robot, q, qd, qdd))
    return robot, out


def run_case(parents, seed, knots, rate, full_range, mapping):
    words, passes = kernels.build_program(mapping)
    robot, knot_words = knot_records(parents, seed, knots, rate, full_range)
    engine = machine.Machine(words, passes, robot.joints, records.parent_table(robot),
                             records.base_accel_words(robot))
    in_beats = []
    out_beats = []
    for index, link_words in enumerate(knot_words):
        buffer = index % 2
        engine.load_record(buffer, link_words)
        rows, _ = engine.run_knot(buffer)
        in_beats += beats_of_record(link_words)
        out_beats += beats_of_rows(rows, robot.joints)
    status = {"saturated": any(l.saturated for t in engine.tiles for l in t.lanes),
              "recip_range": engine.recip_range}
    return robot, in_beats, out_beats, status


def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--out", default=str(root / "tests" / "cases"))
    parser.add_argument("--mapping", choices=kernels.MAPPINGS, default="column",
                        help="kernel program: Minv by column (the RTL's ROM) or by link")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, parents, seed, knots, rate, full_range in CASES:
        robot, in_beats, out_beats, status = run_case(parents, seed, knots, rate, full_range,
                                                      args.mapping)
        joints = robot.joints
        table = parents + [BASE] * (12 - joints)
        accel = records.base_accel_words(robot)
        config = [joints, knots] + table + [fixed.to_unsigned(a) for a in accel]
        config += [int(status["saturated"]), int(status["recip_range"])]
        write_hex(out / f"{name}_config.hex", config, 8)
        write_hex(out / f"{name}_in.hex", in_beats, 32)
        write_hex(out / f"{name}_out.hex", out_beats, 32)
        print(f"{name}: {joints} joints, {knots} knot points, {len(in_beats)} input beats, "
              f"{len(out_beats)} output beats, saturated {status['saturated']}")


if __name__ == "__main__":
    main()
