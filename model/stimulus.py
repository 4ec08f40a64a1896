# ----------------------------------------------------------------------------
# stimulus.py  Antenna samples for a scenario
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

import codegen
import prng

MASK32 = 0xFFFFFFFF
SLIP_STEP = 0x4CCCCCCD
NOISE_THRESHOLD = 148
SCINT_PERIOD = 4096

COS64 = np.array([round(127 * math.cos(2 * math.pi * (k + 0.5) / 64)) for k in range(64)],
                 dtype=np.int64)
SIN64 = np.array([round(127 * math.sin(2 * math.pi * (k + 0.5) / 64)) for k in range(64)],
                 dtype=np.int64)

# 2-bit code to level: 0 +1, 1 +3, 2 -1, 3 -3
CODE_LEVEL = np.array([1, 3, -1, -3], dtype=np.int8)


@dataclass
class Samples:
    l1_i: np.ndarray
    l1_q: np.ndarray
    l2_i: np.ndarray
    l2_q: np.ndarray
    words: np.ndarray


def ratio_77_60(x):
    return (x * 84104) >> 16


def signed32(x):
    x &= MASK32
    return x - (1 << 32) if x >> 31 else x


# ----------------------------------------------------------------------------
# Scintillation
# ----------------------------------------------------------------------------

def scintillation(seed, length):
    """Gain and phase offset in force at each sample."""
    steps = (length - 1) // SCINT_PERIOD
    draws = prng.stream(prng.SCINT_SEED ^ seed, max(steps, 1))
    gain = np.empty(steps + 1, dtype=np.int64)
    offset = np.empty(steps + 1, dtype=np.int64)
    g = 256
    po = 0
    gain[0] = g
    offset[0] = po
    for j in range(steps):
        r = int(draws[j])
        g = min(448, max(64, g + (((r & 0xFF) - 128) >> 3)))
        po = signed32(po + ((((r >> 8) & 0x3FF) - 512) << 16))
        gain[j + 1] = g
        offset[j + 1] = po
    index = np.arange(length) // SCINT_PERIOD
    return gain[index], offset[index]


# ----------------------------------------------------------------------------
# Satellite signals
# ----------------------------------------------------------------------------

def code_progress(rate, length):
    """Chips stepped before each sample, and whether the step after it carried."""
    n = np.arange(length + 1, dtype=np.int64)
    chips = (n * rate) >> 32
    return chips[:-1], chips[1:] != chips[:-1]


def wbit_draws(scenario, progress, length):
    """W bit of each satellite's W chips, drawn in order of step and satellite."""
    events = []
    for k, sat in enumerate(scenario.satellites):
        chips, _ = progress[k]
        last_chip = int(chips[-1]) if length else 0
        wchips = np.arange(1, last_chip // 20 + 1, dtype=np.int64)
        # W chip j begins in the step that takes the chip count to 20 j
        steps = np.searchsorted(chips, 20 * wchips, side="left") - 1
        events.append((steps, np.full(len(steps), k), wchips))
    steps = np.concatenate([e[0] for e in events])
    sats = np.concatenate([e[1] for e in events])
    order = np.lexsort((sats, steps))
    values = prng.stream(prng.WCODE_SEED ^ scenario.seed, max(len(order), 1))
    draw_bit = np.empty(len(order), dtype=np.uint8)
    draw_bit[order] = (values[:len(order)] & 1).astype(np.uint8)
    bits = []
    start = 0
    for event in events:
        count = len(event[0])
        wbits = np.zeros(count + 1, dtype=np.uint8)
        wbits[1:] = draw_bit[start:start + count]
        start += count
        bits.append(wbits)
    return bits


def generate(scenario, length=None):
    if length is None:
        length = scenario.run_length
    n = np.arange(length, dtype=np.int64)

    if scenario.scintillation:
        gain, offset1 = scintillation(scenario.seed, length)
    else:
        gain = np.full(length, 256, dtype=np.int64)
        offset1 = np.zeros(length, dtype=np.int64)
    offset2 = ratio_77_60(offset1)

    # slip_sample is one sample or a list of them, each adding a step
    slip = np.zeros(length, dtype=np.int64)
    steps = scenario.slip_sample
    if not isinstance(steps, (list, tuple)):
        steps = [steps]
    for step in steps:
        if step is not None and step < length:
            slip[step + 1:] += SLIP_STEP

    progress = [code_progress(sat.rc, length) for sat in scenario.satellites]
    tables = []
    for k, sat in enumerate(scenario.satellites):
        chips = int(progress[k][0][-1]) + 2
        tables.append(codegen.chip_tables(codegen.default_state(sat.prn), chips))
    wbits = wbit_draws(scenario, progress, length)

    i1 = np.zeros(length, dtype=np.int64)
    q1 = np.zeros(length, dtype=np.int64)
    i2 = np.zeros(length, dtype=np.int64)
    q2 = np.zeros(length, dtype=np.int64)
    for k, sat in enumerate(scenario.satellites):
        chips, _ = progress[k]
        table = tables[k]
        ca = 1 - 2 * table.ca_prompt[chips].astype(np.int64)
        pw = (1 - 2 * table.pbit[chips].astype(np.int64)) * (1 - 2 * wbits[k][chips // 20].astype(np.int64))

        # Code history: L1 four samples back, L2 a further D; zero before sample 0
        ca_l1 = np.zeros(length, dtype=np.int64)
        pw_l1 = np.zeros(length, dtype=np.int64)
        pw_l2 = np.zeros(length, dtype=np.int64)
        ca_l1[4:] = ca[:length - 4]
        pw_l1[4:] = pw[:length - 4]
        lag2 = 4 + sat.delay
        pw_l2[lag2:] = pw[:length - lag2]

        phase1 = (sat.th1 + n * sat.r1 + offset1 + (slip if sat.stepped else 0)) & MASK32
        phase2 = (sat.th2 + n * sat.r2 + offset2) & MASK32
        c1 = COS64[phase1 >> 26]
        s1 = SIN64[phase1 >> 26]
        c2 = COS64[phase2 >> 26]
        s2 = SIN64[phase2 >> 26]

        a1c = (sat.a1c * gain) >> 8
        a1p = (sat.a1p * gain) >> 8
        a2p = (sat.a2p * gain) >> 8
        i1 += (a1c * ca_l1 * c1 - a1p * pw_l1 * s1) >> 7
        q1 += (a1c * ca_l1 * s1 + a1p * pw_l1 * c1) >> 7
        i2 += (a2p * pw_l2 * c2) >> 7
        q2 += (a2p * pw_l2 * s2) >> 7

    # Noise: four calls per sample, in the order I1, Q1, I2, Q2
    draws = prng.stream(prng.NOISE_SEED ^ scenario.seed, 4 * length).reshape(length, 4)
    draws = draws.astype(np.int64)
    noise = ((draws & 0xFF) + ((draws >> 8) & 0xFF) + ((draws >> 16) & 0xFF)
             + ((draws >> 24) & 0xFF) - 510)

    codes = []
    for column, signal in enumerate((i1, q1, i2, q2)):
        v = signal + noise[:, column]
        code = ((v < 0).astype(np.uint8) << 1) | (np.abs(v) >= NOISE_THRESHOLD).astype(np.uint8)
        codes.append(code)
    words = codes[0] | (codes[1] << 2) | (codes[2] << 4) | (codes[3] << 6)
    return Samples(l1_i=CODE_LEVEL[codes[0]], l1_q=CODE_LEVEL[codes[1]],
                   l2_i=CODE_LEVEL[codes[2]], l2_q=CODE_LEVEL[codes[3]],
                   words=words.astype(np.uint8))
