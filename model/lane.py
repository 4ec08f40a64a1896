# ----------------------------------------------------------------------------
# lane.py  Correlator lane model for one tracking channel
# ----------------------------------------------------------------------------

from dataclasses import dataclass, replace

import numpy as np

import codegen

MASK32 = 0xFFFFFFFF
APPLY_DELAY = 256
TAP_L1 = 3

COS8 = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN8 = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def wrap_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


@dataclass
class Dump:
    channel: int
    gen: int
    time: int
    ie: int
    qe: int
    ip: int
    qp: int
    il: int
    ql: int
    l2i: int
    l2q: int
    l1pw: int
    ph1: int
    ph2: int


@dataclass
class NcoState:
    phase1: int
    cycles1: int
    phase2: int
    cycles2: int
    code_frac: int
    chips: int
    rate1: int
    rate2: int
    rate_code: int
    wstart: bool
    epoch: bool


@dataclass
class WState:
    w1: int = 0
    w2i: int = 0
    w2q: int = 0
    s1: int = 1
    s1_valid: bool = False
    h2i: int = 0
    h2q: int = 0
    h2_valid: bool = False


class Segment:
    """NCO and code replica over samples [start, end) at constant rates."""

    def __init__(self, lane, start, end, state):
        k = np.arange(end - start + 1, dtype=np.int64)
        self.start = start

        # Carrier rates are signed, so a negative rate counts cycles down
        self.carrier1 = state.phase1 + wrap_signed(state.rate1, 32) * k
        self.carrier2 = state.phase2 + wrap_signed(state.rate2, 32) * k
        self.code = state.code_frac + state.rate_code * k
        self.chips = state.chips + (self.code >> 32)
        self.state = state
        self.tables = tables = lane.tables

        chips = self.chips[:-1]
        carried = np.empty(end - start, dtype=bool)
        carried[0] = False
        carried[1:] = chips[1:] != chips[:-1]
        wstart = carried & tables.wstart[chips]
        epoch = carried & tables.epoch[chips]
        wstart[0] = state.wstart
        epoch[0] = state.epoch

        span = slice(start, end)
        lane.ca_early[span] = tables.ca_early[chips]
        lane.ca_prompt[span] = tables.ca_prompt[chips]
        lane.ca_late[span] = tables.ca_late[chips]
        lane.pbit[span] = tables.pbit[chips]
        lane.wstart[span] = wstart
        lane.epoch[span] = epoch
        lane.sector1[span] = (self.carrier1[:-1] & MASK32) >> 29
        lane.sector2[span] = (self.carrier2[:-1] & MASK32) >> 29

    def phases(self, n):
        k = n - self.start
        c1 = int(self.carrier1[k])
        c2 = int(self.carrier2[k])
        cycles1 = (self.state.cycles1 + (c1 >> 32)) & 0xFFFF
        cycles2 = (self.state.cycles2 + (c2 >> 32)) & 0xFFFF
        ph1 = (cycles1 << 16) | ((c1 & MASK32) >> 16)
        ph2 = (cycles2 << 16) | ((c2 & MASK32) >> 16)
        return ph1, ph2

    def state_at(self, n):
        k = n - self.start
        chips = int(self.chips[k])
        carried = k > 0 and chips != int(self.chips[k - 1])
        return replace(
            self.state,
            phase1=int(self.carrier1[k]) & MASK32,
            cycles1=(self.state.cycles1 + (int(self.carrier1[k]) >> 32)) & 0xFFFF,
            phase2=int(self.carrier2[k]) & MASK32,
            cycles2=(self.state.cycles2 + (int(self.carrier2[k]) >> 32)) & 0xFFFF,
            code_frac=int(self.code[k]) & MASK32,
            chips=chips,
            wstart=(self.state.wstart if k == 0 else bool(carried and self.tables.wstart[chips])),
            epoch=(self.state.epoch if k == 0 else bool(carried and self.tables.epoch[chips])),
        )


