import filecmp
import multiprocessing
import os
import random
from fractions import Fraction

import numpy as np
import pytest

import doa_model as model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = os.path.join(ROOT, "doc", "numerics.rst")


def spec_tables():
    tables = []
    rows = None
    for line in open(SPEC):
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif rows is not None and line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif rows is not None and line.strip() and not line.startswith("   "):
            rows = None
    return tables


def spec_table(first_heading, index=0):
    found = [table[1:] for table in spec_tables() if table and table[0][0] == first_heading]
    if len(found) <= index:
        raise AssertionError(f"no table {index} headed {first_heading}")
    return found[index]


def expand(field):
    if " to " in field:
        low, high = field.split(" to ")
        return list(range(int(low), int(high) + 1))
    return [int(field)]


# group table

@pytest.mark.parametrize("lanes,count", [(3, 46), (4, 34), (5, 28)])
def test_group_table_properties(lanes, count):
    table = model.group_table(lanes)
    assert len(table) == count
    assert model.check_group_table(table, lanes) == []


def test_group_check_finds_faults():
    table = [list(g) for g in model.group_table(4)]
    moved = [(r, list(c)) for r, c in table]
    moved[1][1][2:] = [9, 13]
    problems = model.check_group_table(moved, 4)
    assert any("spans words" in p for p in problems)
    assert any("missing" in p for p in problems)
    assert any("in groups" in p for p in problems)


# the document gives the three-lane table first, then the four-lane one; a group's columns may stand in another order
@pytest.mark.parametrize("index,lanes", [(0, 3), (1, 4)])
def test_group_table_matches_specification(index, lanes):
    expected = []
    for group, row, columns, _, orientation in spec_table("Group", index):
        groups, rows = expand(group), expand(row)
        for g, r in zip(groups, rows):
            cols = [int(c) for c in columns.split(", ")]
            marks = "".join("d" if c == r else ("l" if r > c else "u") for c in cols)
            assert marks == orientation.replace(" ", "")
            expected.append((g, r, tuple(sorted(cols))))
    expected.sort()
    assert [(g, r, tuple(sorted(c))) for g, (r, c) in enumerate(model.group_table(lanes))] == expected


# rounding

def test_rne_ties_and_signs():
    cases = {(3, 1): 2, (5, 1): 2, (-3, 1): -2, (-5, 1): -2, (6, 2): 2, (10, 2): 2, (14, 2): 4,
             (7, 2): 2, (-7, 2): -2, (9, 2): 2, (5, 0): 5, (5, -2): 20, (-1, 1): 0, (1, 1): 0}
    for (x, s), want in cases.items():
        assert model.rne(x, s) == want, (x, s)
    rng = random.Random(1)
    for _ in range(2000):
        x, s = rng.randrange(-1 << 40, 1 << 40), rng.randrange(1, 30)
        assert model.rne(-x, s) == -model.rne(x, s)
        assert abs(model.rne(x, s) * (1 << s) - x) <= 1 << (s - 1)


def test_normalize_corners():
    flags = model.Flags()
    assert model.normalize(0, 0, 5, flags) == (0, 0, -128)
    assert model.normalize(32767, -5, 3, flags) == (32767, -5, 3)
    assert model.normalize(32768, 0, 0, flags) == (16384, 0, 1)
    assert model.normalize(65535, 1, 0, flags) == (16384, 0, 2)
    assert model.normalize(-32768, 0, 0, flags) == (-16384, 0, 1)
    assert model.normalize(1, -1, 0, flags) == (16384, -16384, -14)
    assert not flags.saturated
    assert model.normalize(1, 0, -115, flags) == (0, 0, -128)
    assert flags.points == {"exponent"}
    flags = model.Flags()
    assert model.normalize(1 << 40, 0, 102, flags) == (16384, 0, 127)
    assert flags.saturated
    rng = random.Random(2)
    for _ in range(2000):
        re, im = rng.randrange(-1 << 47, 1 << 47) >> rng.randrange(47), rng.randrange(-1 << 20, 1 << 20)
        i, q, e = model.normalize(re, im, 0, model.Flags())
        if re or im:
            assert 16384 <= max(abs(i), abs(q)) <= 32767
            assert abs(i * 2.0 ** e - re) <= 2.0 ** e / 2


# reciprocal

def test_reciprocal_corners():
    assert model.recip(1) == (1 << 23, 47)
    assert model.recip(0) == model.recip(1)
    assert model.recip((1 << 48) - 1) == (1 << 22, 0)
    assert model.recip(3) == (5592405, 46)
    assert model.recip(1 << 47) == (1 << 23, 0)
    assert model.recip((1 << 47) + 1) == (1 << 23, 0)


