# ----------------------------------------------------------------------------
# engines.py  Loop engine, slip test and filter engine
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass

MASK32 = 0xFFFFFFFF

TYPE_PHASE = 0x8
TYPE_STATS = 0x9
TYPE_SLIP = 0xA

REG_STATS_INTERVAL = 0x004
REG_SLIP_THRESHOLD = 0x006
REG_SLIP_SPACING = 0x00F


def wrap_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def wrap_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def term(x, gain):
    return wrap_signed((wrap_signed(x, 48) << gain) >> 8, 32)


def divide_toward_zero(num, den):
    q = abs(num) // abs(den)
    return q if (num >= 0) == (den > 0) else -q


def isqrt(x):
    return math.isqrt(x) if x > 0 else 0


@dataclass
class Record:
    channel: int
    kind: int
    gen: int
    time: int
    words: tuple

    def packed(self):
        """The five record words, status nibble good."""
        w0 = (self.kind << 28) | ((self.channel & 0xF) << 24) | ((self.gen & 0xF) << 20)
        w0 |= self.words[0] & 0xFFFFF
        return (w0, self.time & MASK32) + tuple(v & MASK32 for v in self.words[1:])


@dataclass
class HundredHz:
    channel: int
    gen: int
    time: int
    ph1: int
    ph2: int
    amp1: int
    amp2: int


# ----------------------------------------------------------------------------
# Loop engine
# ----------------------------------------------------------------------------

@dataclass
class LoopGains:
    kp1: int
    ki1: int
    kpd: int
    kid: int
    kp2: int
    ki2: int

    @classmethod
    def from_word(cls, word):
        return cls(*[(word >> (4 * k)) & 0xF for k in range(6)])

    def word(self):
        return (self.kp1 | (self.ki1 << 4) | (self.kpd << 8) | (self.kid << 12)
                | (self.kp2 << 16) | (self.ki2 << 20))


class LoopEngine:
    def __init__(self, gains, seed_rates, squaring_table=None):
        self.gains = gains
        self.seed1, self.seed2, self.seed_code = seed_rates
        self.table = squaring_table or [256] * 16
        self.pll = 0
        self.dll = 0
        self.l2int = 0
        self.amp1 = 0
        self.amp2 = 0
        self.count10 = 0
        self.samples = []

    def __call__(self, d):
        g = self.gains

        # L1 carrier
        e1 = d.qp if d.ip >= 0 else -d.qp
        self.pll = wrap_signed(self.pll + term(e1, g.ki1), 32)
        dcar1 = wrap_signed(self.pll + term(e1, g.kp1), 32)
        rate1 = (self.seed1 + dcar1) & MASK32

        # Code, aided by L1 / 154
        early = abs(d.ie) + abs(d.qe)
        late = abs(d.il) + abs(d.ql)
        ed = early - late
        self.dll = wrap_signed(self.dll + term(ed, g.kid), 32)
        aid_code = wrap_signed(dcar1 * 27235, 48) >> 22
        rate_code = (self.seed_code + aid_code + self.dll + term(ed, g.kpd)) & MASK32

        # L2 carrier, aided by L1 * 60 / 77
        e2 = d.l2q if d.l2i >= 0 else -d.l2q
        self.l2int = wrap_signed(self.l2int + term(e2, g.ki2), 32)
        aid_l2 = wrap_signed(dcar1 * 51067, 48) >> 16
        rate2 = (self.seed2 + aid_l2 + self.l2int + term(e2, g.kp2)) & MASK32

        # Amplitudes
        a1 = abs(d.ip) + abs(d.qp)
        index = min(15, d.l1pw >> 14)
        a2 = wrap_unsigned(((abs(d.l2i) + abs(d.l2q)) * self.table[index]) >> 8, 24)
        self.amp1 = wrap_unsigned(self.amp1 + a1, 25)
        self.amp2 = wrap_unsigned(self.amp2 + a2, 28)
        self.count10 += 1
        if self.count10 == 10:
            self.samples.append(HundredHz(d.channel, d.gen, d.time, d.ph1, d.ph2,
                                          self.amp1, self.amp2))
            self.amp1 = 0
            self.amp2 = 0
            self.count10 = 0

        return rate1, rate2, rate_code


# ----------------------------------------------------------------------------
# Slip test
# ----------------------------------------------------------------------------

