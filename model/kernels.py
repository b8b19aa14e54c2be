"""Sweep kernels of the sequencer, in world coordinates.

Every link keeps its own words in its rows of the force-partial macros
(16 rows a link, four words a row), and a child finds its parent's words at
the parent's rows, so kernels talk to each other through SRAM. The base
link's rows (link 15) hold the identity rotation, zero velocity and the base
acceleration. In the column mapping the Minv sweeps keep their carries and
Minv columns in the tiles' entries instead.
"""

import assembler
import microcode as mc
from assembler import Kernel, KernelError, ONE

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


def inertia_kernel(articulated=True):
    """World inertia of the link about the world origin, its momentum and force.

    articulated also writes the spatial inertia into the articulated rows,
    where the link-mapped Minv sweep starts from it.
    """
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
    if articulated:
        negative = []
        for i in range(3):
            k.dot(f"nh{i}", [(hw[i], ONE, True)])
            negative.append(f"nh{i}")
        cross = [[None, negative[2], hw[1]], [hw[2], None, negative[0]],
                 [negative[1], hw[0], None]]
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


class OperandCache:
    """SRAM words kept in entries from one sum to the next.

    The sums are recorded first and emitted at the end. A word is loaded when
    a sum needs it and is not held, and when the entries are full the held
    word that is needed furthest ahead makes room.
    """

    def __init__(self, kernel, capacity=24):
        self.kernel = kernel
        self.capacity = capacity
        self.steps = []

    def sum(self, name, terms):
        self.steps.append(("sum", name, terms))
        return name

    def store(self, macro, mode, row, names):
        self.steps.append(("store", (macro, mode, row), names))

    def keep(self, values):
        """Leave these names and SRAM words in entries when the kernel ends."""
        self.steps.append(("keep", None, values))

    @staticmethod
    def _refs(step):
        kind, _, arg = step
        if kind == "sum":
            return {x for term in arg for x in term[:2] if isinstance(x, tuple)}
        if kind == "keep":
            return {x for x in arg if isinstance(x, tuple)}
        return set()

    @staticmethod
    def _names(step):
        kind, _, arg = step
        if kind == "sum":
            return {x for term in arg for x in term[:2] if isinstance(x, str) and x != ONE}
        return {x for x in arg if isinstance(x, str)}

    def emit(self):
        """Write the loads, sums and stores into the kernel; return the load count."""
        refs = [self._refs(step) for step in self.steps]
        last_use = {}
        for index, step in enumerate(self.steps):
            for name in self._names(step):
                last_use[name] = index
        held = {}
        live = set()
        count = 0

        def next_use(ref, index):
            for later in range(index + 1, len(self.steps)):
                if ref in refs[later]:
                    return later
            return len(self.steps)

        for index, (kind, name, arg) in enumerate(self.steps):
            needed = refs[index]
            # one entry for the sum and one spare, so that a load does not
            # wait for the last read of the word it replaces
            for ref in sorted(needed - set(held)):
                while len(held) + len(live) + 2 > self.capacity:
                    spare = [r for r in held if r not in needed]
                    if not spare:
                        raise KernelError(f"{self.kernel.name}: operands of {name} do not fit")
                    victim = max(spare, key=lambda r: next_use(r, index))
                    del held[victim]
                count += 1
                held[ref] = f"_{count}"
                macro, row, word = ref
                self.kernel.load(held[ref], macro, SELF, row, word)
            if kind == "sum":
                terms = [tuple(held.get(x, x) if isinstance(x, tuple) else x for x in term[:2])
                         + tuple(term[2:]) for term in arg]
                self.kernel.dot(name, terms)
                live.add(name)
            elif kind == "store":
                macro, mode, row = name
                self.kernel.store(macro, mode, row, arg)
            else:
                self.kernel.keep([held.get(x, x) if isinstance(x, tuple) else x for x in arg])
            for value in self._names((kind, name, arg)):
                if last_use[value] == index:
                    live.discard(value)
            for ref in needed:
                if next_use(ref, index) == len(self.steps):
                    del held[ref]
        return count


PAIR_ENTRIES = (range(0, 6), range(6, 12), range(12, 18), range(18, 24))