def test_reciprocal_accuracy():
    rng = random.Random(3)
    values = [max(1, rng.randrange(1, 1 << 48) >> rng.randrange(48)) for _ in range(3000)]
    values += [1 << k for k in range(48)] + [(1 << k) - 1 for k in range(1, 49)]
    for x in values:
        rm, s = model.recip(x)
        assert (1 << 22) <= rm <= (1 << 23) and 0 <= s <= 47
        assert abs(rm * x * 2.0 ** (s - 70) - 1) < 2.0 ** -22, x


# known answers

def test_initial_estimate_known_answer():
    dictionary = [[(1, 0)] * 16 for _ in range(model.BINS)]
    flags = model.Flags()
    bins = model.initial_bins(dictionary, [(1, 0)] * 16, flags)
    assert bins[0] == (16384, 0, -10, 1 << 21)
    assert model.bin_word(bins[0]) == (1 << 21) << 40 | 0xF6 << 32 | 16384


def test_operand_scaling_known_answer():
    dictionary = [[(32767, 0)] * 16 for _ in range(model.BINS)]
    bins = [(0, 0, -128, 0)] * model.BINS
    bins[0] = (0, 0, 0, 1 << 23)
    bins[1] = (0, 0, -10, 1 << 21)
    bins[2] = (0, 0, -2, 1 << 22)
    trace = {}
    model.covariance(dictionary, bins, 15, 0, model.group_table(4), model.Flags(), trace)
    # T = 31, 9 and 26 against S = 23
    assert trace["base"] == 23
    assert trace["levels"][:3] == [8, 0, 3]
    assert trace["suml"] == 256 + 1 + 8 + 125
    assert trace["bexp"] == 9 + 16 + 15 and trace["e_r"] == 26


def test_exponent_counts_follow_running_maximum():
    rng = random.Random(4)
    for _ in range(200):
        values = [rng.randrange(-60, 60) for _ in range(model.BINS)]
        t_max, counts = model.exponent_counts(values)
        direct = [0] * 9
        for t in values:
            direct[max(0, t - t_max + 8)] += 1
        assert t_max == max(values) and counts == direct


def test_cases_match_model(tmp_path):
    for name, dictionary, cells, iterations, loading, pivot_floor in gen_cases.cases():
        gen_cases.write_case(name, dictionary, cells, iterations, loading, pivot_floor, str(tmp_path))
        for f in ("dict.hex", "regs.hex", "snap.hex") + tuple(f"expect_lanes{n}.hex" for n in gen_cases.LANE_COUNTS):
            committed = os.path.join(ROOT, "tests", "cases", name, f)
            assert filecmp.cmp(committed, str(tmp_path / name / f), shallow=False), f"{name}/{f}"


# review cases

def power_bin(power, flags):
    i, q, e = model.normalize(int(power ** 0.5 * 2 ** 20), 0, -20, flags)
    return (i, q, e, model.power24(i, q))


def test_weak_bins_reach_the_diagonal():
    # one bin at 1.0e9 and 127 bins at 8,000 with unit-modulus steering
    dictionary = gen_cases.ula_dictionary(23170)
    la = model.blen(model.dict_peak(dictionary))
    flags = model.Flags()
    strong = [power_bin(8000.0, flags)] * model.BINS
    strong[64] = power_bin(1.0e9, flags)
    alone = [(0, 0, -128, 0)] * model.BINS
    alone[64] = strong[64]
    diagonals = []
    for bins in (strong, alone):
        trace = {}
        diag, _ = model.covariance(dictionary, bins, la, 0, model.group_table(4), flags, trace)
        diagonals.append(diag)
    noise = [a - b for a, b in zip(*diagonals)]
    expected = 127 * 8000 / 1.0e9 * diagonals[1][0]
    print(f"noise bins add {min(noise)} to {max(noise)} LSB to the diagonal, {expected:.2f} expected")
    assert all(abs(n - expected) <= 1 for n in noise)
    assert trace["levels"].count(0) == 127
    base = trace["base"]
    one_scale = [model.rne(strong[k][3] * dictionary[k][0][0], base + 8 - 2 * strong[k][2] - 7) for k in range(64)]
    assert one_scale == [0] * 64


def test_loading_does_not_overflow():
    name, dictionary, cells, iterations, loading, pivot_floor = next(c for c in gen_cases.cases() if c[0] == "loading")
    header, bins, flags, traces = model.run_cell(dictionary, cells[0][1], 0, model.Config(iterations, loading, pivot_floor))
    assert not flags.saturated
    for trace in traces:
        assert max(trace["diag"]) <= 32767
        assert min(trace["diag"]) >= loading // 4


def test_growth_needs_substitution_exponent():
    name, dictionary, cells, iterations, loading, pivot_floor = next(c for c in gen_cases.cases() if c[0] == "growth")
    header, bins, flags, traces = model.run_cell(dictionary, cells[0][1], 0, model.Config(1, loading, pivot_floor))
    assert not flags.saturated and traces[0]["ew"] > 0
    la = model.blen(model.dict_peak(dictionary))
    initial = model.initial_bins(dictionary, cells[0][1], model.Flags())
    trace = {}
    flags = model.Flags()
    diag, lower = model.covariance(dictionary, initial, la, loading, model.group_table(4), flags, trace)
    f_l, l16, d, rm, s = model.factor(diag, lower, pivot_floor, flags, trace)
    unscaled = model.Flags()
    for k in range(model.BINS):
        model.substitute(dictionary[k], 0, f_l, l16, unscaled, "w")
    assert unscaled.points == {"w"}


