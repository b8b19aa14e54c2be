"""Floating-point reference dynamics of a revolute tree (numpy, float64).

Link frames follow Featherstone's spatial algebra with the angular part
first. Every joint turns about its link's z axis. The analytical derivative
and Minv recursions further down are the formulation that the kernels run,
written in world coordinates, and are checked here against finite
differences of forward dynamics and against inv(M).
"""

import numpy as np

BASE = 15
AXIS = np.array([0.0, 0.0, 1.0, 0.0, 0.0, 0.0])


def skew(x):
    return np.array([[0.0, -x[2], x[1]], [x[2], 0.0, -x[0]], [-x[1], x[0], 0.0]])


def rot_z(angle):
    c, s = np.cos(angle), np.sin(angle)
    return np.array([[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]])


def rot_xyz(rx, ry, rz):
    cx, sx = np.cos(rx), np.sin(rx)
    cy, sy = np.cos(ry), np.sin(ry)
    mx = np.array([[1, 0, 0], [0, cx, -sx], [0, sx, cx]])
    my = np.array([[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]])
    return rot_z(rz) @ my @ mx


def motion_transform(rotation, position):
    """Plucker transform from parent to link coordinates (E, r)."""
    x = np.zeros((6, 6))
    x[:3, :3] = rotation
    x[3:, 3:] = rotation
    x[3:, :3] = -rotation @ skew(position)
    return x


def cross_motion(v):
    m = np.zeros((6, 6))
    m[:3, :3] = skew(v[:3])
    m[3:, 3:] = skew(v[:3])
    m[3:, :3] = skew(v[3:])
    return m


def cross_force(v):
    return -cross_motion(v).T


def spatial_inertia(mass, first_moment, rotational):
    """6x6 inertia about the frame origin from m, h = m c and I about the origin."""
    inertia = np.zeros((6, 6))
    inertia[:3, :3] = rotational
    inertia[:3, 3:] = skew(first_moment)
    inertia[3:, :3] = skew(first_moment).T
    inertia[3:, 3:] = mass * np.eye(3)
    return inertia


class Robot:
    """A revolute tree: parent table, fixed joint placements and link inertias."""

    def __init__(self, parents, placement_rotations, placement_positions,
                 masses, first_moments, inertias, gravity=(0.0, 0.0, 9.81)):
        self.parents = list(parents)
        self.joints = len(parents)
        self.placement_rotations = [np.array(e, dtype=float) for e in placement_rotations]
        self.placement_positions = [np.array(r, dtype=float) for r in placement_positions]
        self.masses = np.array(masses, dtype=float)
        self.first_moments = [np.array(h, dtype=float) for h in first_moments]
        self.inertias = [np.array(i, dtype=float) for i in inertias]
        self.gravity = np.array(gravity, dtype=float)

    def link_transform(self, link, angle):
        """Rotation E (link from parent coordinates) and origin r (in parent coordinates)."""
        rotation = rot_z(angle).T @ self.placement_rotations[link]
        return rotation, self.placement_positions[link]

    def link_inertia(self, link):
        return spatial_inertia(self.masses[link], self.first_moments[link], self.inertias[link])

    def base_acceleration(self):
        return np.concatenate([np.zeros(3), self.gravity])

    def rnea(self, q, qd, qdd):
        n = self.joints
        velocity = [None] * n
        accel = [None] * n
        force = [None] * n
        transforms = []
        for k in range(n):
            x = motion_transform(*self.link_transform(k, q[k]))
            transforms.append(x)
            p = self.parents[k]
            v_parent = np.zeros(6) if p == BASE else velocity[p]
            a_parent = self.base_acceleration() if p == BASE else accel[p]
            velocity[k] = x @ v_parent + AXIS * qd[k]
            accel[k] = x @ a_parent + AXIS * qdd[k] + cross_motion(velocity[k]) @ AXIS * qd[k]
            inertia = self.link_inertia(k)
            force[k] = inertia @ accel[k] + cross_force(velocity[k]) @ inertia @ velocity[k]
        tau = np.zeros(n)
        for k in reversed(range(n)):
            tau[k] = AXIS @ force[k]
            p = self.parents[k]
            if p != BASE:
                force[p] = force[p] + transforms[k].T @ force[k]
        return tau

    def mass_matrix(self, q):
        n = self.joints
        zero = np.zeros(n)
        saved = self.gravity
        self.gravity = np.zeros(3)
        columns = []
        for j in range(n):
            unit = np.zeros(n)
            unit[j] = 1.0
            columns.append(self.rnea(q, zero, unit))
        self.gravity = saved
        return np.array(columns).T

    def forward_dynamics(self, q, qd, tau):
        bias = self.rnea(q, qd, np.zeros(self.joints))
        return np.linalg.solve(self.mass_matrix(q), tau - bias)

    def jacobians_by_differences(self, q, qd, tau, step=1e-6):
        n = self.joints
        dq = np.zeros((n, n))
        dqd = np.zeros((n, n))
        for j in range(n):
            delta = np.zeros(n)
            delta[j] = step
            dq[:, j] = (self.forward_dynamics(q + delta, qd, tau)
                        - self.forward_dynamics(q - delta, qd, tau)) / (2 * step)
            dqd[:, j] = (self.forward_dynamics(q, qd + delta, tau)
                         - self.forward_dynamics(q, qd - delta, tau)) / (2 * step)
        return dq, dqd


