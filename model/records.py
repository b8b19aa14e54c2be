"""Knot records and configuration of a robot state, in Q16.16 words."""

import fixed
from dynamics import BASE


def record_floats(robot, q, qd, qdd):
    links = []
    for k in range(robot.joints):
        rotation, position = robot.link_transform(k, q[k])
        inertia = robot.inertias[k]
        words = list(rotation.reshape(9)) + list(position) + [qd[k], qdd[k], robot.masses[k]]
        words += list(robot.first_moments[k])
        words += [inertia[0, 0], inertia[1, 1], inertia[2, 2],
                  inertia[0, 1], inertia[0, 2], inertia[1, 2]]
        links.append(words)
    return links


def record_words(robot, q, qd, qdd):
    return [[fixed.from_float(x) for x in link] for link in record_floats(robot, q, qd, qdd)]


def parent_table(robot):
    return [p if p != BASE else BASE for p in robot.parents]


def base_accel_words(robot):
    return [fixed.from_float(x) for x in robot.gravity]

