# ----------------------------------------------------------------------------
# codegen.py  C/A, P and W-chip code state tables
# ----------------------------------------------------------------------------

from dataclasses import dataclass, replace

import numpy as np

MASK24 = 0xFFFFFF

# G2 stages (1-based) that select each PRN
PRN_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


@dataclass(frozen=True)
class CodeState:
    prn: int
    g1: int
    g2: int
    pchip10: int
    ca_cur: int
    ca_prev: int
    ca_index: int
    wpos: int
    pstate: int


def default_state(prn):
    return CodeState(prn=prn, g1=0x3FF, g2=0x3FF, pchip10=0, ca_cur=0, ca_prev=0,
                     ca_index=0, wpos=0, pstate=MASK24 ^ (prn << 8))


def ca_next_bit(state):
    tap1, tap2 = PRN_TAPS[state.prn - 1]
    return ((state.g1 >> 9) ^ (state.g2 >> (tap1 - 1)) ^ (state.g2 >> (tap2 - 1))) & 1


def shift_g1(g1):
    return ((g1 << 1) & 0x3FF) | (((g1 >> 2) ^ (g1 >> 9)) & 1)


def shift_g2(g2):
    feedback = (g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)
    return ((g2 << 1) & 0x3FF) | (feedback & 1)


def shift_pcode(pstate):
    feedback = (pstate >> 23) ^ (pstate >> 22) ^ (pstate >> 21) ^ (pstate >> 16)
    return ((pstate << 1) & MASK24) | (feedback & 1)


def step_chip(state):
    """One P chip, as the lane steps on a code NCO carry."""
    pchip10 = (state.pchip10 + 1) % 10
    new = replace(state, pstate=shift_pcode(state.pstate), wpos=(state.wpos + 1) % 20,
                  pchip10=pchip10)
    if pchip10 == 0:
        new = replace(new, ca_prev=state.ca_cur, ca_cur=ca_next_bit(state),
                      g1=shift_g1(state.g1), g2=shift_g2(state.g2),
                      ca_index=(state.ca_index + 1) % 1023)
    return new


# ----------------------------------------------------------------------------
# Seed register fields
# ----------------------------------------------------------------------------

def seed_words(state, l2_offset):
    seed_code = (state.g1 | (state.g2 << 10) | ((state.prn - 1) << 20)
                 | (state.pchip10 << 25) | (state.ca_cur << 29) | (state.ca_prev << 30))
    seed_chip = state.ca_index | (state.wpos << 10) | ((l2_offset & 7) << 16)
    return seed_code, seed_chip, state.pstate


def state_from_seed(seed_code, seed_chip, seed_pcode):
    pstate = seed_pcode & MASK24
    if pstate == 0:
        pstate = MASK24
    state = CodeState(prn=((seed_code >> 20) & 0x1F) + 1, g1=seed_code & 0x3FF,
                      g2=(seed_code >> 10) & 0x3FF, pchip10=(seed_code >> 25) & 0xF,
                      ca_cur=(seed_code >> 29) & 1, ca_prev=(seed_code >> 30) & 1,
                      ca_index=seed_chip & 0x3FF, wpos=(seed_chip >> 10) & 0x1F,
                      pstate=pstate)
    l2_offset = (seed_chip >> 16) & 7
    if l2_offset >= 4:
        l2_offset -= 8
    return state, l2_offset


# ----------------------------------------------------------------------------
# Vectorised tables
# ----------------------------------------------------------------------------

def pcode_bits(pstate, count):
    """Bit pstate[23] after m chips, for m = 0 .. count-1."""
    length = max(count, 24)
    bits = np.zeros(length, dtype=np.uint8)
    for j in range(24):
        bits[j] = (pstate >> (23 - j)) & 1

    # The recurrence s[t+24] = s[t] ^ s[t+1] ^ s[t+2] ^ s[t+7] also holds with
    # every index scaled by 2^k, so each pass fills 17 * 2^k bits at once.
    filled = 24
    level = 0
    while filled < length:
        while filled >= 48 << level:
            level += 1
        step = 1 << level
        start = filled - 24 * step
        block = min(17 * step, length - filled)
        t = slice(start, start + block)
        bits[filled:filled + block] = (bits[t]
                                       ^ bits[start + step:start + step + block]
                                       ^ bits[start + 2 * step:start + 2 * step + block]
                                       ^ bits[start + 7 * step:start + 7 * step + block])
        filled += block
    return bits[:count]


@dataclass
class ChipTables:
    """Code state as a function of the chips stepped since a start state."""
    ca_early: np.ndarray
    ca_prompt: np.ndarray
    ca_late: np.ndarray
    pbit: np.ndarray
    wstart: np.ndarray
    epoch: np.ndarray
    wchip: np.ndarray


def chip_tables(state, count):
    chips = np.arange(count, dtype=np.int64)
    pbit = pcode_bits(state.pstate, count)

    pchip_total = state.pchip10 + chips
    pchip10 = pchip_total % 10
    ca_steps = pchip_total // 10

    # G1 and G2 are maximal-length, so a nonzero state repeats after 1023 shifts
    next_bits = np.zeros(1023, dtype=np.uint8)
    walker = state
    for k in range(1023):
        next_bits[k] = ca_next_bit(walker)
        walker = replace(walker, g1=shift_g1(walker.g1), g2=shift_g2(walker.g2))
    period = 1023 if state.g1 and state.g2 else 1
    if period == 1:
        next_bits[:] = next_bits[0]

    ca_next = next_bits[ca_steps % 1023]
    ca_cur = next_bits[(ca_steps - 1) % 1023]
    ca_cur[ca_steps == 0] = state.ca_cur
    ca_prev = next_bits[(ca_steps - 2) % 1023]
    ca_prev[ca_steps == 1] = state.ca_cur
    ca_prev[ca_steps == 0] = state.ca_prev

    ca_index = (state.ca_index + ca_steps) % 1023
    wpos_total = state.wpos + chips

    early = np.where(pchip10 >= 5, ca_next, ca_cur).astype(np.uint8)
    late = np.where(pchip10 < 5, ca_prev, ca_cur).astype(np.uint8)
    wstart = (wpos_total % 20 == 0)
    epoch = (pchip10 == 0) & (ca_index == 0)
    return ChipTables(ca_early=early, ca_prompt=ca_cur.astype(np.uint8), ca_late=late,
                      pbit=pbit, wstart=wstart, epoch=epoch, wchip=wpos_total // 20)