def no_noise(value):
    return value


def world_quantities(robot, q, qd, qdd, noise=no_noise):
    """Forward sweep in world coordinates: S, v, a, Psi-dot, Psi-ddot and world inertias.

    noise is applied wherever the kernels round a result into a word, so that
    the check can spread rounding errors through the same recursion.
    """
    n = robot.joints
    rotation = [None] * n
    origin = [None] * n
    out = {name: [None] * n for name in
           ("S", "v", "a", "psid", "psidd", "inertia", "f", "rotation", "origin")}
    for k in range(n):
        p = robot.parents[k]
        r_parent = np.eye(3) if p == BASE else rotation[p]
        o_parent = np.zeros(3) if p == BASE else origin[p]
        v_parent = np.zeros(6) if p == BASE else out["v"][p]
        a_parent = robot.base_acceleration() if p == BASE else out["a"][p]
        e, r = robot.link_transform(k, q[k])
        rotation[k] = noise(r_parent @ e.T)
        origin[k] = noise(o_parent + r_parent @ r)
        z = rotation[k][:, 2]
        s = noise(np.concatenate([z, np.cross(origin[k], z)]))
        v = noise(v_parent + s * qd[k])
        psid = noise(cross_motion(v_parent) @ s)
        a = noise(a_parent + s * qdd[k] + psid * qd[k])
        psidd = noise(cross_motion(a_parent) @ s + cross_motion(v_parent) @ psid)
        # world inertia about the world origin
        rot = rotation[k]
        m = robot.masses[k]
        g = rot @ robot.first_moments[k]
        o = origin[k]
        rotational = (rot @ robot.inertias[k] @ rot.T - m * skew(o) @ skew(o)
                      - skew(o) @ skew(g) - skew(g) @ skew(o))
        inertia = spatial_inertia(m, noise(m * o + g), noise(rotational))
        f = noise(inertia @ a + cross_force(v) @ inertia @ v)
        for name, value in (("S", s), ("v", v), ("a", a), ("psid", psid), ("psidd", psidd),
                            ("inertia", inertia), ("f", f), ("rotation", rot), ("origin", o)):
            out[name][k] = value
    return out


