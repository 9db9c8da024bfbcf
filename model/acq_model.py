"""Bit-exact model of the acquisition correlator"""

import math

from tables import NCO_COS, NCO_SIN, C16, S16, CZ, SZ

FRAME_SAMPLES = 19200
FILL = 256
BINS = 2400
LAG = 17
COVER = [-1, -1, 1, 1, -1, 1, -1, 1, 1, 1]
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
SYMBOL_OFFSETS = [53, 70, 87, 104, 121, 138, 156, 173, 190, 207, 224]
WINDOW = 240
HADAMARD_ROWS = [0, 31, 63, 127]

# Firmware guidance: with the sample grid aligned to the subframe, a clean
# NPSS peaks in the bin of decimated sample 232 after the start of subframe 5,
# the ninth sample of symbol 13. The bins near it (223 to 238) are close in
# magnitude, so noise can move the peak by a few bins, and the second peak is
# usually one of them. The NSSS subframe 9 starts 960 decimated samples after
# subframe 5, so its start bin is the peak bin plus 960 - 232 = 728, modulo
# 2400. NSSS comes only in even frames, so a capture that lands in an odd
# frame sees no NSSS.
NSSS_FROM_PEAK = 728


# Integer helpers
def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Front end
def derotate(a_re, a_im, phase):
    k = phase >> 14
    cosine = NCO_COS[k]
    sine = NCO_SIN[k]
    y_re = saturate(round_shift(a_re * cosine + a_im * sine, 11), 12)
    y_im = saturate(round_shift(a_im * cosine - a_re * sine, 11), 12)
    return y_re, y_im


class FrontEnd:
    def __init__(self, step=0, frame_offset=0):
        self.phase = 0
        self.step = step & 0xFFFFFF
        self.frame_offset = frame_offset
        self.index = 0
        self.sum_re = 0
        self.sum_im = 0

    def restart(self):
        self.phase = 0
        self.index = 0
        self.sum_re = 0
        self.sum_im = 0

    def load(self, step, frame_offset=None):
        self.step = step & 0xFFFFFF
        if frame_offset is not None:
            self.frame_offset = frame_offset

    def push(self, a_re, a_im):
        """Return (y_re, y_im, frame, decimated sample or None)."""
        y_re, y_im = derotate(a_re, a_im, self.phase)
        self.phase = (self.phase + self.step) & 0xFFFFFF
        frame = 1 if self.index % FRAME_SAMPLES == self.frame_offset else 0
        self.sum_re += y_re
        self.sum_im += y_im
        decimated = None
        if self.index % 8 == 7:
            decimated = (self.sum_re, self.sum_im)
            self.sum_re = 0
            self.sum_im = 0
        self.index += 1
        return y_re, y_im, frame, decimated


def run_frontend(samples, frontend):
    """Return the pass-through words and the decimated samples of a stream."""
    passthrough = []
    decimated = []
    for a_re, a_im in samples:
        y_re, y_im, frame, dec = frontend.push(a_re, a_im)
        passthrough.append((y_re, y_im, frame))
        if dec is not None:
            decimated.append(dec)
    return passthrough, decimated


def decimated_bin(m):
    return (m - FILL) % BINS


# NPSS correlator
def lag_product(newer, older):
    p_re = saturate(round_shift(newer[0] * older[0] + newer[1] * older[1], 14), 16)
    p_im = saturate(round_shift(newer[1] * older[0] - newer[0] * older[1], 14), 16)
    return p_re, p_im


