#!/usr/bin/env python3
"""Directed cases R1 and R2 of the design review, run on the bit-exact model.

R1: a horizontal two-joint arm (1 m links, 1 kg at each link end, q2 = 90
degrees, zero rates, torques 3 and 1) accelerates at (1, 0), and its dqdd/dq2
is (0.5, 0.5). The model must give that column when the record carries the
acceleration. With --zero-qdd the record carries qdd = 0, as the first plan
did, and the check must fail.

R2: one joint of inertia 0.5 about its axis gives Minv = 2.0 exactly.
Exit status 1 when a case fails.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import check_model  # noqa: E402
import kernels  # noqa: E402
from dynamics import BASE, Robot  # noqa: E402

# Two Q16.16 steps for each of the few roundings on this short path
TOLERANCE = 2.0 ** -10


def two_joint_arm():
    # Joint axes are vertical, so gravity along z gives no joint torque
    point_mass = np.diag([0.0, 1.0, 1.0])
    return Robot(parents=[BASE, 0],
                 placement_rotations=[np.eye(3), np.eye(3)],
                 placement_positions=[np.zeros(3), np.array([1.0, 0.0, 0.0])],
                 masses=[1.0, 1.0],
                 first_moments=[np.array([1.0, 0.0, 0.0])] * 2,
                 inertias=[point_mass, point_mass],
                 gravity=(0.0, 0.0, 9.81))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--zero-qdd", action="store_true",
                        help="load qdd = 0 into the record; the R1 check must fail")
    args = parser.parse_args()
    words, passes = kernels.build_program()
    failures = 0

    # R1
    robot = two_joint_arm()
    q = np.array([0.0, np.pi / 2])
    qd = np.zeros(2)
    tau = np.array([3.0, 1.0])
    qdd = robot.forward_dynamics(q, qd, tau)
    reference_q, _ = robot.jacobians_by_differences(q, qd, tau)
    loaded_qdd = np.zeros(2) if args.zero_qdd else qdd
    results, _ = check_model.model_jacobians(words, passes, robot, [(q, qd, loaded_qdd)])
    column = results[0][0][:, 1]
    expected = np.array([0.5, 0.5])
    ok = np.abs(column - expected).max() <= TOLERANCE
    print(f"R1 qdd {np.round(qdd, 6)}, float dqdd/dq2 {np.round(reference_q[:, 1], 6)}, "
          f"model dqdd/dq2 {np.round(column, 6)} ({'ok' if ok else 'FAIL'})")
    failures += not ok

    # R2
    exact, minv = check_model.single_joint_check(words, passes)
    print(f"R2 one joint of inertia 0.5: Minv word 0x{minv:08x} ({'ok' if exact else 'FAIL'})")
    failures += not exact

    print("CHECK PASS" if failures == 0 else "CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