def analytic_torque_derivatives(robot, q, qd, qdd, noise=no_noise):
    """dtau/dq and dtau/dqd from per-link composites and ancestor pairs."""
    n = robot.joints
    w = world_quantities(robot, q, qd, qdd, noise)
    composite_force = [w["f"][k].copy() for k in range(n)]
    composite_inertia = [w["inertia"][k].copy() for k in range(n)]
    composite_rate = [noise(cross_force(w["v"][k]) @ w["inertia"][k]
                            - w["inertia"][k] @ cross_motion(w["v"][k])) for k in range(n)]
    composite_momentum = [noise(w["inertia"][k] @ w["v"][k]) for k in range(n)]
    for k in reversed(range(n)):
        p = robot.parents[k]
        if p != BASE:
            composite_force[p] = noise(composite_force[p] + composite_force[k])
            composite_inertia[p] = noise(composite_inertia[p] + composite_inertia[k])
            composite_rate[p] = noise(composite_rate[p] + composite_rate[k])
            composite_momentum[p] = noise(composite_momentum[p] + composite_momentum[k])
    alpha, beta, g_vec, h_vec = [], [], [], []
    for k in range(n):
        s = w["S"][k]
        psid = w["psid"][k]
        alpha.append(noise(composite_inertia[k] @ s))
        beta.append(noise(composite_rate[k] @ s - cross_force(s) @ composite_momentum[k]))
        g_vec.append(noise(cross_force(s) @ composite_force[k] + composite_inertia[k] @ w["psidd"][k]
                           + composite_rate[k] @ psid + cross_force(psid) @ composite_momentum[k]))
        h_vec.append(noise(2 * composite_inertia[k] @ psid + composite_rate[k] @ s
                           + cross_force(s) @ composite_momentum[k]))
    ancestors = ancestor_sets(robot.parents)
    dq = np.zeros((n, n))
    dqd = np.zeros((n, n))
    for i in range(n):
        for j in range(n):
            if j == i or j in ancestors[i]:
                dq[i, j] = alpha[i] @ w["psidd"][j] + beta[i] @ w["psid"][j]
                dqd[i, j] = 2 * alpha[i] @ w["psid"][j] + beta[i] @ w["S"][j]
            elif i in ancestors[j]:
                dq[i, j] = w["S"][i] @ g_vec[j]
                dqd[i, j] = w["S"][i] @ h_vec[j]
    return noise(dq), noise(dqd)


def ancestor_sets(parents):
    sets = []
    for k, p in enumerate(parents):
        sets.append(set() if p == BASE else sets[p] | {p})
    return sets


def minv_three_sweep(robot, q, noise=no_noise):
    """Carpentier's three-sweep Minv, in world coordinates, on the world inertias."""
    n = robot.joints
    w = world_quantities(robot, q, np.zeros(n), np.zeros(n), noise)
    articulated = [w["inertia"][k].copy() for k in range(n)]
    force = [np.zeros((6, n)) for _ in range(n)]
    minv = np.zeros((n, n))
    u_vec = [None] * n
    d_inv = [None] * n
    subtree = [[k] for k in range(n)]
    for k in reversed(range(n)):
        p = robot.parents[k]
        if p != BASE:
            subtree[p] = subtree[p] + subtree[k]
    for k in reversed(range(n)):
        s = w["S"][k]
        u_vec[k] = noise(articulated[k] @ s)
        d_inv[k] = noise(1.0 / noise(s @ u_vec[k]))
        minv[k, k] = d_inv[k]
        others = [j for j in subtree[k] if j != k]
        for j in others:
            minv[k, j] = noise(-d_inv[k] * noise(s @ force[k][:, j]))
        p = robot.parents[k]
        if p != BASE:
            for j in subtree[k]:
                force[p][:, j] = noise(force[p][:, j] + force[k][:, j] + u_vec[k] * minv[k, j])
            articulated[p] = noise(articulated[p] + articulated[k]
                                   - np.outer(u_vec[k], u_vec[k]) * d_inv[k])
    propagated = [np.zeros((6, n)) for _ in range(n)]
    for k in range(n):
        p = robot.parents[k]
        if p != BASE:
            for j in range(k, n):
                minv[k, j] = noise(minv[k, j] - d_inv[k] * (u_vec[k] @ propagated[p][:, j]))
        for j in range(k, n):
            propagated[k][:, j] = w["S"][k] * minv[k, j] + (propagated[p][:, j] if p != BASE else 0)
    upper = np.triu(minv)
    return upper + np.triu(upper, 1).T


