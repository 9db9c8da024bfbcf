"""NB-IoT test signal generator"""

import numpy as np

from acq_model import HADAMARD_ROWS

RATE = 1.92e6
FRAME_SAMPLES = 19200
SUBFRAME_SAMPLES = 1920
SLOT_SAMPLES = 960
FFT_SIZE = 128
NPSS_COVER = [1, 1, 1, 1, -1, -1, 1, 1, 1, -1, 1]


def symbol_start(symbol):
    slot, position = divmod(symbol, 7)
    start = slot * SLOT_SAMPLES
    if position > 0:
        start += 138 + 137 * (position - 1)
    return start, (10 if position == 0 else 9)


def npss_res():
    n = np.arange(11)
    return np.exp(-1j * np.pi * 5 * n * (n + 1) / 11)


def nsss_res(cell, frame_phase):
    n = np.arange(132)
    root = cell % 126 + 3
    row = HADAMARD_ROWS[cell // 126]
    n1 = n % 131
    sign = np.array([-1.0 if bin(row & (k % 128)).count("1") % 2 else 1.0 for k in n])
    return sign * np.exp(-2j * np.pi * 33 * frame_phase * n / 132) * np.exp(-1j * np.pi * root * n1 * (n1 + 1) / 131)


def ofdm_symbol(res, cyclic_prefix):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for sc, value in enumerate(res):
        spectrum[(sc - 6) % FFT_SIZE] = value
    body = np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(12)
    return np.concatenate([body[-cyclic_prefix:], body])


def cell_frames(cell, first_frame, count, rng, data=True):
    """Return count frames of one cell, starting with frame number first_frame."""
    out = np.zeros(count * FRAME_SAMPLES, dtype=complex)
    for index in range(count):
        frame = first_frame + index
        for subframe in range(10):
            base = index * FRAME_SAMPLES + subframe * SUBFRAME_SAMPLES
            for symbol in range(14):
                start, cyclic_prefix = symbol_start(symbol)
                if subframe == 5 and symbol >= 3:
                    res = np.concatenate([npss_res() * NPSS_COVER[symbol - 3], [0.0]])
                elif subframe == 9 and frame % 2 == 0 and symbol >= 3:
                    l = symbol - 3
                    res = nsss_res(cell, (frame // 2) % 4)[12 * l:12 * l + 12]
                elif data:
                    bits = rng.integers(0, 4, 12)
                    res = np.exp(1j * (np.pi / 4 + np.pi / 2 * bits))
                else:
                    continue
                out[base + start:base + start + cyclic_prefix + FFT_SIZE] = ofdm_symbol(res, cyclic_prefix)
    return out


def cell_stream(cell, length, lead, first_frame, frequency, rng, data=True):
    """Samples of one cell at stream index 0..length-1: index i is cell time i + lead."""
    frames = (lead + length) // FRAME_SAMPLES + 1
    waveform = cell_frames(cell, first_frame, frames, rng, data)
    segment = waveform[lead:lead + length]
    time = np.arange(length) / RATE
    return segment * np.exp(2j * np.pi * frequency * time)


def quantize(signal, scale):
    """Scale, round half up and saturate to 12 bits; return a list of (re, im)."""
    re = np.clip(np.floor(signal.real * scale + 0.5), -2048, 2047).astype(int)
    im = np.clip(np.floor(signal.imag * scale + 0.5), -2048, 2047).astype(int)
    return list(zip(re.tolist(), im.tolist()))


def received(length, cells, noise, scale, seed):
    """Sum of cells (dicts of cell, lead, first_frame, frequency, amplitude) plus noise."""
    rng = np.random.default_rng(seed)
    signal = np.zeros(length, dtype=complex)
    for cell in cells:
        stream = cell_stream(cell["cell"], length, cell["lead"], cell["first_frame"], cell["frequency"], rng, cell.get("data", True))
        signal += cell["amplitude"] * stream
    signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)
    return quantize(signal, scale)
