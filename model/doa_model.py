import functools
import math
import random

CHANNELS = 16
BINS = 128
LANE_LATENCY = 6
RECIP_LATENCY = 30
SCALE_LATENCY = 3
FAC_TO_OPERAND = 4
QUOTIENT_SPAN = 11


# rounding primitives

def blen(x):
    return x.bit_length()


def rne(x, s):
    if s <= 0:
        return x << -s
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def rne_div(n, d):
    q, r = divmod(n, d)
    if 2 * r > d or (2 * r == d and q & 1):
        q += 1
    return q


class Flags:
    def __init__(self):
        self.clamped = False
        self.saturated = False
        self.points = set()

    def saturate(self, point):
        self.saturated = True
        self.points.add(point)


def sat16(x, flags, point):
    if x > 32767:
        flags.saturate(point)
        return 32767
    if x < -32768:
        flags.saturate(point)
        return -32768
    return x


def csat16(v, flags, point):
    return (sat16(v[0], flags, point), sat16(v[1], flags, point))


def crne(v, s):
    return (rne(v[0], s), rne(v[1], s))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def normalize(re, im, offset, flags):
    if re == 0 and im == 0:
        return 0, 0, -128
    sh = blen(max(abs(re), abs(im))) - 15
    i, q = rne(re, sh), rne(im, sh)
    if abs(i) > 32767 or abs(q) > 32767:
        sh += 1
        i, q = rne(re, sh), rne(im, sh)
    e = offset + sh
    if e > 127:
        flags.saturate("exponent")
        e = 127
    elif e < -128:
        flags.saturate("exponent")
        return 0, 0, -128
    return i, q, e


def power24(i, q):
    return rne(i * i + q * q, 7)


def recip(x):
    x = max(x, 1)
    assert x < 1 << 48
    s = 48 - blen(x)
    dn = rne(x << s, 24)
    rm = rne_div(1 << 46, dn)
    assert (1 << 22) <= rm <= (1 << 23)
    return rm, s


# group tables

def word(channel):
    return channel // 4


def table_four_lanes():
    groups = []
    for base in (0, 8):
        for r in range(7):
            groups.append((base + r, [base + r] + [base + (r + d) % 7 for d in (1, 2, 3)]))
        groups.append((base + 7, [base + 7, base, base + 1, base + 2]))
        groups.append((base + 7, [base + 3, base + 4, base + 5, base + 6]))
    for low, high in ((0, 2), (0, 3), (1, 2), (1, 3)):
        for q in range(4):
            groups.append((4 * high + q, [4 * low + c for c in range(4)]))
    return groups


def row_groups(row, columns, lanes):
    own = [c for c in columns if word(c) == word(row)]
    other = {}
    for c in columns:
        if word(c) != word(row):
            other.setdefault(word(c), []).append(c)
    groups = []
    for w in sorted(other):
        cols = other[w]
        for n in range(0, len(cols), lanes):
            chunk = cols[n:n + lanes]
            while len(chunk) < lanes and own:
                chunk.append(own.pop(0))
            groups.append((row, chunk))
    for n in range(0, len(own), lanes):
        groups.append((row, own[n:n + lanes]))
    return groups


def groups_from_orientation(orientation, lanes):
    columns = {r: [r] for r in range(CHANNELS)}
    for (i, j), row_is_i in sorted(orientation.items()):
        if row_is_i:
            columns[i].append(j)
        else:
            columns[j].append(i)
    groups = []
    for r in range(CHANNELS):
        groups.extend(row_groups(r, columns[r], lanes))
    return groups