def minv_column_sweep(robot, q, noise=no_noise):
    """Minv as the column-mapped kernels form it, rounding where they round.

    The articulated inertia of link k is its composite inertia less W_d U_d^T
    for every link d below it, so U_k starts as IC_k S_k and every d subtracts
    W_d (U_d . S_k). The carries then go backward and the rows forward as in
    minv_three_sweep, one column at a time.
    """
    n = robot.joints
    w = world_quantities(robot, q, np.zeros(n), np.zeros(n), noise)
    axis = w["S"]
    ancestors = ancestor_sets(robot.parents)
    composite = [w["inertia"][k].copy() for k in range(n)]
    for k in reversed(range(n)):
        p = robot.parents[k]
        if p != BASE:
            composite[p] = noise(composite[p] + composite[k])
    u_vec = [noise(composite[k] @ axis[k]) for k in range(n)]
    d_inv = [None] * n
    weight = [None] * n
    for d in reversed(range(n)):
        d_inv[d] = noise(1.0 / noise(axis[d] @ u_vec[d]))
        weight[d] = noise(u_vec[d] * d_inv[d])
        for a in ancestors[d]:
            u_vec[a] = noise(u_vec[a] - weight[d] * noise(u_vec[d] @ axis[a]))

    # backward rows and carries, then the final rows
    minv = np.zeros((n, n))
    carry = np.zeros((6, n))
    for k in reversed(range(n)):
        for j in range(n):
            if j == k:
                minv[k, j] = d_inv[k]
            elif k in ancestors[j]:
                minv[k, j] = noise(-d_inv[k] * noise(axis[k] @ carry[:, j]))
            else:
                continue
            carry[:, j] = noise(carry[:, j] + u_vec[k] * minv[k, j])
    for k in range(n):
        terms = {a: noise(weight[k] @ axis[a]) for a in ancestors[k]}
        for j in range(n):
            minv[k, j] = noise(minv[k, j] - sum(terms[a] * minv[a, j] for a in terms))
    return minv


def random_robot(parents, seed):
    """Link lengths 0.1 to 0.5 m and masses 0.5 to 5 kg, so Q16.16 does not overflow."""
    rng = np.random.default_rng(seed)
    n = len(parents)
    rotations, positions, masses, moments, inertias = [], [], [], [], []
    for k in range(n):
        rotations.append(rot_xyz(*rng.uniform(-np.pi / 2, np.pi / 2, 3)))
        direction = rng.normal(size=3)
        positions.append(direction / np.linalg.norm(direction) * rng.uniform(0.1, 0.5)
                         if parents[k] != BASE else np.zeros(3))
        mass = rng.uniform(0.5, 5.0)
        com = rng.uniform(-0.15, 0.15, 3)
        radius = rng.uniform(0.03, 0.1, 3)
        central = mass * np.diag([radius[1] ** 2 + radius[2] ** 2,
                                  radius[0] ** 2 + radius[2] ** 2,
                                  radius[0] ** 2 + radius[1] ** 2]) / 3
        masses.append(mass)
        moments.append(mass * com)
        inertias.append(central - mass * skew(com) @ skew(com))
    return Robot(parents, rotations, positions, masses, moments, inertias)


def random_state(robot, seed, rate=1.0):
    rng = np.random.default_rng(seed + 1000)
    n = robot.joints
    q = rng.uniform(-np.pi, np.pi, n)
    qd = rng.uniform(-rate, rate, n)
    tau = rng.uniform(-2.0, 2.0, n)
    qdd = robot.forward_dynamics(q, qd, tau)
    return q, qd, tau, qdd
