"""Model unit tests"""

import cmath
import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import acq_model as model  # noqa: E402
import tables  # noqa: E402


def check_sorter(pushes, expected):
    sorter = model.Sorter()
    for push in pushes:
        sorter.push(*push)
    assert sorter.entries == expected


def test_table_symmetry():
    tables.check_symmetry()
    assert tables.NCO_COS[0] == 2047
    assert tables.NCO_SIN[256] == 2047
    assert tables.NCO_COS[512] == -2047
    assert tables.C16[2] == tables.S16[2] == 1447
    assert len(tables.CZ) == len(tables.SZ) == 131


def test_cordic_angle():
    # Expect 4 LSB at most: the rounded angle table and 14 iterations leave up to 3.8 LSB above 2**16
    rng = random.Random(5)
    worst = 0
    for _ in range(2000):
        radius = 2 ** rng.uniform(16, 31)
        angle = rng.uniform(-math.pi, math.pi)
        x = max(-(1 << 31), min((1 << 31) - 1, round(radius * math.cos(angle))))
        y = max(-(1 << 31), min((1 << 31) - 1, round(radius * math.sin(angle))))
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (model.cordic_angle(x, y) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    print(f"worst CORDIC error {worst:.2f} LSB")
    assert worst <= 4.0


def test_cordic_extremes():
    assert abs(model.cordic_angle(-(1 << 31), -(1 << 31)) + 24576) <= 4
    assert model.cordic_angle((1 << 31) - 1, 0) in (-1, 0, 1)
    assert abs(model.cordic_angle(0, (1 << 31) - 1) - 16384) <= 2


def test_derotation_removes_tone():
    frequency = 37000.0
    step = model.nco_step_for_offset(frequency)
    frontend = model.FrontEnd(step)
    outputs = []
    for index in range(4000):
        value = 1500 * cmath.exp(2j * math.pi * frequency * index / 1.92e6)
        y_re, y_im, _, _ = frontend.push(round(value.real), round(value.imag))
        outputs.append(complex(y_re, y_im))
    drift = max(abs(cmath.phase(value / outputs[0])) for value in outputs)
    print(f"tone residual phase {drift:.4f} rad")
    assert drift < 0.01
    assert all(abs(abs(value) - 1500) < 6 for value in outputs)


def test_derotation_saturates():
    assert model.derotate(2047, 2047, 128 << 14) == (2047, 0)
    assert model.derotate(-2048, -2048, 128 << 14) == (-2048, 0)


def test_peak_scan_ties():
    bins = [(3, 0), (0, -5), (5, 0), (1, 4), (-2, -3)]
    assert model.peak_scan(bins) == (1, 2)
    assert model.peak_scan([(0, 0)] * 10) == (0, 1)


def test_sorter_order_and_ties():
    pushes = [(1, 0, 0, 50), (2, 0, 0, 70), (3, 0, 0, 50), (4, 0, 0, 60)]
    check_sorter(pushes, [(2, 0, 0, 70), (4, 0, 0, 60), (1, 0, 0, 50), (3, 0, 0, 50)])

    # Equal to the fourth is dropped, greater replaces it
    check_sorter(pushes + [(5, 0, 0, 50)], [(2, 0, 0, 70), (4, 0, 0, 60), (1, 0, 0, 50), (3, 0, 0, 50)])
    check_sorter(pushes + [(5, 0, 0, 55)], [(2, 0, 0, 70), (4, 0, 0, 60), (5, 0, 0, 55), (1, 0, 0, 50)])

    # Insert after every entry with an equal score
    check_sorter(pushes + [(5, 1, 2, 60)], [(2, 0, 0, 70), (4, 0, 0, 60), (5, 1, 2, 60), (1, 0, 0, 50)])


def test_sorter_repeated_hypothesis():
    pushes = [(1, 0, 0, 50), (2, 0, 0, 70), (3, 0, 0, 40), (4, 0, 0, 60)]

    # Lower or equal score leaves the entry alone
    check_sorter(pushes + [(3, 0, 4, 40), (1, 0, 5, 10)], [(2, 0, 0, 70), (4, 0, 0, 60), (1, 0, 0, 50), (3, 0, 0, 40)])

    # Higher score moves up past lower entries only
    check_sorter(pushes + [(3, 0, 4, 60)], [(2, 0, 0, 70), (4, 0, 0, 60), (3, 0, 4, 60), (1, 0, 0, 50)])
    check_sorter(pushes + [(3, 0, 5, 80)], [(3, 0, 5, 80), (2, 0, 0, 70), (4, 0, 0, 60), (1, 0, 0, 50)])

    # Same cell with another phase is another hypothesis
    check_sorter([(7, 0, 0, 9), (7, 1, 0, 9), (7, 0, 1, 9)], [(7, 0, 0, 9), (7, 1, 0, 9)])


def test_helper_catches_wrong_expectation():
    with pytest.raises(AssertionError):
        check_sorter([(1, 0, 0, 5), (2, 0, 0, 5)], [(2, 0, 0, 5), (1, 0, 0, 5)])


def test_lane_scores_own_reference():
    cell = 300
    phase = 1
    res = []
    for n, (phi, sign) in enumerate(model.lane_reference(cell)):
        value = sign * cmath.exp(-2j * math.pi * phi / 131) * 1j ** (-(phase * n) % 4) * 4000
        res.append((round(value.real), round(value.imag)))
    own = model.lane_score(res, cell, phase)
    others = [model.lane_score(res, other, p) for other in (cell + 1, cell - 126) for p in range(4)]
    others += [model.lane_score(res, cell, p) for p in range(4) if p != phase]
    assert abs(own - 132 * 4000) < 132 * 4
    assert max(others) < own / 3


def test_register_encodings():
    assert model.peak_register(2399, -1) == 0xFFFF095F
    assert model.best_register((503, 3, 5, 1)) == 0x805301F7
    assert model.npss_config(256, 15) == 0xFFF
    assert model.nsss_start(2399, 1) == 0x0001095F
    assert model.cell_range(0, 503) == 0x01F70000
    assert model.nsss_registers([]) == [0] * 8


def test_firmware_step():
    assert model.nco_step_for_offset(0.0) == 0
    assert model.nco_step_for_offset(-1.0) == (1 << 24) - 9
    for angle in range(-32768, 32768):
        assert model.nco_step_from_angle(angle) == model.nco_step_for_offset(model.coarse_offset(angle))
    assert model.nsss_starts_from_peaks(2000, 10) == (328, 738)


def test_dft_finds_tone():
    for k in (0, 3, 10, 15):
        samples = []
        for n in range(16):
            value = 8000 * cmath.exp(2j * math.pi * n * k / 16)
            samples.append((round(value.real), round(value.imag)))
        spectrum = [model.dft_bin(samples, j) for j in range(16)]
        assert max(range(16), key=lambda j: model.magnitude(spectrum[j])) == k
        assert abs(spectrum[k][0] - 16 * 8000 * 2047 // 16384) <= 2