def test_floor_zero_clamps_rank_deficient_covariance():
    name, dictionary, cells, iterations, loading, pivot_floor = next(c for c in gen_cases.cases() if c[0] == "pivot_floor0")
    header, bins, flags, traces = model.run_cell(dictionary, cells[0][1], 0, model.Config(iterations, loading, pivot_floor))
    assert header >> 24 & 1 and flags.clamped
    assert traces[0]["pivots"][2:] == [1] * 14


# cycle schedule

def test_schedule_matches_specification():
    rows = {r[0]: r[1:] for r in spec_table("Phase")}
    for column, lanes in enumerate((3, 4, 5)):
        figures = model.schedule(lanes)
        assert int(rows["one iteration"][column].replace(",", "")) == figures["iteration"]
        assert int(rows["limit"][column].replace(",", "")) == figures["limit"]
        assert int(rows["solve"][column].replace(",", "")) == figures["solve"]
        assert int(rows["covariance"][column].replace(",", "")) == figures["covariance"]
    assert model.schedule(4)["iteration"] <= 10500 and model.schedule(3)["iteration"] <= 14000


# tracking of a double-precision solution

def float_iaa(dictionary, samples, traces, loading):
    a = np.array([[complex(*v) for v in row] for row in dictionary]).T
    y = np.array([complex(*v) for v in samples])
    s = a.conj().T @ y
    for trace in traces:
        power = np.abs(s) ** 2
        r = (a * power) @ a.conj().T + loading * 2.0 ** (trace["bexp"] - 16 + trace["base"]) * np.eye(16)
        inverse = np.linalg.inv(r)
        s = (a.conj().T @ inverse @ y) / np.real(np.einsum("ik,ij,jk->k", a.conj(), inverse, a))
    return s


@pytest.mark.parametrize("iterations,limit", [(1, 0.015), (3, 0.05)])
def test_tracks_double_precision(iterations, limit):
    dictionary = gen_cases.ula_dictionary(23170)
    samples = gen_cases.snapshot([(8000, -0.25, 0.3), (5000, 0.2, 1.1)], 30, 1)
    config = model.Config(iterations, 0x100, 0x10)
    header, bins, flags, traces = model.run_cell(dictionary, samples, 0, config)
    fixed = np.array([model.amplitude(b) for b in bins])
    exact = float_iaa(dictionary, samples, traces, config.loading)
    error = np.abs(fixed - exact).max() / np.abs(exact).max()
    print(f"iterations {iterations}: largest error {error:.4f} of the peak amplitude")
    assert not flags.saturated and not flags.clamped
    assert error < limit
    assert sorted(np.argsort(-np.abs(fixed))[:2]) == sorted(np.argsort(-np.abs(exact))[:2])


# a noiseless source on each bin at the register defaults

CLEAN_SCALES = (Fraction(1, 2), Fraction(1, 10))


def clean_source_result(job):
    lanes, scale, source = job
    dictionary = gen_cases.offset_dictionary(30000)
    samples = gen_cases.source_snapshot(dictionary, source, scale)
    header, bins, flags, _ = model.run_cell(dictionary, samples, 0, model.Config(4, 0x0040, 0x0004, lanes))
    amplitudes = [model.amplitude(b) for b in bins]
    powers = [abs(a) ** 2 for a in amplitudes]
    rival = max((k for k in range(model.BINS) if k != source), key=lambda k: powers[k])
    error = abs(amplitudes[source] - float(scale)) / float(scale)
    flagged = bool(header >> 24 & 3) or flags.clamped or flags.saturated
    return lanes, scale, source, error, powers[source] > powers[rival], rival, flagged


def test_clean_source_on_every_bin():
    jobs = [(lanes, scale, source) for lanes in (3, 4) for scale in CLEAN_SCALES for source in range(model.BINS)]
    with multiprocessing.Pool(4) as pool:
        results = pool.map(clean_source_result, jobs)
    for lanes in (3, 4):
        for scale in CLEAN_SCALES:
            worst = max(r[3] for r in results if r[:2] == (lanes, scale))
            print(f"lanes {lanes} scale {float(scale)}: largest amplitude error {worst:.4f}")
    failures = [f"lanes {lanes} scale {float(scale)} bin {source}: error {error:.3f}, "
                f"{'largest power' if largest else f'power not above bin {rival}'}{', flagged' if flagged else ''}"
                for lanes, scale, source, error, largest, rival, flagged in results
                if error > 0.03 or not largest or flagged]
    assert not failures, f"{len(failures)} of {len(results)} cells fail, first {failures[:6]}"