class Lane:
    """One channel from its seed sample to the end of the run."""

    CHUNK = 12000

    def __init__(self, samples, channel, gen, seed_code, seed_chip, seed_pcode,
                 seed_rates, start, length):
        self.samples = samples
        self.channel = channel
        self.gen = gen
        self.start = start
        self.length = length
        state, self.l2_offset = codegen.state_from_seed(seed_code, seed_chip, seed_pcode)
        self.tables = codegen.chip_tables(state, length - start + 2)
        self.seed_rates = seed_rates

        self.ca_early = np.zeros(length, dtype=np.uint8)
        self.ca_prompt = np.zeros(length, dtype=np.uint8)
        self.ca_late = np.zeros(length, dtype=np.uint8)
        self.pbit = np.zeros(length, dtype=np.uint8)
        self.wstart = np.zeros(length, dtype=bool)
        self.epoch = np.zeros(length, dtype=bool)
        self.sector1 = np.zeros(length, dtype=np.int64)
        self.sector2 = np.zeros(length, dtype=np.int64)
        self.wstate = WState()
        self.dump_states = []

    # ------------------------------------------------------------------------
    # Correlation over one dump interval
    # ------------------------------------------------------------------------

    def correlate(self, begin, end):
        s = self.samples
        span = slice(begin, end)
        c1 = COS8[self.sector1[span]]
        s1 = SIN8[self.sector1[span]]
        c2 = COS8[self.sector2[span]]
        s2 = SIN8[self.sector2[span]]
        i1 = s.l1_i[span].astype(np.int64)
        q1 = s.l1_q[span].astype(np.int64)
        i2 = s.l2_i[span].astype(np.int64)
        q2 = s.l2_q[span].astype(np.int64)
        mi1 = i1 * c1 + q1 * s1
        mq1 = q1 * c1 - i1 * s1
        mi2 = i2 * c2 + q2 * s2
        mq2 = q2 * c2 - i2 * s2

        tap1 = slice(begin - TAP_L1, end - TAP_L1)
        lag2 = (TAP_L1 + self.l2_offset) % 8
        tap2 = slice(begin - lag2, end - lag2)
        early = 1 - 2 * self.ca_early[tap1].astype(np.int64)
        prompt = 1 - 2 * self.ca_prompt[tap1].astype(np.int64)
        late = 1 - 2 * self.ca_late[tap1].astype(np.int64)
        sums = [int(np.dot(early, mi1)), int(np.dot(early, mq1)),
                int(np.dot(prompt, mi1)), int(np.dot(prompt, mq1)),
                int(np.dot(late, mi1)), int(np.dot(late, mq1))]

        # L1 W chips
        pchip1 = 1 - 2 * self.pbit[tap1].astype(np.int64)
        cum1 = np.concatenate(([0], np.cumsum(pchip1 * mq1)))
        bounds1 = np.flatnonzero(self.wstart[tap1])
        w = self.wstate
        if len(bounds1):
            before = np.diff(cum1[bounds1], prepend=cum1[0])
            before[0] += w.w1
            before = ((before + 2048) & 0xFFF) - 2048
            l1pw = int(np.abs(before).sum()) & 0xFFFFF
            signs1 = np.where(before >= 0, 1, -1).tolist()
            w.w1 = int(cum1[-1] - cum1[bounds1[-1]])
        else:
            l1pw = 0
            signs1 = []
            w.w1 = w.w1 + int(cum1[-1])
        w.w1 = wrap_signed(w.w1, 12)

        # L2 W chips
        pchip2 = 1 - 2 * self.pbit[tap2].astype(np.int64)
        cum2i = np.concatenate(([0], np.cumsum(pchip2 * mi2)))
        cum2q = np.concatenate(([0], np.cumsum(pchip2 * mq2)))
        bounds2 = np.flatnonzero(self.wstart[tap2])
        if len(bounds2):
            held_i = np.diff(cum2i[bounds2], prepend=0)
            held_q = np.diff(cum2q[bounds2], prepend=0)
            held_i[0] += w.w2i
            held_q[0] += w.w2q
            held_i = (((held_i + 2048) & 0xFFF) - 2048).tolist()
            held_q = (((held_q + 2048) & 0xFFF) - 2048).tolist()
            w.w2i = int(cum2i[-1] - cum2i[bounds2[-1]])
            w.w2q = int(cum2q[-1] - cum2q[bounds2[-1]])
        else:
            held_i = []
            held_q = []
            w.w2i = w.w2i + int(cum2i[-1])
            w.w2q = w.w2q + int(cum2q[-1])
        w.w2i = wrap_signed(w.w2i, 12)
        w.w2q = wrap_signed(w.w2q, 12)

        # W wipe: pair each L1 sign with the held L2 integral
        l2i = 0
        l2q = 0
        b1 = bounds1.tolist()
        b2 = bounds2.tolist()
        i = j = 0
        n1 = len(b1)
        n2 = len(b2)
        while i < n1 or j < n2:
            at = min(b1[i] if i < n1 else end, b2[j] if j < n2 else end)
            if i < n1 and b1[i] == at:
                w.s1 = signs1[i]
                w.s1_valid = True
                i += 1
            if j < n2 and b2[j] == at:
                w.h2i = held_i[j]
                w.h2q = held_q[j]
                w.h2_valid = True
                j += 1
            if w.s1_valid and w.h2_valid:
                l2i += w.s1 * w.h2i
                l2q += w.s1 * w.h2q
                w.s1_valid = False
                w.h2_valid = False

        ie, qe, ip, qp, il, ql = (wrap_signed(v, 20) for v in sums)
        return ie, qe, ip, qp, il, ql, wrap_signed(l2i, 20), wrap_signed(l2q, 20), l1pw

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, engine):
        """Track to the end of the run. engine(dump) returns new rates or None."""
        seed1, seed2, seed_code = self.seed_rates
        state = NcoState(phase1=0, cycles1=0, phase2=0, cycles2=0, code_frac=0, chips=0,
                         rate1=seed1, rate2=seed2, rate_code=seed_code,
                         wstart=False, epoch=False)
        dumps = []
        position = self.start
        last_dump = self.start
        pending = None
        while position < self.length:
            end = min(position + self.CHUNK, self.length)
            if pending is not None:
                end = min(end, pending[0])
            segment = Segment(self, position, end, state)

            low = max(position, last_dump + 1)
            hits = np.flatnonzero(self.epoch[low - TAP_L1:end - TAP_L1]) if low < end else []
            if len(hits):
                dump_at = low + int(hits[0])
                assert pending is None
                values = self.correlate(last_dump, dump_at)
                ph1, ph2 = segment.phases(dump_at)
                dump = Dump(self.channel, self.gen, dump_at, *values, ph1, ph2)
                dumps.append(dump)
                self.dump_states.append(segment.state_at(dump_at))
                last_dump = dump_at
                rates = engine(dump)
                if rates is not None:
                    pending = (dump_at + APPLY_DELAY, rates)
                end = min(end, dump_at + APPLY_DELAY)

            state = segment.state_at(end)
            position = end
            if pending is not None and position == pending[0]:
                state = replace(state, rate1=pending[1][0], rate2=pending[1][1],
                                rate_code=pending[1][2])
                pending = None
        return dumps