def npss_search(decimated, frames, gain):
    """Return the bins after F frames, from a stream that starts at the search start."""
    assert len(decimated) >= FILL + BINS * frames
    products = {}
    bins = [(0, 0)] * BINS
    saturated = 0

    # Form products from the new stream only
    for m in range(LAG, FILL + BINS * frames):
        products[m] = lag_product(decimated[m], decimated[m - LAG])

    # Accumulate the bins
    for m in range(FILL, FILL + BINS * frames):
        d_re = 0
        d_im = 0
        for j in range(10):
            p_re, p_im = products[m - LAG * j]
            d_re += COVER[j] * p_re
            d_im += COVER[j] * p_im
        assert -(1 << 19) <= d_re < (1 << 19) and -(1 << 19) <= d_im < (1 << 19)
        a_re = saturate(d_re << gain, 32)
        a_im = saturate(d_im << gain, 32)
        frame, bin_index = divmod(m - FILL, BINS)
        if frame == 0:
            bins[bin_index] = (a_re, a_im)
        else:
            old_re, old_im = bins[bin_index]
            new_re = saturate(old_re + a_re, 32)
            new_im = saturate(old_im + a_im, 32)
            if new_re != old_re + a_re or new_im != old_im + a_im:
                saturated += 1
            bins[bin_index] = (new_re, new_im)
    return bins, saturated


# Peak scan
def magnitude(value):
    return abs(value[0]) + abs(value[1])


def peak_scan(bins):
    best = None
    second = None
    for index, value in enumerate(bins):
        mag = magnitude(value)
        if best is None or mag > best[1]:
            second = best
            best = (index, mag)
        elif second is None or mag > second[1]:
            second = (index, mag)
    return best[0], second[0]


def cordic_angle(x, y):
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        assert -(1 << 34) <= x < (1 << 34) and -(1 << 34) <= y < (1 << 34)
    return to_signed(z, 16)


def npss_result(bins):
    """Return [(bin, angle, magnitude)] of the best two bins."""
    result = []
    for index in peak_scan(bins):
        value = bins[index]
        result.append((index, cordic_angle(value[0], value[1]), min(magnitude(value), 0xFFFFFFFF)))
    return result


# NSSS capture
def nsss_capture(decimated, command_m, starts):
    """Return the 11 x 16 samples and the first decimated index of each candidate."""
    windows = []
    for start in starts:
        m = command_m
        while decimated_bin(m) != start:
            m += 1
        assert m + WINDOW <= len(decimated), "stream ends before the capture window"
        symbols = [[decimated[m + SYMBOL_OFFSETS[l] + n] for n in range(16)] for l in range(11)]
        windows.append((symbols, m))
    return windows


# DFT
def dft_bin(samples, k):
    acc_re = 0
    acc_im = 0
    for n, (x_re, x_im) in enumerate(samples):
        j = (n * k) % 16
        acc_re += x_re * C16[j] + x_im * S16[j]
        acc_im += x_im * C16[j] - x_re * S16[j]
    return saturate(round_shift(acc_re, 14), 16), saturate(round_shift(acc_im, 14), 16)


def nsss_dft(symbols):
    """Return the REs of the three offsets of one candidate, 132 each."""
    combinations = [[None] * 132 for _ in range(3)]
    for l in range(11):
        for offset in (-1, 0, 1):
            for sc in range(12):
                combinations[offset + 1][12 * l + sc] = dft_bin(symbols[l], (sc - 6 + offset) % 16)
    return combinations