class SlipTest:
    def __init__(self, spacing, threshold, enabled=True, writes=()):
        self.spacing = spacing if spacing else 1
        self.writes = list(writes)
        self.threshold = threshold
        self.enabled = enabled
        self.fresh = True
        self.history = [0] * 32
        self.records = []
        self.residuals = []
        self.flag = False

    @staticmethod
    def l2_error(d):
        den = abs(d.l2i) + abs(d.l2q)
        num = (d.l2q if d.l2i >= 0 else -d.l2q) * 10430
        return 0 if den == 0 else divide_toward_zero(num, den)

    # 77/60 of the L2 phase step, with the remainder carried to the next dump
    def l2_ratio(self, d2):
        t = 77 * d2 + self.q
        whole = t // 60
        self.q = t - 60 * whole
        return whole

    @staticmethod
    def error_ratio(e2p):
        return (77 * e2p) // 60

    @staticmethod
    def prediction(s0, s1):
        return wrap_signed((33 * s1 - 341 * s0) // 5456, 32)

    def entry_due(self):
        return self.nsum >= self.spacing

    def __call__(self, d):
        # Host writes of SLIP_SPACING and SLIP_THRESHOLD, each for the dumps
        # from its TB on
        for time, address, value in self.writes:
            if d.time >= time and address == REG_SLIP_SPACING:
                self.spacing = value if value else 1
            if d.time >= time and address == REG_SLIP_THRESHOLD:
                self.threshold = value

        if self.fresh:
            self.prev1 = d.ph1
            self.prev2 = d.ph2
            self.gf = 0
            self.q = 0
            self.gsum = 0
            self.nsum = 0
            self.s0 = 0
            self.s1 = 0
            self.count = 0
            self.wp = 0
            self.level = 0
            self.fresh = False
            return

        d1 = wrap_signed(d.ph1 - self.prev1, 32)
        d2 = wrap_signed(d.ph2 - self.prev2, 32)
        self.prev1 = d.ph1
        self.prev2 = d.ph2

        self.gf = wrap_signed(self.gf + d1 - self.l2_ratio(d2), 32)
        self.gsum = wrap_signed(self.gsum + self.gf - self.error_ratio(self.l2_error(d)), 32)
        self.nsum += 1
        if not self.entry_due():
            return

        x = wrap_signed(self.gsum - self.level, 32)
        self.gsum = 0
        self.nsum = 0
        x_old = self.history[self.wp] if self.count == 32 else 0
        residual = wrap_signed(x - self.prediction(self.s0, self.s1), 32)
        self.residuals.append((d.time, residual, self.count == 32))
        if self.count == 32 and abs(residual) > self.threshold:
            self.flag = True
            if self.enabled:
                self.records.append(Record(d.channel, TYPE_SLIP, d.gen, d.time,
                                           (0, x, residual, 0)))

            # Take the step into the level, so x becomes the prediction
            self.level = wrap_signed(self.level + residual, 32)
            x = wrap_signed(x - residual, 32)

        self.s1 = wrap_signed(self.s1 - (self.s0 - x_old) + 31 * x, 48)
        self.s0 = wrap_signed(self.s0 - x_old + x, 40)
        self.history[self.wp] = x
        self.wp = (self.wp + 1) % 32
        self.count = min(32, self.count + 1)


# ----------------------------------------------------------------------------
# Filter engine
# ----------------------------------------------------------------------------

@dataclass
class FilterGains:
    kf: int
    kr: int
    ka: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF)


class Band:
    def __init__(self, phase, amp):
        self.prev = phase
        self.aavg = wrap_unsigned(amp << 4, 32)
        self.favg = 0
        self.resid = 0
        self.nseen = 1
        self.clear()

    def clear(self):
        self.sp = 0
        self.spp = 0
        self.sr = 0
        self.srr = 0

    def update(self, phase, amp, gains):
        d = wrap_signed(phase - self.prev, 32)
        self.prev = phase
        if self.nseen == 1:
            self.favg = d
            self.nseen = 2
        else:
            self.favg = wrap_signed(self.favg + ((d - self.favg) >> gains.kf), 32)
        self.resid = wrap_signed(self.resid + d - self.favg, 32)
        self.resid = wrap_signed(self.resid - (self.resid >> gains.kr), 32)

        level = wrap_unsigned(amp << 4, 32)
        self.aavg = wrap_unsigned(self.aavg + ((level - self.aavg) >> gains.ka), 32)
        u = 0 if self.aavg == 0 else min(16383, (level << 12) // self.aavg)
        power = (u * u) >> 12
        self.sp = wrap_unsigned(self.sp + power, 48)
        self.spp = wrap_unsigned(self.spp + power * power, 48)
        self.sr = wrap_signed(self.sr + self.resid, 48)
        self.srr = wrap_unsigned(self.srr + self.resid * self.resid, 48)
        return self.resid, u

    def statistics(self, n):
        mp = self.sp // n
        mpp = self.spp // n
        v = max(0, mpp - mp * mp)
        s4 = 0 if mp == 0 else min(65535, (isqrt(v) << 12) // mp)
        mr = divide_toward_zero(self.sr, n)
        vr = max(0, self.srr // n - mr * mr)
        sigma = min(65535, isqrt(vr))
        return s4, sigma


class FilterEngine:
    def __init__(self, gains, stats_interval, control, writes=()):
        self.gains = gains
        self.interval = max(2, stats_interval)
        self.writes = [w for w in writes if w[1] == REG_STATS_INTERVAL]
        self.control = control
        self.fresh = True
        self.n = 0
        self.records = []

    def interval_done(self):
        return self.n >= self.interval

    def __call__(self, h):
        # Host writes of STATS_INTERVAL, each for the 100 Hz samples from its TB on
        for time, _, value in self.writes:
            if h.time >= time:
                self.interval = max(2, value)

        if self.fresh:
            self.bands = (Band(h.ph1, h.amp1), Band(h.ph2, h.amp2))
            self.n = 0
            self.fresh = False
            return

        resid1, u1 = self.bands[0].update(h.ph1, h.amp1, self.gains)
        resid2, u2 = self.bands[1].update(h.ph2, h.amp2, self.gains)
        self.n += 1
        if self.control & 1:
            self.records.append(Record(h.channel, TYPE_PHASE, h.gen, h.time,
                                       (0, resid1, resid2, (u1 << 18) | (u2 << 4))))
        if self.interval_done():
            s4_1, sigma1 = self.bands[0].statistics(self.n)
            s4_2, sigma2 = self.bands[1].statistics(self.n)
            if self.control & 2:
                self.records.append(Record(h.channel, TYPE_STATS, h.gen, h.time,
                                           (self.n, (s4_1 << 16) | s4_2,
                                            (sigma1 << 16) | sigma2, 0)))
            for band in self.bands:
                band.clear()
            self.n = 0