@functools.lru_cache(maxsize=None)
def group_table(lanes):
    if lanes == 4:
        return tuple((r, tuple(c)) for r, c in table_four_lanes())
    target = math.ceil(CHANNELS * (CHANNELS + 1) // 2 / lanes)
    pairs = [(i, j) for i in range(CHANNELS) for j in range(i + 1, CHANNELS)]
    for seed in range(20):
        rng = random.Random(seed)
        orientation = {p: rng.random() < 0.5 for p in pairs}
        count = len(groups_from_orientation(orientation, lanes))
        for _ in range(60000):
            if count <= target:
                break
            p = rng.choice(pairs)
            orientation[p] = not orientation[p]
            trial = len(groups_from_orientation(orientation, lanes))
            if trial <= count or rng.random() < 0.01:
                count = trial
            else:
                orientation[p] = not orientation[p]
        if count <= target:
            return tuple((r, tuple(c)) for r, c in groups_from_orientation(orientation, lanes))
    raise RuntimeError("no group table found")


def check_group_table(groups, lanes):
    problems = []
    seen = {}
    for n, (row, columns) in enumerate(groups):
        if not 1 <= len(columns) <= lanes:
            problems.append(f"group {n} has {len(columns)} entries")
        words = {word(row)} | {word(c) for c in columns}
        if len(words) > 2:
            problems.append(f"group {n} spans words {sorted(words)}")
        for c in columns:
            key = (min(row, c), max(row, c))
            if key in seen:
                problems.append(f"pair {key} in groups {seen[key]} and {n}")
            seen[key] = n
    missing = [(i, j) for i in range(CHANNELS) for j in range(i, CHANNELS) if (i, j) not in seen]
    if missing:
        problems.append(f"pairs missing: {missing}")
    return problems


# cell arithmetic

class Config:
    def __init__(self, iterations, loading, pivot_floor, lanes=4):
        self.iterations = iterations
        self.loading = loading
        self.pivot_floor = pivot_floor
        self.lanes = lanes


def dict_peak(dictionary):
    return max(max(abs(v[0]), abs(v[1])) for row in dictionary for v in row)


def initial_bins(dictionary, snapshot, flags):
    bins = []
    for k in range(BINS):
        re = im = 0
        for i in range(CHANNELS):
            p = cmul(conj(dictionary[k][i]), snapshot[i])
            re += p[0]
            im += p[1]
        assert abs(re) < 1 << 35 and abs(im) < 1 << 35
        i, q, e = normalize(re, im, 0, flags)
        bins.append((i, q, e, power24(i, q)))
    return bins


def exponent_counts(t_values):
    # running histogram of L relative to the running maximum, as the bin-power unit keeps it
    counts = [0] * 9
    t_max = None
    for t in t_values:
        if t_max is None:
            t_max = t
            counts[8] += 1
            continue
        if t > t_max:
            d = t - t_max
            shifted = [0] * 9
            for level in range(9):
                shifted[max(0, level - d)] += counts[level]
            counts = shifted
            t_max = t
            counts[8] += 1
        else:
            counts[max(0, t - t_max + 8)] += 1
    return t_max, counts


def covariance(dictionary, bins, la, loading, groups, flags, trace):
    p_exp = [2 * b[2] + 7 for b in bins]
    t = [max(0, blen(b[3]) + la - 15) for b in bins]
    big_t = [p + s for p, s in zip(p_exp, t)]
    t_max, counts = exponent_counts(big_t)
    assert t_max == max(big_t)
    base = t_max - 8
    shift, level = [], []
    for k in range(BINS):
        if big_t[k] >= base:
            shift.append(t[k])
            level.append(big_t[k] - base)
        else:
            shift.append(base - p_exp[k])
            level.append(0)
    suml = sum(1 << v for v in level)
    assert suml == sum(c << v for v, c in enumerate(counts))
    bexp = blen(suml) + 16 + la
    e_r = bexp - 14
    lam = loading << (bexp - 16)

    def operand(k, r):
        a = dictionary[k][r]
        p = bins[k][3]
        u = (rne(p * a[0], shift[k]), rne(p * a[1], shift[k]))
        assert max(abs(u[0]), abs(u[1])) <= 32767
        return u

    diag = [0] * CHANNELS
    lower = {}
    for row, columns in groups:
        operands = [operand(k, row) for k in range(BINS)]
        for c in columns:
            re = im = 0
            for k in range(BINS):
                p = cmul(operands[k], conj(dictionary[k][c]))
                re += p[0] << level[k]
                im += p[1] << level[k]
            assert abs(re) < 1 << bexp and abs(im) < 1 << bexp
            if c == row:
                assert re >= 0
                diag[c] = sat16(rne(re + lam, e_r), flags, "covariance")
            else:
                out = csat16(crne((re, im), e_r), flags, "covariance")
                if row > c:
                    lower[(row, c)] = out
                else:
                    lower[(c, row)] = (out[0], -out[1])
    trace.update(base=base, bexp=bexp, e_r=e_r, lam=lam, suml=suml, levels=level)
    return diag, lower


def factor(diag, lower, pivot_floor, flags, trace):
    floor = max(pivot_floor, 1)
    ib = max(1, (16 - blen(floor) + 1) // 2)
    f_l = 15 - ib
    g = dict(lower)
    l16 = {}
    d, rm, s = [], [], []
    for j in range(CHANNELS):
        re = diag[j] << f_l
        for m in range(j):
            re -= cmul(g[(j, m)], conj(l16[(j, m)]))[0]
        dr = sat16(rne(re, f_l), flags, "pivot")
        if dr <= floor:
            flags.clamped = True
            dr = floor
        d.append(dr)
        r, sh = recip(dr)
        rm.append(r)
        s.append(sh)
        for i in range(j + 1, CHANNELS):
            acc = (g[(i, j)][0] << f_l, g[(i, j)][1] << f_l)
            for m in range(j):
                p = cmul(g[(i, m)], conj(l16[(j, m)]))
                acc = (acc[0] - p[0], acc[1] - p[1])
            assert max(abs(acc[0]), abs(acc[1])) < 1 << 47
            g[(i, j)] = csat16(crne(acc, f_l), flags, "g")
            l16[(i, j)] = csat16(crne((g[(i, j)][0] * r, g[(i, j)][1] * r), 70 - sh - f_l), flags, "l")
    trace.update(f_l=f_l, pivots=d)
    return f_l, l16, d, rm, s


def substitution_exponent(peak_bits, diag, floor, loading):
    dc = blen(max(max(diag), floor))
    lamc = loading >> 2 if loading >= 4 else floor
    return max(0, (2 * peak_bits + 6 + dc - blen(lamc) + 1) // 2 - 15)


def substitute(vector, exponent, f_l, l16, flags, point):
    extra = max(0, exponent - f_l)
    load = f_l + extra - exponent
    out = []
    for i in range(CHANNELS):
        acc = (vector[i][0] << load, vector[i][1] << load)
        for j in range(i):
            p = cmul(l16[(i, j)], out[j])
            acc = (acc[0] - (p[0] << extra), acc[1] - (p[1] << extra))
        assert max(abs(acc[0]), abs(acc[1])) < 1 << 47
        out.append(csat16(crne(acc, f_l + extra), flags, point))
    return out


def iteration(dictionary, snapshot, bins, config, la, ly, groups, flags):
    trace = {}
    diag, lower = covariance(dictionary, bins, la, config.loading, groups, flags, trace)
    f_l, l16, d, rm, s = factor(diag, lower, config.pivot_floor, flags, trace)
    floor = max(config.pivot_floor, 1)
    ew = substitution_exponent(la, diag, floor, config.loading)
    ez = substitution_exponent(ly, diag, floor, config.loading)
    z = substitute(snapshot, ez, f_l, l16, flags, "z")
    z_bits = [blen(max(abs(v[0]), abs(v[1]))) for v in z]
    eq = max(z_bits[i] + s[i] for i in range(CHANNELS)) + 8 - QUOTIENT_SPAN
    q_shift = [max(z_bits[i] + 8, eq - s[i]) for i in range(CHANNELS)]
    q = [csat16(crne((z[i][0] * rm[i], z[i][1] * rm[i]), q_shift[i]), flags, "q") for i in range(CHANNELS)]
    t = [q_shift[i] + s[i] - eq for i in range(CHANNELS)]
    assert all(0 <= v <= QUOTIENT_SPAN for v in t)
    trace.update(ew=ew, ez=ez, eq=eq, quotient_shifts=t, diag=diag)
    out = []
    for k in range(BINS):
        w = substitute(dictionary[k], ew, f_l, l16, flags, "w")
        num_re = num_im = 0
        den = 0
        for i in range(CHANNELS):
            p = cmul(conj(w[i]), q[i])
            num_re += p[0] << t[i]
            num_im += p[1] << t[i]
            den += rne((w[i][0] ** 2 + w[i][1] ** 2) * rm[i], 58 - s[i])
        assert den < 1 << 48
        assert abs(num_re) < 1 << 47 and abs(num_im) < 1 << 47
        if num_re == 0 and num_im == 0:
            out.append((0, 0, -128, 0))
            continue
        ni, nq, ne = normalize(num_re, num_im, 0, flags)
        rmd, sd = recip(den)
        i, qv, e = normalize(ni * rmd, nq * rmd, ne + sd + ez - ew + eq - 128, flags)
        out.append((i, qv, e, power24(i, qv)))
    return out, trace


def run_cell(dictionary, snapshot, tag, config, peak=None):
    flags = Flags()
    if peak is None:
        peak = dict_peak(dictionary)
    la = blen(peak)
    ly = blen(max(max(abs(v[0]), abs(v[1])) for v in snapshot))
    groups = group_table(config.lanes)
    bins = initial_bins(dictionary, snapshot, flags)
    traces = []
    for _ in range(config.iterations):
        bins, trace = iteration(dictionary, snapshot, bins, config, la, ly, groups, flags)
        traces.append(trace)
    header = (tag & 0xFFFF) | (config.iterations & 0xF) << 16 | int(flags.clamped) << 24 | int(flags.saturated) << 25
    return header, bins, flags, traces


def bin_word(b):
    i, q, e, p = b
    return (p << 40) | ((e & 0xFF) << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def amplitude(b):
    return complex(b[0], b[1]) * 2.0 ** b[2]


# cycle schedule

def solve_issue_cycles(lanes, latency=LANE_LATENCY):
    rounds = math.ceil(BINS / lanes)
    ready = {}
    sequence = []
    for first in range(0, rounds, 2):
        pair = list(range(first, min(first + 2, rounds)))
        for i in range(CHANNELS):
            for b in pair:
                sequence.append(("row", [None] + [(b, j) for j in range(i)], (b, i)))
        sequence.append(("numerators", pair, None))
    pending = []
    cycle = 0

    def can_start(deps, start):
        return all(ready.get(dep, math.inf) <= start + n for n, dep in enumerate(deps) if dep is not None)

    def issue(deps, result, start):
        end = start + len(deps)
        if result is not None:
            ready[result] = end - 1 + latency
        return end

    while sequence or pending:
        if sequence and sequence[0][0] == "numerators":
            for b in sequence.pop(0)[1]:
                pending.append([(b, j) for j in range(CHANNELS)])
            continue
        if sequence and can_start(sequence[0][1], cycle):
            _, deps, result = sequence.pop(0)
            cycle = issue(deps, result, cycle)
            continue
        for n, deps in enumerate(pending):
            if can_start(deps, cycle):
                cycle = issue(deps, None, cycle)
                pending.pop(n)
                break
        else:
            cycle += 1
    return cycle


def schedule(lanes):
    chain = LANE_LATENCY + RECIP_LATENCY + SCALE_LATENCY + FAC_TO_OPERAND
    last = LANE_LATENCY + RECIP_LATENCY + 2 * CHANNELS + SCALE_LATENCY
    phases = {
        "initial power": math.ceil(BINS / lanes) * CHANNELS + 8,
        "exponent": 10,
        "covariance": len(group_table(lanes)) * BINS,
        "factor": (CHANNELS - 1) * chain + last,
        "solve": solve_issue_cycles(lanes),
        "phase changes": 8 + 46 + 10,
    }
    phases["iteration"] = sum(v for k, v in phases.items() if k != "initial power")
    phases["limit"] = 42000 // lanes
    return phases


if __name__ == "__main__":
    for lanes in (3, 4, 5):
        table = group_table(lanes)
        problems = check_group_table(table, lanes)
        result = schedule(lanes)
        verdict = "eligible" if result["iteration"] <= result["limit"] else "not eligible"
        print(f"lanes {lanes}: {len(table)} groups, table {'ok' if not problems else problems}")
        print("  " + ", ".join(f"{k} {v}" for k, v in result.items()) + f", {verdict}")
