# Vertex evaluation chains

from model.fp32 import MINUS_ONE, f32_from_fixed, fma32, neg32

ONE_FIXED = 0x8000
HALF_FIXED = 0x4000


def blend_parameter(t):
    # Return (s_t, hi_t) so that a lerp starts from the nearer end point
    high = t > HALF_FIXED
    if high:
        return neg32(f32_from_fixed(ONE_FIXED - t)), True
    return f32_from_fixed(t), False


def lerp_with_difference(a, b, difference, s, high):
    return fma32(s, difference, b if high else a)


def lerp(a, b, s, high):
    difference = fma32(a, MINUS_ONE, b)
    return fma32(s, difference, b if high else a), difference


def first_differences(points):
    # Setup work: d[i][j][c] = P[i][j+1] - P[i][j]
    return [[[fma32(points[4 * i + j][c], MINUS_ONE, points[4 * i + j + 1][c]) for c in range(3)]
             for j in range(3)] for i in range(4)]


def evaluate_bicubic(points, u, v):
    s_u, hi_u = blend_parameter(u)
    s_v, hi_v = blend_parameter(v)
    differences = first_differences(points)
    du = [0, 0, 0]
    dv = [0, 0, 0]
    position = [0, 0, 0]

    for c in range(3):
        # Reduce each row along u
        level_n = []
        for i in range(4):
            row = [points[4 * i + j][c] for j in range(4)]
            level_1 = [lerp_with_difference(row[j], row[j + 1], differences[i][j][c], s_u, hi_u)
                       for j in range(3)]
            level_n.append([lerp(level_1[j], level_1[j + 1], s_u, hi_u)[0] for j in range(2)])

        # Reduce both columns along v
        m1 = [[lerp(level_n[i][j], level_n[i + 1][j], s_v, hi_v)[0] for j in range(2)] for i in range(3)]
        q = [[lerp(m1[i][j], m1[i + 1][j], s_v, hi_v)[0] for j in range(2)] for i in range(2)]
        a, d0 = lerp(q[0][0], q[1][0], s_v, hi_v)
        b, d1 = lerp(q[0][1], q[1][1], s_v, hi_v)

        # Finish along u, keeping both tangents
        position[c], du[c] = lerp(a, b, s_u, hi_u)
        dv[c] = lerp(d0, d1, s_u, hi_u)[0]

    normal = cross(du, dv)
    return position, normal


def cross(a, b):
    x = fma32(a[1], b[2], neg32(fma32(a[2], b[1], 0)))
    y = fma32(a[2], b[0], neg32(fma32(a[0], b[2], 0)))
    z = fma32(a[0], b[1], neg32(fma32(a[1], b[0], 0)))
    return [x, y, z]


# Point number of each b_ijk and n_ijk in a triangle patch
TRIANGLE_POINT = {
    (3, 0, 0): 0, (0, 3, 0): 1, (0, 0, 3): 2, (2, 1, 0): 3, (1, 2, 0): 4,
    (0, 2, 1): 5, (0, 1, 2): 6, (1, 0, 2): 7, (2, 0, 1): 8, (1, 1, 1): 9,
}
NORMAL_POINT = {(2, 0, 0): 10, (0, 2, 0): 11, (0, 0, 2): 12, (1, 1, 0): 13, (0, 1, 1): 14, (1, 0, 1): 15}
LEVEL_1 = [(2, 0, 0), (0, 2, 0), (0, 0, 2), (1, 1, 0), (0, 1, 1), (1, 0, 1)]
LEVEL_2 = [(1, 0, 0), (0, 1, 0), (0, 0, 1)]


def evaluate_triangle(points, u, v):
    fu = f32_from_fixed(u)
    fv = f32_from_fixed(v)
    fw = f32_from_fixed(ONE_FIXED - u - v)

    def tri3(pw, pu, pv):
        return fma32(fv, pv, fma32(fu, pu, fma32(fw, pw, 0)))

    position = [0, 0, 0]
    for c in range(3):
        # Reduce cubic to quadratic, linear, point
        b = {key: points[number][c] for key, number in TRIANGLE_POINT.items()}
        level_1 = {(i, j, k): tri3(b[(i + 1, j, k)], b[(i, j + 1, k)], b[(i, j, k + 1)])
                   for (i, j, k) in LEVEL_1}
        level_2 = {(i, j, k): tri3(level_1[(i + 1, j, k)], level_1[(i, j + 1, k)], level_1[(i, j, k + 1)])
                   for (i, j, k) in LEVEL_2}
        position[c] = tri3(level_2[(1, 0, 0)], level_2[(0, 1, 0)], level_2[(0, 0, 1)])

    # Weight the quadratic normal points
    m_ww = fma32(fw, fw, 0)
    m_uu = fma32(fu, fu, 0)
    m_vv = fma32(fv, fv, 0)
    m_wu = fma32(fw, fu, 0)
    m_uv = fma32(fu, fv, 0)
    m_wv = fma32(fw, fv, 0)
    normal = [0, 0, 0]
    for c in range(3):
        n = {key: points[number][c] for key, number in NORMAL_POINT.items()}
        total = fma32(m_ww, n[(2, 0, 0)], 0)
        total = fma32(m_uu, n[(0, 2, 0)], total)
        total = fma32(m_vv, n[(0, 0, 2)], total)
        total = fma32(m_wu, n[(1, 1, 0)], total)
        total = fma32(m_uv, n[(0, 1, 1)], total)
        normal[c] = fma32(m_wv, n[(1, 0, 1)], total)
    return position, normal


def evaluate(patch_type, points, u, v):
    """Return (position[3], normal[3]) as FP32 bit patterns for u, v in 1.15."""
    if patch_type == "quad":
        return evaluate_bicubic(points, u, v)
    return evaluate_triangle(points, u, v)
