"""Sweep kernels of the sequencer, in world coordinates.

Every link keeps its own words in its rows of the force-partial macros
(16 rows a link, four words a row), and a child finds its parent's words at
the parent's rows, so kernels talk to each other only through SRAM. The base
link's rows (link 15) hold the identity rotation, zero velocity and the base
acceleration.
"""

import assembler
import microcode as mc
from assembler import Kernel, ONE

FP0 = mc.MACRO_FP0
FP1 = mc.MACRO_FP1
LT = mc.MACRO_LT
SELF = mc.ADDR_SELF
PARENT = mc.ADDR_PARENT

# Rows of a link in FP0 (four words a row)
ROW_ROTATION = 0      # R00 R01 R02 R10 / R11 R12 R20 R21 / R22 o0 o1 o2
ROW_VELOCITY = 3      # v0..v3 / v4 v5
ROW_ACCEL = 5         # a0..a3 / a4 a5
ROW_INERTIA = 7       # m h0 h1 h2 / Ixx Iyy Izz Ixy / Ixz Iyz
ROW_FORCE = 10        # f0..f3 / f4 f5, then the subtree force after the backward pass

# Rows of a link in FP1
ROW_AXIS = 0          # S0..S3 / S4 S5
ROW_PSI_D = 2         # Psi-dot
ROW_PSI_DD = 4        # Psi-ddot
ROW_MOMENTUM = 6      # I v
ROW_TORQUE = 8        # tau
ROW_ARTICULATED = 10  # articulated inertia, upper triangle row by row (21 words)

# FP0 rows 12 and 13 of a link: U = IA S and 1/D
ROW_MINV_U = 12

# Column carries of the Minv backward sweep, two FP0 rows a column
CARRY_ROW = 0xC0

# Inverse-inertia macro: the inertia rate (hdot, Idot_W) in rows 16k to
# 16k + 4, and Minv row k in rows 16k + 8 to 16k + 13, two columns a row
II = mc.MACRO_II
ROW_RATE = 0
ROW_MINV = 8

# Derivative terms: G in FP0 rows 14 and 15, H in link-transform rows 12 to 14,
# and the columns of dtau/dq and dtau/dqd in FP1 rows 10 to 15 of link j
ROW_G = 14
ROW_H = 12
ROW_COLUMNS = 10
UPPER = [(r, c) for r in range(6) for c in range(r, 6)]

# Record words (specification, Input record)
WORD_ROTATION = 0
WORD_POSITION = 9
WORD_RATE = 12
WORD_ACCEL = 13
WORD_MASS = 14
WORD_MOMENT = 15
WORD_INERTIA = 18

BASE_ROW = 0xF0

# Sums into the parent's rows are skipped for a link on the base, so that no
# lane ever adds up rows that were never written
ON_PARENT = (mc.MASK_HAS_PARENT, 0)
CONST_ZERO = ("const", mc.CONST_ZERO)
CONST_ONE = ("const", mc.CONST_ONE)


