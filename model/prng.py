# ----------------------------------------------------------------------------
# prng.py  xorshift32 streams for the stimulus
# ----------------------------------------------------------------------------

import numpy as np

MASK32 = 0xFFFFFFFF

NOISE_SEED = 0x12345678
WCODE_SEED = 0x9E3779B9
SCINT_SEED = 0x85EBCA6B


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def _step_array(x):
    x = x ^ (x << np.uint32(13))
    x = x ^ (x >> np.uint32(17))
    return x ^ (x << np.uint32(5))


def _jump_columns(distance):
    basis = (np.uint32(1) << np.arange(32, dtype=np.uint32)).astype(np.uint32)
    for _ in range(distance):
        basis = _step_array(basis)
    return [int(v) for v in basis]


def _apply(columns, x):
    result = 0
    bit = 0
    while x:
        if x & 1:
            result ^= columns[bit]
        x >>= 1
        bit += 1
    return result


def stream(seed, count, block=2048):
    """The first count outputs of xorshift32 started from seed."""
    seed &= MASK32
    if seed == 0:
        raise ValueError("xorshift32 seed must be nonzero")
    blocks = (count + block - 1) // block

    # The generator is linear over GF(2), so jump ahead to each block start
    # and run the blocks side by side.
    columns = _jump_columns(block)
    starts = np.empty(blocks, dtype=np.uint32)
    state = seed
    for b in range(blocks):
        starts[b] = state
        state = _apply(columns, state)

    out = np.empty((block, blocks), dtype=np.uint32)
    state = starts
    for j in range(block):
        state = _step_array(state)
        out[j] = state
    return out.T.reshape(-1)[:count]
