#!/usr/bin/env python3
"""Check the bit-exact model's Jacobians against the floating-point reference.

For every test robot and knot point the model runs the kernel ROM, and its
dqdd/dq and dqdd/dqd are compared with central differences of float forward
dynamics. The tolerance of each matrix is six standard deviations of the same
recursion in float with a uniform rounding error of half a Q16.16 step added
wherever the kernels round, as derived in the schedule document. Each kernel
program has its own float form of Minv for this.
With --contexts the model runs the staggered sequencer of that many issue
contexts, and every output word must also equal the one-context model's.
Exit status 1 when any entry is outside its tolerance or differs.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import fixed  # noqa: E402
import gen_cases  # noqa: E402
import kernels  # noqa: E402
import machine  # noqa: E402
import microcode as mc  # noqa: E402
import records  # noqa: E402
from dynamics import (BASE, analytic_torque_derivatives, minv_column_sweep,  # noqa: E402
                      minv_three_sweep, random_robot, random_state)

STEP = 2.0 ** -16
TRIALS = 24
SIGMAS = 6.0


# Float form of each kernel program's Minv, rounding where its kernels round
MINV_SWEEPS = {"link": minv_three_sweep, "column": minv_column_sweep}


def rounded_jacobians(robot, q, qd, qdd, rng, mapping="link"):
    """One float run with a rounding error of up to half a step at every stored word."""
    def noise(value):
        return value + rng.uniform(-STEP / 2, STEP / 2, np.shape(value))

    dq, dqd = analytic_torque_derivatives(robot, q, qd, qdd, noise)
    minv = MINV_SWEEPS[mapping](robot, q, noise)
    return noise(-minv @ dq), noise(-minv @ dqd)


def tolerances(robot, q, qd, qdd, seed, mapping="link"):
    rng = np.random.default_rng(seed)
    runs = [rounded_jacobians(robot, q, qd, qdd, rng, mapping) for _ in range(TRIALS)]
    spread_q = np.std([r[0] for r in runs], axis=0).max()
    spread_qd = np.std([r[1] for r in runs], axis=0).max()
    return SIGMAS * spread_q + STEP, SIGMAS * spread_qd + STEP


def model_rows(words, passes, robot, knots, contexts=1, staggers=None):
    engine = machine.Machine(words, passes, robot.joints, records.parent_table(robot),
                             records.base_accel_words(robot), contexts, staggers)
    out = []
    for index, (q, qd, qdd) in enumerate(knots):
        buffer = index % 2
        engine.load_record(buffer, records.record_words(robot, q, qd, qdd))
        rows, info = engine.run_knot(buffer)
        out.append((rows, info["cycles"]))
    return out, engine


def model_jacobians(words, passes, robot, knots, contexts=1, staggers=None):
    runs, engine = model_rows(words, passes, robot, knots, contexts, staggers)
    return jacobians(runs, robot.joints), engine


def jacobians(runs, n):
    out = []
    for rows, cycles in runs:
        jq = np.array([[fixed.to_float(rows[i][0][j]) for j in range(n)] for i in range(n)])
        jqd = np.array([[fixed.to_float(rows[i][1][j]) for j in range(n)] for i in range(n)])
        out.append((jq, jqd, cycles))
    return out


def corrupt(words):
    """Drop the negation of the first negated product of the derivative pass."""
    for word in words:
        for prefix in ("a_", "b_"):
            if word[prefix + "en"] and word[prefix + "neg"] and word["lrole"] == mc.ROLE_SELF:
                word[prefix + "neg"] = 0
                return words
    raise SystemExit("no negated product to corrupt")


def single_joint_check(words, passes, contexts=1, staggers=None):
    """One joint of inertia 0.5 about its axis must give Minv = 2.0 exactly."""
    robot = random_robot([BASE], 1)
    robot.masses[0] = 1.0
    robot.first_moments[0] = np.zeros(3)
    robot.inertias[0] = np.diag([0.5, 0.5, 0.5])
    engine = machine.Machine(words, passes, 1, [BASE], records.base_accel_words(robot),
                             contexts, staggers)
    engine.load_record(0, records.record_words(robot, [0.3], [0.0], [0.0]))
    engine.run_knot(0)
    minv = engine.ii[0][8] & 0xFFFFFFFF
    return minv == 0x20000, minv


def differing_words(first, second):
    return sum(a != b for (x, _), (y, _) in zip(first, second)
               for row_x, row_y in zip(x, y) for lane in (0, 1)
               for a, b in zip(row_x[lane], row_y[lane]))


def random_trees(reference, program, contexts, staggers, count=8):
    """Output words of the staggered sequencer that differ from the
    one-context model's, over random trees (forests on the base included)."""
    rng = np.random.default_rng(5)
    differ = 0
    for trial in range(count):
        joints = int(rng.integers(2, 13))
        parents = [BASE] + [int(rng.integers(-1, k)) for k in range(1, joints)]
        parents = [BASE if p < 0 else p for p in parents]
        robot = random_robot(parents, 100 + trial)
        q, qd, tau, qdd = random_state(robot, 200 + trial)
        same, _ = model_rows(*reference, robot, [(q, qd, qdd)])
        mine, _ = model_rows(*program, robot, [(q, qd, qdd)], contexts, staggers)
        differ += differing_words(same, mine)
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true",
                        help="run with one kernel word damaged; the check must fail")
    parser.add_argument("--contexts", type=int, default=1,
                        help="issue contexts of the staggered sequencer (1: links one after the other)")
    parser.add_argument("--mapping", choices=kernels.MAPPINGS, default="link",
                        help="kernel program: the ROM's (link) or Minv by column")
    args = parser.parse_args()

    words, passes = kernels.build_program(args.mapping)
    staggers = None
    if args.contexts > 1:
        reference = (words, passes)
        words, passes, staggers = kernels.build_staggered_program(args.contexts, args.mapping)
        print(f"{args.contexts} issue contexts, staggers {' '.join(str(s) for s in staggers)}")
    if args.corrupt:
        words = corrupt(words)
    failures = 0

    exact, minv = single_joint_check(words, passes, args.contexts, staggers)
    print(f"one joint, inertia 0.5: Minv word 0x{minv:08x} ({'ok' if exact else 'FAIL'})")
    failures += not exact

    robots = [("chain12", gen_cases.CHAIN, 11, 3), ("tree12", gen_cases.BRANCHED, 12, 2),
              ("joints1", [BASE], 13, 2), ("joints7", gen_cases.SEVEN, 14, 2)]
    print(f"{'robot':8} {'knot':>4} {'cycles':>7} {'max |J_q|':>10} {'err J_q':>9} {'tol J_q':>9} "
          f"{'max |J_qd|':>10} {'err J_qd':>9} {'tol J_qd':>9}")
    for name, parents, seed, count in robots:
        robot = random_robot(parents, seed)
        states = [random_state(robot, seed + 17 * knot) for knot in range(count)]
        knots = [(q, qd, qdd) for q, qd, tau, qdd in states]
        runs, _ = model_rows(words, passes, robot, knots, args.contexts, staggers)
        results = jacobians(runs, robot.joints)
        if args.contexts > 1:
            same, _ = model_rows(*reference, robot, knots)
            differ = differing_words(same, runs)
            print(f"{name}: {differ} output words differ from the one-context model")
            failures += differ > 0
        for index, ((q, qd, tau, qdd), (jq, jqd, cycles)) in enumerate(zip(states, results)):
            ref_q, ref_qd = robot.jacobians_by_differences(q, qd, tau)
            tol_q, tol_qd = tolerances(robot, q, qd, qdd, seed + index, args.mapping)
            err_q = np.abs(jq - ref_q).max()
            err_qd = np.abs(jqd - ref_qd).max()
            ok = err_q <= tol_q and err_qd <= tol_qd
            failures += not ok
            print(f"{name:8} {index:4d} {cycles:7d} {np.abs(ref_q).max():10.3f} {err_q:9.2e} "
                  f"{tol_q:9.2e} {np.abs(ref_qd).max():10.3f} {err_qd:9.2e} {tol_qd:9.2e}"
                  f"{'' if ok else '  FAIL'}")
    if args.contexts > 1:
        differ = random_trees(reference, (words, passes), args.contexts, staggers)
        print(f"random trees: {differ} output words differ from the one-context model")
        failures += differ > 0
    print("CHECK PASS" if failures == 0 else f"CHECK FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