# Lane reference and score
def lane_reference(cell):
    root = cell % 126 + 3
    row = HADAMARD_ROWS[cell // 126]
    phases = []
    phi = 0
    for n in range(132):
        n1 = n % 131
        if n1 == 0:
            phi = 0
        else:
            phi = (phi + root * n1) % 131
        assert phi == root * n1 * (n1 + 1) // 2 % 131
        sign = -1 if bin(row & (n % 128)).count("1") % 2 else 1
        phases.append((phi, sign))
    return phases


def rotate_quarter(value, turns):
    w_re, w_im = value
    turns %= 4
    if turns == 1:
        return -w_im, w_re
    if turns == 2:
        return -w_re, -w_im
    if turns == 3:
        return w_im, -w_re
    return w_re, w_im


def lane_score(res, cell, phase, reference=None):
    if reference is None:
        reference = lane_reference(cell)
    acc_re = 0
    acc_im = 0
    for n in range(132):
        v_re, v_im = res[n]
        phi, sign = reference[n]
        w_re = round_shift(v_re * CZ[phi] - v_im * SZ[phi], 11)
        w_im = round_shift(v_re * SZ[phi] + v_im * CZ[phi], 11)
        w_re, w_im = rotate_quarter((w_re, w_im), phase * n)
        acc_re += sign * w_re
        acc_im += sign * w_im
    assert -(1 << 31) <= acc_re < (1 << 31) and -(1 << 31) <= acc_im < (1 << 31)
    return abs(acc_re) + abs(acc_im)


# Best-four sorter
class Sorter:
    def __init__(self):
        self.entries = []

    def clear(self):
        self.entries = []

    def push(self, cell, phase, combination, score):
        for position, entry in enumerate(self.entries):
            if entry[0] == cell and entry[1] == phase:
                if score > entry[3]:
                    del self.entries[position]
                    self.insert((cell, phase, combination, score))
                return
        if len(self.entries) < 4:
            self.insert((cell, phase, combination, score))
        elif score > self.entries[3][3]:
            self.entries.pop()
            self.insert((cell, phase, combination, score))

    def insert(self, entry):
        position = 0
        while position < len(self.entries) and self.entries[position][3] >= entry[3]:
            position += 1
        self.entries.insert(position, entry)


# Sweep
def sweep(combinations, first_cell, last_cell, sorter=None, record=None):
    """Score every hypothesis at the six combinations in sweep order; return the sorter."""
    if sorter is None:
        sorter = Sorter()
    hypotheses = 4 * (last_cell - first_cell + 1)
    references = {cell: lane_reference(cell) for cell in range(first_cell, last_cell + 1)}
    for combination in range(6):
        res = combinations[combination]
        for h in range(hypotheses):
            cell = first_cell + h // 4
            phase = h % 4
            score = lane_score(res, cell, phase, references[cell])
            if record is not None:
                record[(cell, phase, combination)] = score
            sorter.push(cell, phase, combination, score)
    return sorter


def nsss_search(decimated, command_m, starts, first_cell, last_cell, record=None):
    windows = nsss_capture(decimated, command_m, starts)
    combinations = []
    for symbols, _ in windows:
        combinations += nsss_dft(symbols)
    sorter = sweep(combinations, first_cell, last_cell, record=record)
    return sorter.entries, [m for _, m in windows]


# Register encodings
def npss_config(frames, gain):
    return ((frames - 1) & 0xFF) | ((gain & 0xF) << 8)


def nsss_start(start0, start1):
    return (start0 & 0xFFF) | ((start1 & 0xFFF) << 16)


def cell_range(first_cell, last_cell):
    return (first_cell & 0x1FF) | ((last_cell & 0x1FF) << 16)


def peak_register(bin_index, angle):
    return ((angle & 0xFFFF) << 16) | (bin_index & 0xFFF)


def npss_registers(result):
    words = []
    for bin_index, angle, mag in result:
        words.append(peak_register(bin_index, angle))
        words.append(mag)
    return words


def best_register(entry):
    cell, phase, combination, _ = entry
    return (1 << 31) | ((combination & 0x7) << 20) | ((phase & 0x3) << 16) | (cell & 0x1FF)


def nsss_registers(entries):
    words = []
    for r in range(4):
        if r < len(entries):
            words.append(best_register(entries[r]))
            words.append(entries[r][3])
        else:
            words.append(0)
            words.append(0)
    return words


# Firmware side
def nco_step_for_offset(frequency):
    """NCO step that removes a carrier offset in Hz."""
    return math.floor(frequency / 1.92e6 * 2 ** 24 + 0.5) % (1 << 24)


def coarse_offset(angle):
    return angle / 65536 * 240000 / 17


def nco_step_from_angle(angle):
    """NCO step that removes the coarse offset of an angle: round(32 angle / 17) modulo 2**24."""
    return ((64 * angle + 17) // 34) % (1 << 24)


def nsss_starts_from_peaks(bin0, bin1):
    return (bin0 + NSSS_FROM_PEAK) % BINS, (bin1 + NSSS_FROM_PEAK) % BINS