def record(kernel, name, word):
    kernel.load(name, LT, SELF, word // 2, word % 2)


def load_vector(kernel, prefix, macro, mode, row, count, mask=None):
    names = []
    for i in range(count):
        name = f"{prefix}{i}"
        kernel.load(name, macro, mode, row + i // 4, i % 4, mask=mask)
        names.append(name)
    return names


def store_vector(kernel, macro, row, names):
    for start in range(0, len(names), 4):
        kernel.store(macro, SELF, row + start // 4, names[start:start + 4])


def cross_terms(a, b, i):
    """Terms of (a x b)[i] for 3-vectors of names."""
    j, k = (i + 1) % 3, (i + 2) % 3
    return [(a[j], b[k]), (a[k], b[j], True)]


def motion_cross_terms(m, x, i):
    """Terms of (m x x)[i] for spatial motion vectors (angular first)."""
    if i < 3:
        return cross_terms(m[:3], x[:3], i)
    return cross_terms(m[:3], x[3:], i - 3) + cross_terms(m[3:], x[:3], i - 3)


def force_cross_terms(m, f, i):
    """Terms of (m x* f)[i]."""
    if i < 3:
        return cross_terms(m[:3], f[:3], i) + cross_terms(m[3:], f[3:], i)
    return cross_terms(m[:3], f[3:], i - 3)


def base_kernel():
    """Base link rows: identity rotation, zero origin and velocity, base acceleration."""
    k = Kernel("base")
    zero, one = CONST_ZERO, CONST_ONE
    rows = [
        [one, zero, zero, zero],
        [one, zero, zero, zero],
        [one, zero, zero, zero],
        [zero, zero, zero, zero],
        [zero, zero, zero, zero],
        [zero, zero, zero, ("const", mc.CONST_GX)],
        [("const", mc.CONST_GY), ("const", mc.CONST_GZ), zero, zero],
    ]
    for offset, values in enumerate(rows):
        k.store(FP0, mc.ADDR_ABSOLUTE, BASE_ROW + offset, values)
    return k


def forward_kernel():
    """Rotation, origin, axis, velocity, acceleration and the Psi terms of one link."""
    k = Kernel("forward")

    # origin and rotation
    rp = load_vector(k, "rp", FP0, PARENT, ROW_ROTATION, 12)
    parent_rotation = [rp[0:3], rp[3:6], rp[6:9]]
    parent_origin = rp[9:12]
    r = []
    for i in range(3):
        record(k, f"r{i}", WORD_POSITION + i)
        r.append(f"r{i}")
    origin = []
    for i in range(3):
        k.dot(f"o{i}", [(parent_origin[i], ONE)] + [(parent_rotation[i][m], r[m]) for m in range(3)])
        origin.append(f"o{i}")
    e = []
    for w in range(9):
        record(k, f"e{w}", WORD_ROTATION + w)
        e.append(f"e{w}")
    rotation = [[None] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            name = f"R{i}{j}"
            k.dot(name, [(parent_rotation[i][m], e[3 * j + m]) for m in range(3)])
            rotation[i][j] = name
    flat = [rotation[i][j] for i in range(3) for j in range(3)] + origin
    store_vector(k, FP0, ROW_ROTATION, flat)

    # joint axis S = (z, o x z)
    z = [rotation[i][2] for i in range(3)]
    linear = []
    for i in range(3):
        k.dot(f"sl{i}", cross_terms(origin, z, i))
        linear.append(f"sl{i}")
    axis = z + linear
    store_vector(k, FP1, ROW_AXIS, axis)

    # velocity and Psi-dot
    vp = load_vector(k, "vp", FP0, PARENT, ROW_VELOCITY, 6)
    record(k, "qd", WORD_RATE)
    velocity = []
    for i in range(6):
        k.dot(f"v{i}", [(vp[i], ONE), (axis[i], "qd")])
        velocity.append(f"v{i}")
    store_vector(k, FP0, ROW_VELOCITY, velocity)
    psid = []
    for i in range(6):
        k.dot(f"pd{i}", motion_cross_terms(vp, axis, i))
        psid.append(f"pd{i}")
    store_vector(k, FP1, ROW_PSI_D, psid)

    # acceleration and Psi-ddot, with the parent's acceleration loaded last
    # so that the 24 entries suffice
    record(k, "qdd", WORD_ACCEL)
    carried = []
    for i in range(6):
        k.dot(f"vpd{i}", motion_cross_terms(vp, psid, i))
        carried.append(f"vpd{i}")
    joint = []
    for i in range(6):
        k.dot(f"j{i}", [(axis[i], "qdd"), (psid[i], "qd")])
        joint.append(f"j{i}")
    ap = load_vector(k, "ap", FP0, PARENT, ROW_ACCEL, 6)
    psidd = []
    for i in range(6):
        k.dot(f"pdd{i}", motion_cross_terms(ap, axis, i) + [(carried[i], ONE)])
        psidd.append(f"pdd{i}")
    store_vector(k, FP1, ROW_PSI_DD, psidd)
    accel = []
    for i in range(6):
        k.dot(f"a{i}", [(ap[i], ONE), (joint[i], ONE)])
        accel.append(f"a{i}")
    store_vector(k, FP0, ROW_ACCEL, accel)
    return k


def inertia_kernel():
    """World inertia of the link about the world origin, its momentum and force."""
    k = Kernel("inertia")
    rv = load_vector(k, "rk", FP0, SELF, ROW_ROTATION, 12)
    rotation = [rv[0:3], rv[3:6], rv[6:9]]
    origin = rv[9:12]
    record(k, "m", WORD_MASS)
    moment = []
    for i in range(3):
        record(k, f"h{i}", WORD_MOMENT + i)
        moment.append(f"h{i}")

    # g = R h, world first moment m o + g, and the parallel-axis part
    g = []
    for i in range(3):
        k.dot(f"g{i}", [(rotation[i][m], moment[m]) for m in range(3)])
        g.append(f"g{i}")
    mo = []
    for i in range(3):
        k.dot(f"mo{i}", [("m", origin[i])])
        mo.append(f"mo{i}")
    hw = []
    for i in range(3):
        k.dot(f"hw{i}", [(mo[i], ONE), (g[i], ONE)])
        hw.append(f"hw{i}")
    k.store(FP0, SELF, ROW_INERTIA, ["m"] + hw)
    pairs = [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]
    parallel = []
    for i, j in pairs:
        if i == j:
            terms = []
            for l in range(3):
                if l != i:
                    terms += [(mo[l], origin[l]), (g[l], origin[l]), (g[l], origin[l])]
        else:
            terms = [(mo[i], origin[j], True), (origin[i], g[j], True), (g[i], origin[j], True)]
        k.dot(f"par{i}{j}", terms)
        parallel.append(f"par{i}{j}")

    # R I R^T, one row of A = R I at a time
    record(k, "ixx", WORD_INERTIA + 0)
    record(k, "iyy", WORD_INERTIA + 1)
    record(k, "izz", WORD_INERTIA + 2)
    record(k, "ixy", WORD_INERTIA + 3)
    record(k, "ixz", WORD_INERTIA + 4)
    record(k, "iyz", WORD_INERTIA + 5)
    local = [["ixx", "ixy", "ixz"], ["ixy", "iyy", "iyz"], ["ixz", "iyz", "izz"]]
    world = {}
    for i in range(3):
        row = []
        for j in range(3):
            k.dot(f"A{i}{j}", [(rotation[i][m], local[m][j]) for m in range(3)])
            row.append(f"A{i}{j}")
        for j in range(i, 3):
            name = f"I{i}{j}"
            k.dot(name, [(row[m], rotation[j][m]) for m in range(3)]
                  + [(parallel[pairs.index((i, j))], ONE)])
            world[(i, j)] = name
    store_vector(k, FP0, ROW_INERTIA + 1, [world[p] for p in pairs])

    # momentum I v and force I a + v x* I v
    mass = load_vector(k, "mh", FP0, SELF, ROW_INERTIA, 4)
    hw = mass[1:4]

    # the articulated inertia starts as the spatial inertia [I_W, h x; (h x)^T, m]
    negative = []
    for i in range(3):
        k.dot(f"nh{i}", [(hw[i], ONE, True)])
        negative.append(f"nh{i}")
    cross = [[None, negative[2], hw[1]], [hw[2], None, negative[0]], [negative[1], hw[0], None]]
    spatial = []
    for r, c in UPPER:
        if r < 3 and c < 3:
            spatial.append(world[(r, c)])
        elif r < 3:
            spatial.append(cross[r][c - 3] or CONST_ZERO)
        else:
            spatial.append(mass[0] if r == c else CONST_ZERO)
    store_vector(k, FP1, ROW_ARTICULATED, spatial)
    v = load_vector(k, "v", FP0, SELF, ROW_VELOCITY, 6)
    full = [[world[(min(i, j), max(i, j))] for j in range(3)] for i in range(3)]

    def inertia_terms(x, i):
        if i < 3:
            return [(full[i][m], x[m]) for m in range(3)] + cross_terms(hw, x[3:], i)
        flipped = [(t[1], t[0], not (len(t) > 2 and t[2])) for t in cross_terms(hw, x[:3], i - 3)]
        return [(mass[0], x[i])] + flipped

    momentum = []
    for i in range(6):
        k.dot(f"iv{i}", inertia_terms(v, i))
        momentum.append(f"iv{i}")
    store_vector(k, FP1, ROW_MOMENTUM, momentum)
    bias = []
    for i in range(6):
        k.dot(f"vf{i}", force_cross_terms(v, momentum, i))
        bias.append(f"vf{i}")
    a = load_vector(k, "acc", FP0, SELF, ROW_ACCEL, 6)
    force = []
    for i in range(6):
        k.dot(f"f{i}", inertia_terms(a, i) + [(bias[i], ONE)])
        force.append(f"f{i}")
    store_vector(k, FP0, ROW_FORCE, force)

    # rate of the world inertia, C = v x* I - I v x = [Idot_W, hdot x; (hdot x)^T, 0]
    params = load_vector(k, "p", FP0, SELF, ROW_INERTIA, 10)
    mass, hw = params[0:4], params[1:4]
    xx, yy, zz, xy, xz, yz = params[4:10]
    full = [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]
    v = load_vector(k, "w", FP0, SELF, ROW_VELOCITY, 6)
    omega, linear = v[:3], v[3:]
    rate = []
    for i in range(3):
        flipped = [(t[1], t[0], not (len(t) > 2 and t[2])) for t in cross_terms(hw, omega, i)]
        k.dot(f"hd{i}", [(mass[0], linear[i])] + flipped)
        rate.append(f"hd{i}")
    for i, j in pairs:
        column_j = [full[m][j] for m in range(3)]
        column_i = [full[m][i] for m in range(3)]
        terms = cross_terms(omega, column_j, i) + cross_terms(omega, column_i, j)
        if i == j:
            for l in range(3):
                if l != i:
                    terms += [(hw[l], linear[l]), (hw[l], linear[l])]
        else:
            terms += [(linear[i], hw[j], True), (hw[i], linear[j], True)]
        k.dot(f"id{i}{j}", terms)
        rate.append(f"id{i}{j}")
    for start in range(0, 10, 2):
        k.store(II, SELF, ROW_RATE + start // 2, rate[start:start + 2])

    return k


def backward_kernel():
    """Torque of the link and its subtree force added into the parent's rows."""
    k = Kernel("backward")
    force = load_vector(k, "F", FP0, SELF, ROW_FORCE, 6)
    axis = load_vector(k, "S", FP1, SELF, ROW_AXIS, 6)
    k.dot("tau", [(axis[i], force[i]) for i in range(6)])
    k.store(FP1, SELF, ROW_TORQUE, ["tau"])
    parent = load_vector(k, "Fp", FP0, PARENT, ROW_FORCE, 6, mask=ON_PARENT)
    total = []
    for i in range(6):
        k.dot(f"T{i}", [(parent[i], ONE), (force[i], ONE)])
        total.append(f"T{i}")
    for start in range(0, 6, 4):
        k.store(FP0, PARENT, ROW_FORCE + start // 4, total[start:start + 4], mask=ON_PARENT)

    # composite inertia, momentum and inertia rate of the subtree
    for macro, row, count, width in ((FP0, ROW_INERTIA, 10, 4), (FP1, ROW_MOMENTUM, 6, 4),
                                     (II, ROW_RATE, 10, 2)):
        summed = []
        for index in range(count):
            r, w = row + index // width, index % width
            k.load(f"own{macro}_{index}", macro, SELF, r, w)
            k.load(f"par{macro}_{index}", macro, PARENT, r, w, mask=ON_PARENT)
            k.dot(f"sum{macro}_{index}", [(f"par{macro}_{index}", ONE), (f"own{macro}_{index}", ONE)])
            summed.append(f"sum{macro}_{index}")
            if len(summed) == width or index == count - 1:
                k.store(macro, PARENT, r, summed, mask=ON_PARENT)
                summed = []
    return k


def minv_backward_kernel():
    """Articulated inertia, 1/D and the backward row of Minv of one link."""
    k = Kernel("minv_backward")
    axis = load_vector(k, "S", FP1, SELF, ROW_AXIS, 6)
    u = []
    for i in range(6):
        row = []
        for j in range(6):
            index = UPPER.index((min(i, j), max(i, j)))
            name = f"ia{i}{j}"
            k.load(name, FP1, SELF, ROW_ARTICULATED + index // 4, index % 4)
            row.append(name)
        k.dot(f"U{i}", [(row[j], axis[j]) for j in range(6)])
        u.append(f"U{i}")
    k.dot("D", [(axis[i], u[i]) for i in range(6)])
    k.recip("Dinv", "D")
    k.store(FP0, SELF, ROW_MINV_U, u[0:4])
    k.store(FP0, SELF, ROW_MINV_U + 1, u[4:6] + ["Dinv"])
    w = []
    for i in range(6):
        k.dot(f"W{i}", [(u[i], "Dinv")])
        w.append(f"W{i}")

    # IA of the parent += IA - U U^T / D
    updated = []
    for index, (r, c) in enumerate(UPPER):
        row, word = ROW_ARTICULATED + index // 4, index % 4
        k.load(f"own{index}", FP1, SELF, row, word)
        k.load(f"par{index}", FP1, PARENT, row, word, mask=ON_PARENT)
        k.dot(f"new{index}", [(f"par{index}", ONE), (f"own{index}", ONE), (w[r], u[c], True)])
        updated.append(f"new{index}")
        if len(updated) == 4 or index == len(UPPER) - 1:
            k.store(FP1, PARENT, ROW_ARTICULATED + index // 4, updated, mask=ON_PARENT)
            updated = []

    # one column carry at a time: the carry holds F[:, j] on its way to the root
    backward_row = []
    for j in range(12):
        carry = []
        for i in range(6):
            name = f"c{j}_{i}"
            k.load(name, FP0, mc.ADDR_ABSOLUTE, CARRY_ROW + 2 * j + i // 4, i % 4,
                   mask=(mc.MASK_STRICT_SUBTREE, j))
            carry.append(name)
        k.const(f"e{j}", mc.CONST_ONE, mask=(mc.MASK_SELF, j))
        k.dot(f"t{j}", [(axis[i], carry[i]) for i in range(6)])
        k.dot(f"b{j}", [("Dinv", f"e{j}"), ("Dinv", f"t{j}", True)])
        moved = []
        for i in range(6):
            k.dot(f"n{j}_{i}", [(carry[i], ONE), (u[i], f"b{j}")])
            moved.append(f"n{j}_{i}")
        k.store(FP0, mc.ADDR_ABSOLUTE, CARRY_ROW + 2 * j, moved[0:4], mask=(mc.MASK_SUBTREE, j))
        k.store(FP0, mc.ADDR_ABSOLUTE, CARRY_ROW + 2 * j + 1, moved[4:6],
                mask=(mc.MASK_SUBTREE, j))
        backward_row.append(f"b{j}")
        if j % 2 == 1:
            k.store(II, SELF, ROW_MINV + j // 2, backward_row)
            backward_row = []
    return k


def minv_forward_kernel():
    """Final row of Minv: the backward row less the ancestors' rows."""
    k = Kernel("minv_forward")
    u = load_vector(k, "U", FP0, SELF, ROW_MINV_U, 7)
    scaled = []
    for i in range(6):
        k.dot(f"UD{i}", [(u[i], u[6])])
        scaled.append(f"UD{i}")
    weights = []
    for a in range(12):
        axis = []
        for i in range(6):
            name = f"S{a}_{i}"
            k.load(name, FP1, mc.ADDR_ABSOLUTE, 16 * a + ROW_AXIS + i // 4, i % 4,
                   mask=(mc.MASK_ANCESTOR, a))
            axis.append(name)
        k.dot(f"w{a}", [(scaled[i], axis[i]) for i in range(6)])
        weights.append(f"w{a}")
    final = []
    for j in range(12):
        row, word = ROW_MINV + j // 2, j % 2
        k.load(f"bw{j}", II, SELF, row, word)
        partial = f"bw{j}"
        for half in (range(0, 6), range(6, 12)):
            terms = [(partial, ONE)]
            for a in half:
                name = f"m{j}_{a}"
                k.load(name, II, mc.ADDR_ABSOLUTE, 16 * a + row, word,
                       mask=(mc.MASK_ANCESTOR, a))
                terms.append((weights[a], name, True))
            name = f"r{j}_{half.start}"
            k.dot(name, terms)
            partial = name
        final.append(partial)
        if j % 2 == 1:
            k.store(II, SELF, row, final)
            final = []
    return k


class Operands:
    """Words of the link's SRAM rows, loaded afresh for every sum that needs them."""

    def __init__(self, kernel):
        self.kernel = kernel
        self.count = 0

    def sum(self, name, terms, entry=None):
        loaded = {}
        resolved = []
        for term in terms:
            pair = []
            for operand in term[:2]:
                if isinstance(operand, tuple):
                    if operand not in loaded:
                        self.count += 1
                        loaded[operand] = f"_{self.count}"
                        macro, row, word = operand
                        self.kernel.load(loaded[operand], macro, SELF, row, word)
                    operand = loaded[operand]
                pair.append(operand)
            resolved.append((pair[0], pair[1], len(term) > 2 and term[2]))
        self.kernel.dot(name, resolved, entry=entry)
        return name


def sram_vector(macro, row, count, width=4):
    return [(macro, row + i // width, i % width) for i in range(count)]


def composite_inertia():
    words = sram_vector(FP0, ROW_INERTIA, 10)
    mass, moment = words[0], words[1:4]
    xx, yy, zz, xy, xz, yz = words[4:10]
    return mass, moment, [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]


def composite_rate():
    words = sram_vector(II, ROW_RATE, 9, 2)
    moment = words[0:3]
    xx, yy, zz, xy, xz, yz = words[3:9]
    return None, moment, [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]


def apply_terms(params, x, i, scale=1):
    """Terms of (I x)[i] for I = [I_W, h x; (h x)^T, m], m None for an inertia rate."""
    mass, moment, rotational = params
    if i < 3:
        terms = [(rotational[i][m], x[m]) for m in range(3)] + cross_terms(moment, x[3:], i)
    else:
        terms = [(t[1], t[0], not (len(t) > 2 and t[2])) for t in cross_terms(moment, x[:3], i - 3)]
        if mass is not None:
            terms = [(mass, x[i])] + terms
    return terms * scale


def derivative_kernel():
    """G and H of the link, then alpha, 2 alpha, beta and S left in entries 0 to 23."""
    k = Kernel("derivative")
    ops = Operands(k)
    axis = []
    for i in range(6):
        k.load(f"S{i}", FP1, SELF, ROW_AXIS + i // 4, i % 4, entry=18 + i)
        axis.append(f"S{i}")
    inertia = composite_inertia()
    rate = composite_rate()
    force = sram_vector(FP0, ROW_FORCE, 6)
    momentum = sram_vector(FP1, ROW_MOMENTUM, 6)
    psid = sram_vector(FP1, ROW_PSI_D, 6)
    psidd = sram_vector(FP1, ROW_PSI_DD, 6)

    # G = S x* F + IC Psi-ddot + CC Psi-dot + Psi-dot x* hC, one part at a time
    g = []
    for i in range(6):
        part = ops.sum(f"g1_{i}", force_cross_terms(axis, force, i) + apply_terms(inertia, psidd, i))
        part = ops.sum(f"g2_{i}", [(part, ONE)] + apply_terms(rate, psid, i))
        g.append(ops.sum(f"G{i}", [(part, ONE)] + force_cross_terms(psid, momentum, i)))
    k.store(FP0, SELF, ROW_G, g[0:4])
    k.store(FP0, SELF, ROW_G + 1, g[4:6])

    # H = 2 IC Psi-dot + CC S + S x* hC
    h = []
    for i in range(6):
        part = ops.sum(f"h1_{i}", apply_terms(inertia, psid, i, 2))
        h.append(ops.sum(f"H{i}", [(part, ONE)] + apply_terms(rate, axis, i)
                         + force_cross_terms(axis, momentum, i)))
    for start in range(0, 6, 2):
        k.store(LT, SELF, ROW_H + start // 2, h[start:start + 2])

    # beta = CC S - S x* hC, alpha = IC S
    beta = []
    for i in range(6):
        negated = [(t[0], t[1], not (len(t) > 2 and t[2])) for t in force_cross_terms(axis, momentum, i)]
        beta.append(ops.sum(f"B{i}", apply_terms(rate, axis, i) + negated, entry=12 + i))
    alpha = []
    for i in range(6):
        alpha.append(ops.sum(f"A{i}", apply_terms(inertia, axis, i), entry=i))
    doubled = []
    for i in range(6):
        k.dot(f"AA{i}", [(alpha[i], ONE), (alpha[i], ONE)], entry=6 + i)
        doubled.append(f"AA{i}")
    k.keep(alpha + doubled + beta + axis)
    return k


def pair_words():
    """Broadcast pass over link j: every tile i forms dtau/dq[i][j] and dtau/dqd[i][j].

    The broadcast words reach the lanes three slots after their SRAM read, so
    the lane operations run three slots behind the reads.
    """
    sources = ([(FP1, ROW_PSI_DD + i // 4, i % 4) for i in range(6)]
               + [(FP1, ROW_PSI_D + i // 4, i % 4) for i in range(6)]
               + [(FP1, ROW_AXIS + i // 4, i % 4) for i in range(6)]
               + [(FP0, ROW_G + i // 4, i % 4) for i in range(6)]
               + [(LT, ROW_H + i // 2, i % 2) for i in range(6)])
    slots = {}

    def word(slot):
        return slots.setdefault(slot, {})

    def lane(slot, role, prefix, entry, first, last, one=False):
        w = word(slot)
        w["lrole"] = role
        w.update({prefix + "en": 1, prefix + "src": 1, prefix + "acc": int(not first),
                  prefix + "last": int(last)})
        if one:
            w[prefix + "one"] = 1
        else:
            w[prefix + "rd1"] = entry

    for b, (macro, row, column) in enumerate(sources):
        w = word(b)
        w.update({"sop": mc.SRAM_READ, "smacro": macro, "smode": SELF, "saddr": row,
                  "msrc": mc.SRC_SRAM, "mword": column, "mdst": mc.DST_BROADCAST})
        use = b + mc.MOVE_TO_BROADCAST_USE
        i = b % 6
        if b < 6:
            lane(use, mc.ROLE_SUBTREE, "a_", i, i == 0, False)
        elif b < 12:
            lane(use, mc.ROLE_SUBTREE, "a_", 12 + i, False, i == 5)
            lane(use, mc.ROLE_SUBTREE, "b_", 6 + i, i == 0, False)
        elif b < 18:
            lane(use, mc.ROLE_SUBTREE, "b_", 12 + i, False, i == 5)
        elif b < 24:
            lane(use, mc.ROLE_ANCESTORS, "a_", 18 + i, i == 0, i == 5)
        else:
            lane(use, mc.ROLE_ANCESTORS, "b_", 18 + i, i == 0, i == 5)
    zero = len(sources)
    word(zero).update({"msrc": mc.SRC_CONST, "mword": mc.CONST_ZERO, "mdst": mc.DST_BROADCAST})
    use = zero + mc.MOVE_TO_BROADCAST_USE
    lane(use, mc.ROLE_OTHER, "a_", 0, True, True, one=True)
    lane(use, mc.ROLE_OTHER, "b_", 0, True, True, one=True)

    # gather both results of every tile and write them as column j
    gather_a = use + mc.LANE_TO_DEPENDENT
    gather_b = gather_a + 4
    for gather, osel, row in ((gather_a, 2, ROW_COLUMNS), (gather_b, 3, ROW_COLUMNS + 3)):
        word(gather).update({"orole": mc.ROLE_ALL, "osel": osel, "gather": 1})
        for third in range(3):
            word(gather + mc.MOVE_TO_STAGE + third).update(
                {"sop": mc.SRAM_WRITE, "smacro": FP1, "smode": SELF, "saddr": row + third,
                 "mword": third + 1})
    last = max(slots) + 2
    words = []
    for slot in range(last + 1):
        w = dict(slots.get(slot, {}))
        w["wait"] = 0
        words.append(w)
    words[-1]["end"] = 1
    return words


def fill_kernel():
    """Column j of dtau/dq into entries 0 to 11 and of dtau/dqd into 12 to 23."""
    k = Kernel("fill")
    names = []
    for entry in range(24):
        name = f"col{entry}"
        k.load(name, FP1, SELF, ROW_COLUMNS + entry // 4, entry % 4, entry=entry)
        names.append(name)
    k.keep(names)
    return k


def pass_sources():
    return [
        (base_kernel(), mc.ORDER_ONCE),
        (forward_kernel(), mc.ORDER_FORWARD),
        (inertia_kernel(), mc.ORDER_FORWARD),
        (backward_kernel(), mc.ORDER_BACKWARD),
        (minv_backward_kernel(), mc.ORDER_BACKWARD),
        (minv_forward_kernel(), mc.ORDER_FORWARD),
        (derivative_kernel(), mc.ORDER_FORWARD),
        (pair_words(), mc.ORDER_FORWARD),
        (fill_kernel(), mc.ORDER_FORWARD),
    ]


def build_program():
    """Return the ROM words and the pass table (start, order) of one knot point."""
    words = []
    passes = []
    for source, order in pass_sources():
        passes.append((len(words), order))
        body = source if isinstance(source, list) else source.assemble()
        words.extend(mc.unpack(mc.pack(w)) for w in body)
    return words, passes


def build_staggered_program(contexts):
    """ROM words, pass table and the stagger of every pass for a sequencer
    with several issue contexts. The kernels are the same, placed with the
    SRAM macros booked modulo the stagger."""
    words = []
    passes = []
    staggers = []
    for source, order in pass_sources():
        passes.append((len(words), order))
        if order == mc.ORDER_ONCE:
            body = source.assemble()
            stagger = assembler.run_length(body)
        elif isinstance(source, list):
            body = source
            stagger = assembler.stagger_of(body, order, contexts)
        else:
            body, stagger = assembler.assemble_staggered(source, order, contexts)
        staggers.append(stagger)
        words.extend(mc.unpack(mc.pack(w)) for w in body)
    return words, passes, staggers