def pair_words(entries=PAIR_ENTRIES, reuse=False):
    """Broadcast pass over link j: every tile i forms dtau/dq[i][j] and dtau/dqd[i][j].

    The broadcast words reach the lanes three slots after their SRAM read, so
    the lane operations run three slots behind the reads. entries gives where
    the derivative pass left alpha, 2 alpha, beta and S. With reuse, a word
    of the row read just before it is taken from the read-data register.
    """
    alpha_at, doubled_at, beta_at, axis_at = [list(e) for e in entries]
    sources = ([(FP1, ROW_PSI_DD + i // 4, i % 4) for i in range(6)]
               + [(FP1, ROW_PSI_D + i // 4, i % 4) for i in range(6)]
               + [(FP1, ROW_AXIS + i // 4, i % 4) for i in range(6)]
               + [(FP0, ROW_G + i // 4, i % 4) for i in range(6)]
               + [(LT, ROW_H + i // 2, i % 2) for i in range(6)])
    slots = {}
    reused = {}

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
        w.update({"smacro": macro, "msrc": mc.SRC_SRAM, "mword": column,
                  "mdst": mc.DST_BROADCAST})
        if not reuse or b == 0 or sources[b - 1][:2] != (macro, row):
            w.update({"sop": mc.SRAM_READ, "smode": SELF, "saddr": row})
        else:
            reused[b] = (macro, SELF, row)
        use = b + mc.MOVE_TO_BROADCAST_USE
        i = b % 6
        if b < 6:
            lane(use, mc.ROLE_SUBTREE, "a_", alpha_at[i], i == 0, False)
        elif b < 12:
            lane(use, mc.ROLE_SUBTREE, "a_", beta_at[i], False, i == 5)
            lane(use, mc.ROLE_SUBTREE, "b_", doubled_at[i], i == 0, False)
        elif b < 18:
            lane(use, mc.ROLE_SUBTREE, "b_", beta_at[i], False, i == 5)
        elif b < 24:
            lane(use, mc.ROLE_ANCESTORS, "a_", axis_at[i], i == 0, i == 5)
        else:
            lane(use, mc.ROLE_ANCESTORS, "b_", axis_at[i], i == 0, i == 5)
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
    assembler.check_read_data("pairs", words, reused)
    return words


def derivative_cached_kernel():
    """G, H, alpha, 2 alpha, beta and S of one link, with operands held between sums."""
    k = Kernel("derivative")
    ops = OperandCache(k)
    inertia = composite_inertia()
    rate = composite_rate()
    axis = sram_vector(FP1, ROW_AXIS, 6)
    force = sram_vector(FP0, ROW_FORCE, 6)
    momentum = sram_vector(FP1, ROW_MOMENTUM, 6)
    psid = sram_vector(FP1, ROW_PSI_D, 6)
    psidd = sram_vector(FP1, ROW_PSI_DD, 6)

    # G and H, stored as soon as a row is complete
    g, h = [], []
    for i in range(6):
        part = ops.sum(f"g1_{i}", apply_terms(inertia, psidd, i) + force_cross_terms(axis, force, i))
        g.append(ops.sum(f"G{i}", [(part, ONE)] + apply_terms(rate, psid, i)
                         + force_cross_terms(psid, momentum, i)))
        if i == 3:
            ops.store(FP0, SELF, ROW_G, g[0:4])
        part = ops.sum(f"h1_{i}", apply_terms(inertia, psid, i, 2))
        h.append(ops.sum(f"H{i}", [(part, ONE)] + apply_terms(rate, axis, i)
                         + force_cross_terms(axis, momentum, i)))
        if i % 2 == 1:
            ops.store(LT, SELF, ROW_H + i // 2, h[i - 1:i + 1])
    ops.store(FP0, SELF, ROW_G + 1, g[4:6])

    # beta, alpha and 2 alpha stay in entries for the pairs pass
    beta = []
    for i in range(6):
        negated = [(t[0], t[1], not (len(t) > 2 and t[2])) for t in force_cross_terms(axis, momentum, i)]
        beta.append(ops.sum(f"B{i}", apply_terms(rate, axis, i) + negated))
    alpha = [ops.sum(f"A{i}", apply_terms(inertia, axis, i)) for i in range(6)]
    doubled = [ops.sum(f"AA{i}", [(alpha[i], ONE), (alpha[i], ONE)]) for i in range(6)]
    ops.keep(alpha + doubled + beta + axis)
    ops.emit()
    return k


def derivative_layout(kernel):
    """Entries of alpha, 2 alpha, beta and S that the derivative kernel leaves."""
    kept = kernel.kept_entries()
    return tuple(tuple(kept[6 * part:6 * part + 6]) for part in range(4))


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


# Column mapping of the Minv recursions. Tile j keeps column j of Minv in
# entries 12 to 23 (row a in entry 12 + a, addressed as ENTRY_LINK for the
# link's own row), the carry c_j or the axis S_j in entries 0 to 5, and one
# scratch word in entry 6.
COLUMN_CARRY = 0
COLUMN_SCRATCH = 6
ROW_MINV_W = 5        # inverse-inertia rows 5 to 7 of a link: W = U / D

# Slots by which a link of a column pass must follow the link before it,
# from its first read of an entry that link writes to that write's landing
COLUMN_HOPS = {}


class Placed:
    """Words of a kernel placed by hand at fixed slots."""

    def __init__(self, name):
        self.name = name
        self.slots = {}
        self.reused = {}
        self.end = 0

    def put(self, slot, **fields):
        w = self.slots.setdefault(slot, {})
        for field, value in fields.items():
            if field in w and w[field] != value:
                raise KernelError(f"{self.name}: slot {slot} has {field}={w[field]}, not {value}")
            w[field] = value

    def drain(self, slot):
        self.end = max(self.end, slot)

    def broadcast_sram(self, slot, macro, row, word, read, mode=SELF):
        fields = {"msrc": mc.SRC_SRAM, "mword": word, "mdst": mc.DST_BROADCAST, "smacro": macro}
        if read:
            fields.update({"sop": mc.SRAM_READ, "smode": mode, "saddr": row})
        else:
            self.reused[slot] = (macro, mode, row)
        self.put(slot, **fields)

    def broadcast_const(self, slot, code):
        self.put(slot, msrc=mc.SRC_CONST, mword=code, mdst=mc.DST_BROADCAST)

    def broadcast_column(self, slot, tile, mask):
        self.put(slot, msrc=mc.SRC_COLUMN, mcol=tile, mmask=mask, mdst=mc.DST_BROADCAST)

    def load(self, slot, entry, macro, row, word, read):
        fields = {"msrc": mc.SRC_SRAM, "mword": word, "mdst": mc.DST_SELF, "maddr": entry,
                  "smacro": macro}
        if read:
            fields.update({"sop": mc.SRAM_READ, "smode": SELF, "saddr": row})
        else:
            self.reused[slot] = (macro, SELF, row)
        self.put(slot, **fields)
        self.drain(slot + mc.MOVE_TO_ENTRY + 2)

    def product(self, slot, role, lane, first, last, operand=None, entry=None, negate=False,
                write=None):
        """One product: the broadcast word (operand None) or an entry, times an entry or 1.0."""
        fields = {"lrole": role, lane + "en": 1, lane + "acc": int(not first),
                  lane + "neg": int(negate), lane + "last": int(last)}
        if operand is None:
            fields[lane + "src"] = 1
        else:
            fields[lane + "rd0"] = operand
        if entry is None:
            fields[lane + "one"] = 1
        else:
            fields[lane + "rd1"] = entry
        if write is not None:
            fields.update({lane + "wr": 1, lane + "wr_addr": write})
            self.drain(slot + mc.LANE_TO_DEPENDENT + 2)
        self.put(slot, **fields)

    def sram_write(self, slot, macro, row, data, mode=SELF):
        self.put(slot, sop=mc.SRAM_WRITE, smacro=macro, smode=mode, saddr=row, mword=data)
        self.drain(slot + 2)

    def words(self):
        last = max(max(self.slots), self.end)
        words = []
        slot = 0
        while slot <= last:
            w = dict(self.slots.get(slot, {}))
            gap = 0
            while gap < mc.MAX_WAIT and slot + gap + 1 <= last and (slot + gap + 1) not in self.slots:
                gap += 1
            w["wait"] = gap
            words.append(w)
            slot += gap + 1
        words[-1]["end"] = 1
        for w in words:
            w.setdefault("lrole", mc.ROLE_NONE)
            w.setdefault("orole", mc.ROLE_NONE)
        assembler.check_read_data(self.name, words, self.reused)
        return words


ARTICULATED_U = 6
ARTICULATED_DOT = 12
ARTICULATED_D = 13
ARTICULATED_DINV = 14
ARTICULATED_W = 15


def articulated_start_kernel():
    """S and U = IC S of one link into its own tile for the articulated sweep.

    The articulated inertia of link k is IC_k less W_d U_d^T for every d
    below k, so U_k starts as IC_k S_k and each link below subtracts its term.
    """
    order = list(range(0, 6)) + list(range(12, 24)) + list(range(6, 12))
    k = Kernel("articulated_start", entries=order)
    axis = []
    for i in range(6):
        k.load(f"S{i}", FP1, SELF, ROW_AXIS + i // 4, i % 4, entry=COLUMN_CARRY + i)
        axis.append(f"S{i}")
    words = load_vector(k, "ic", FP0, SELF, ROW_INERTIA, 10)
    xx, yy, zz, xy, xz, yz = words[4:10]
    inertia = (words[0], words[1:4], [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]])
    u = []
    for i in range(6):
        k.dot(f"U{i}", apply_terms(inertia, axis, i), entry=ARTICULATED_U + i)
        u.append(f"U{i}")
    k.keep(axis + u)
    return k


def articulated_words():
    """Articulated sweep of one link k: D, 1/D and W = U / D in its tile, and
    U_a -= W_k (U_k . S_a) in the tile of every ancestor a.

    U, 1/D and W also go to the link's rows for the Minv passes.
    """
    k = Placed("articulated")
    use = mc.MOVE_TO_BROADCAST_USE
    axis = list(range(COLUMN_CARRY, COLUMN_CARRY + 6))
    u = list(range(ARTICULATED_U, ARTICULATED_U + 6))
    w = list(range(ARTICULATED_W, ARTICULATED_W + 6))

    def from_tile(slot, entry, **fields):
        k.put(slot, orole=mc.ROLE_SELF, osel=1, oaddr=entry, msrc=mc.SRC_TILE, **fields)

    # D = S . U and its reciprocal
    for i in range(6):
        k.product(i, mc.ROLE_SELF, "a_", i == 0, i == 5, operand=axis[i], entry=u[i],
                  write=ARTICULATED_D if i == 5 else None)
    ready = 5 + mc.LANE_TO_DEPENDENT
    from_tile(ready, ARTICULATED_D, mdst=mc.DST_RECIP)
    take = ready + mc.RECIP_LATENCY
    k.put(take, msrc=mc.SRC_RECIP, mdst=mc.DST_SELF, maddr=ARTICULATED_DINV)
    inverse = take + mc.MOVE_TO_ENTRY
    k.drain(inverse + 2)

    # s = U_k . S_a in the ancestors' tiles while the reciprocal runs
    for i in range(6):
        from_tile(ready + 1 + i, u[i], mdst=mc.DST_BROADCAST)
        k.product(ready + 1 + i + use, mc.ROLE_ANCESTORS, "a_", i == 0, i == 5, entry=axis[i],
                  write=ARTICULATED_DOT if i == 5 else None)

    # U into fp0 row 12 and the first words of row 13
    start = ready + 7
    for i in range(4):
        from_tile(start + i, u[i], mdst=mc.DST_STAGE, maddr=i)
    k.sram_write(start + 3 + mc.MOVE_TO_STAGE, FP0, ROW_MINV_U, mc.WRITE_STAGE)
    for i in range(4, 6):
        from_tile(start + 3 + mc.MOVE_TO_STAGE + i - 3, u[i], mdst=mc.DST_STAGE, maddr=i - 4)

    # W = U / D
    for i in range(6):
        k.product(inverse + i // 2, mc.ROLE_SELF, "ab"[i % 2] + "_", True, True,
                  operand=u[i], entry=ARTICULATED_DINV, write=w[i])
    from_tile(inverse, ARTICULATED_DINV, mdst=mc.DST_STAGE, maddr=2)
    k.sram_write(inverse + mc.MOVE_TO_STAGE, FP0, ROW_MINV_U + 1, mc.WRITE_STAGE)

    # U_a -= W_k s in the ancestors' tiles, lanes A and B by turns
    first = inverse + 2 + mc.LANE_TO_DEPENDENT - 2
    for i in range(6):
        lane = "ab"[i % 2] + "_"
        from_tile(first + i, w[i], mdst=mc.DST_BROADCAST)
        k.product(first + i + use - 1, mc.ROLE_ANCESTORS, lane, True, False, operand=u[i])
        k.product(first + i + use, mc.ROLE_ANCESTORS, lane, False, True, entry=ARTICULATED_DOT,
                  negate=True, write=u[i])
    COLUMN_HOPS["articulated"] = first + 5 + use + mc.LANE_TO_DEPENDENT

    # W into the inverse-inertia rows, two words a row
    slot = first + 6
    for pair in range(3):
        for i in range(2):
            from_tile(slot + i, w[2 * pair + i], mdst=mc.DST_STAGE, maddr=i)
        k.sram_write(slot + 1 + mc.MOVE_TO_STAGE, II, ROW_MINV_W + pair, mc.WRITE_STAGE)
        slot += 2 + mc.MOVE_TO_STAGE
    return k.words()


def minv_clear_words():
    """Zero the carries and the Minv column in every tile."""
    k = Placed("minv_clear")
    k.broadcast_const(0, mc.CONST_ZERO)
    entries = list(range(COLUMN_CARRY, COLUMN_CARRY + 6)) + \
        list(range(mc.COLUMN_BASE, mc.COLUMN_BASE + 12))
    for index, entry in enumerate(entries):
        slot = mc.MOVE_TO_BROADCAST_USE + index // 2
        k.product(slot, mc.ROLE_ALL, "ab"[index % 2] + "_", True, True, write=entry)
    return k.words()


def minv_column_words():
    """Backward sweep of Minv for one link k, one column per tile.

    Every tile j below k forms Minv_bw[k][j] = -(1/D_k) S_k . c_j into its
    entry 12 + k, and then c_j += U_k Minv_bw[k][j]. Link k's own tile gets
    1/D_k instead, because its carry is still zero.
    """
    k = Placed("minv_columns")
    use = mc.MOVE_TO_BROADCAST_USE
    carry = list(range(COLUMN_CARRY, COLUMN_CARRY + 6))
    subtree = mc.ROLE_SUBTREE

    # t = S_k . c_j
    for i in range(6):
        k.broadcast_sram(i, FP1, ROW_AXIS + i // 4, i % 4, read=i % 4 == 0)
        k.product(i + use, subtree, "a_", i == 0, i == 5, entry=carry[i],
                  write=COLUMN_SCRATCH if i == 5 else None)
    ready = 5 + use + mc.LANE_TO_DEPENDENT

    # Minv_bw[k][j] = -t / D_k, and 1/D_k on the diagonal
    k.broadcast_sram(ready - use, FP0, ROW_MINV_U + 1, 2, read=True)
    k.product(ready, subtree, "a_", True, True, entry=COLUMN_SCRATCH, negate=True,
              write=mc.ENTRY_LINK)
    k.product(ready + 1, mc.ROLE_SELF, "a_", True, True, write=mc.ENTRY_LINK)
    row_ready = ready + 1 + mc.LANE_TO_DEPENDENT

    # c_j += U_k Minv_bw[k][j], lanes A and B by turns
    for i in range(6):
        slot = row_ready - use + i
        k.broadcast_sram(slot, FP0, ROW_MINV_U + i // 4, i % 4, read=i % 4 == 0)
        lane = "ab"[i % 2] + "_"
        k.product(slot + use - 1, subtree, lane, True, False, operand=carry[i])
        k.product(slot + use, subtree, lane, False, True, entry=mc.ENTRY_LINK, write=carry[i])
    COLUMN_HOPS["minv_columns"] = slot + use + mc.LANE_TO_DEPENDENT - use
    return k.words()


def minv_row_words():
    """Forward sweep of Minv for one link k, one column per tile.

    Minv[k][j] = Minv_bw[k][j] - sum over ancestors a of w_a Minv[a][j], with
    w_a = W_k . S_a formed by ancestor a's tile. Row k then goes from the
    lanes' write-back registers to the inverse-inertia rows of link k.
    """
    k = Placed("minv_rows")
    use = mc.MOVE_TO_BROADCAST_USE
    axis = list(range(COLUMN_CARRY, COLUMN_CARRY + 6))

    # w_a = W_k . S_a in the ancestors' tiles
    for i in range(6):
        k.broadcast_sram(i, II, ROW_MINV_W + i // 2, i % 2, read=i % 2 == 0)
        k.product(i + use, mc.ROLE_ANCESTORS, "a_", i == 0, i == 5, entry=axis[i],
                  write=COLUMN_SCRATCH if i == 5 else None)
    ready = 5 + use + mc.LANE_TO_DEPENDENT

    # S_k stays in the link's own tile for its descendants
    for i in range(6):
        k.load(6 + i, axis[i], FP1, ROW_AXIS + i // 4, i % 4, read=i % 4 == 0)

    # every tile: row k of its column
    k.put(ready, orole=mc.ROLE_ALL, osel=1, oaddr=COLUMN_SCRATCH)
    k.product(ready + use - 1, mc.ROLE_ALL, "a_", True, False, operand=mc.ENTRY_LINK)
    for a in range(12):
        k.broadcast_column(ready + a, a, mc.MASK_ANCESTOR)
        k.product(ready + a + use, mc.ROLE_ALL, "a_", False, a == 11,
                  entry=mc.COLUMN_BASE + a, negate=True,
                  write=mc.ENTRY_LINK if a == 11 else None)
    done = ready + 11 + use + mc.LANE_TO_DEPENDENT

    # a child reads this row at the first ancestor product, ready + use
    COLUMN_HOPS["minv_rows"] = done - (ready + use)

    # row k into rows 8 to 13, two columns a row
    k.put(done, orole=mc.ROLE_ALL, osel=2, gather=1)
    for pair in range(6):
        third = pair // 2 + 1
        data = third + (mc.WRITE_UPPER if pair % 2 else 0)
        k.sram_write(done + mc.MOVE_TO_STAGE + pair, II, ROW_MINV + pair, data)
    return k.words()


MAPPINGS = ("link", "column")


def pass_sources(mapping="link"):
    """The passes of one knot point as (name, source, order), where the source
    is a Kernel still to be placed or words already placed.

    mapping "column" is the program of the RTL's ROM. It maps the Minv
    sweeps by column across the tiles, holds the derivative pass's operands
    between sums and lets a load take its word from a row that the macro's
    read-data register still holds. "link", the earlier program, keeps the
    Minv sweeps in SRAM link by link.
    """
    if mapping == "column":
        minv = [("articulated_start", articulated_start_kernel(), mc.ORDER_FORWARD),
                ("articulated", articulated_words(), mc.ORDER_BACKWARD),
                ("minv_clear", minv_clear_words(), mc.ORDER_ONCE),
                ("minv_columns", minv_column_words(), mc.ORDER_BACKWARD),
                ("minv_rows", minv_row_words(), mc.ORDER_FORWARD)]
        derivative = derivative_cached_kernel()
        pairs = pair_words(derivative_layout(derivative), reuse=True)
    else:
        minv = [("minv_backward", minv_backward_kernel(), mc.ORDER_BACKWARD),
                ("minv_forward", minv_forward_kernel(), mc.ORDER_FORWARD)]
        derivative = derivative_kernel()
        pairs = pair_words()
    source = [
        ("base", base_kernel(), mc.ORDER_ONCE),
        ("forward", forward_kernel(), mc.ORDER_FORWARD),
        ("inertia", inertia_kernel(mapping == "link"), mc.ORDER_FORWARD),
        ("backward", backward_kernel(), mc.ORDER_BACKWARD),
    ] + minv + [
        ("derivative", derivative, mc.ORDER_FORWARD),
        ("pairs", pairs, mc.ORDER_FORWARD),
        ("fill", fill_kernel(), mc.ORDER_FORWARD),
    ]
    for _, body, _ in source:
        if isinstance(body, Kernel):
            body.reuse = mapping == "column"
    return source


def program_passes(mapping="link"):
    """The passes of one knot point as (name, ROM words, order)."""
    passes = []
    for name, body, order in pass_sources(mapping):
        if isinstance(body, Kernel):
            body = body.assemble()
        assembler.check_read_data(name, body)
        passes.append((name, [mc.unpack(mc.pack(w)) for w in body], order))
    return passes


def pass_names(mapping="link"):
    return [name for name, _, _ in pass_sources(mapping)]


def build_program(mapping="link"):
    """Return the ROM words and the pass table (start, order) of one knot point."""
    words = []
    passes = []
    for _, body, order in program_passes(mapping):
        passes.append((len(words), order))
        words.extend(body)
    return words, passes


def build_staggered_program(contexts, mapping="link"):
    """ROM words, pass table and the stagger of every pass for a sequencer
    with several issue contexts. The kernels are the same, placed with the
    SRAM macros booked modulo the stagger. A column pass also keeps its links
    at least its entry hop apart."""
    words = []
    passes = []
    staggers = []
    for name, source, order in pass_sources(mapping):
        passes.append((len(words), order))
        if order == mc.ORDER_ONCE:
            body = source.assemble() if isinstance(source, Kernel) else source
            stagger = assembler.run_length(body)
        elif isinstance(source, list):
            body = source
            stagger = assembler.stagger_of(body, order, contexts, COLUMN_HOPS.get(name, 1))
        else:
            body, stagger = assembler.assemble_staggered(source, order, contexts)
        assembler.check_read_data(name, body)
        staggers.append(stagger)
        words.extend(mc.unpack(mc.pack(w)) for w in body)
    return words, passes, staggers
