#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Per-sample reference checks of the vectorised model
# ----------------------------------------------------------------------------

import os
import random
import sys
from dataclasses import replace
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import codegen  # noqa: E402
import engines  # noqa: E402
import gen_cases  # noqa: E402
import lane  # noqa: E402
import prng  # noqa: E402
import scenario as sc  # noqa: E402
import stimulus  # noqa: E402

MASK32 = 0xFFFFFFFF


def chip(bit):
    return 1 - 2 * bit


# ----------------------------------------------------------------------------
# Stimulus, one sample at a time
# ----------------------------------------------------------------------------

def reference_samples(scenario, length):
    noise = prng.NOISE_SEED ^ scenario.seed
    wcode = prng.WCODE_SEED ^ scenario.seed
    scint = prng.SCINT_SEED ^ scenario.seed
    gain = 256
    offset = 0
    sats = []
    for sat in scenario.satellites:
        sats.append({"code": codegen.default_state(sat.prn), "frac": 0, "w": 0,
                     "th1": sat.th1, "th2": sat.th2, "hist": [(0, 0)] * 8})
    words = []
    for n in range(length):
        if scenario.scintillation and n and n % stimulus.SCINT_PERIOD == 0:
            scint = prng.xorshift32(scint)
            gain = min(448, max(64, gain + (((scint & 0xFF) - 128) >> 3)))
            offset = stimulus.signed32(offset + ((((scint >> 8) & 0x3FF) - 512) << 16))
        i1 = q1 = i2 = q2 = 0
        for sat, s in zip(scenario.satellites, sats):
            code = s["code"]
            pw = chip(code.pstate >> 23) * chip(s["w"])
            s["hist"] = [(chip(code.ca_cur), pw)] + s["hist"][:7]
            ca, pw1 = s["hist"][4]
            pw2 = s["hist"][4 + sat.delay][1]
            k1 = ((s["th1"] + offset) & MASK32) >> 26
            k2 = ((s["th2"] + stimulus.ratio_77_60(offset)) & MASK32) >> 26
            c1, s1 = int(stimulus.COS64[k1]), int(stimulus.SIN64[k1])
            c2, s2 = int(stimulus.COS64[k2]), int(stimulus.SIN64[k2])
            a1c = (sat.a1c * gain) >> 8
            a1p = (sat.a1p * gain) >> 8
            a2p = (sat.a2p * gain) >> 8
            i1 += (a1c * ca * c1 - a1p * pw1 * s1) >> 7
            q1 += (a1c * ca * s1 + a1p * pw1 * c1) >> 7
            i2 += (a2p * pw2 * c2) >> 7
            q2 += (a2p * pw2 * s2) >> 7
        word = 0
        for column, signal in enumerate((i1, q1, i2, q2)):
            noise = prng.xorshift32(noise)
            v = signal + sum((noise >> (8 * b)) & 0xFF for b in range(4)) - 510
            word |= ((int(v < 0) << 1) | int(abs(v) >= 148)) << (2 * column)
        words.append(word)

        for sat, s in zip(scenario.satellites, sats):
            slipped = n == scenario.slip_sample and sat.stepped
            step = sat.r1 + (stimulus.SLIP_STEP if slipped else 0)
            s["th1"] = (s["th1"] + step) & MASK32
            s["th2"] = (s["th2"] + sat.r2) & MASK32
            s["frac"] += sat.rc
            if s["frac"] >> 32:
                s["frac"] &= MASK32
                s["code"] = codegen.step_chip(s["code"])
                if s["code"].wpos == 0:
                    wcode = prng.xorshift32(wcode)
                    s["w"] = wcode & 1
    return np.array(words, dtype=np.uint8)


# ----------------------------------------------------------------------------
# Lane, one sample at a time
# ----------------------------------------------------------------------------

def reference_lane(samples, sat, length, loop):
    state, d = codegen.state_from_seed(sat.seed_code, sat.seed_chip, sat.seed_pcode)
    tap1, tap2 = codegen.PRN_TAPS[state.prn - 1]
    ph1 = cyc1 = ph2 = cyc2 = frac = 0
    rate1, rate2, rate_code = sat.r1, sat.r2, sat.rc
    hist = [(0, 0, 0, 0, 0, 0)] * 8
    acc = dict.fromkeys(("ie", "qe", "ip", "qp", "il", "ql", "l2i", "l2q", "l1pw"), 0)
    w1 = w2i = w2q = h2i = h2q = 0
    s1 = 1
    s1_valid = h2_valid = False
    wstart = epoch = False
    counter = None
    pending = None
    dumps = []
    for n in range(sat.start, length):
        ca_next = ((state.g1 >> 9) ^ (state.g2 >> (tap1 - 1)) ^ (state.g2 >> (tap2 - 1))) & 1
        x = (ca_next if state.pchip10 >= 5 else state.ca_cur, state.ca_cur,
             state.ca_prev if state.pchip10 < 5 else state.ca_cur,
             state.pstate >> 23, wstart, epoch)
        hist = [x] + hist[:7]
        t1 = hist[3]
        t2 = hist[(3 + d) % 8]

        k1 = ph1 >> 29
        k2 = ph2 >> 29
        i1, q1 = int(samples.l1_i[n]), int(samples.l1_q[n])
        i2, q2 = int(samples.l2_i[n]), int(samples.l2_q[n])
        c, s = int(lane.COS8[k1]), int(lane.SIN8[k1])
        mi1, mq1 = i1 * c + q1 * s, q1 * c - i1 * s
        c, s = int(lane.COS8[k2]), int(lane.SIN8[k2])
        mi2, mq2 = i2 * c + q2 * s, q2 * c - i2 * s

        if t1[5]:
            w = {k: lane.wrap_signed(v, 20) for k, v in acc.items() if k != "l1pw"}
            dump = lane.Dump(sat.channel, 0, n, w["ie"], w["qe"], w["ip"], w["qp"], w["il"],
                             w["ql"], w["l2i"], w["l2q"], acc["l1pw"] & 0xFFFFF,
                             (cyc1 << 16) | (ph1 >> 16), (cyc2 << 16) | (ph2 >> 16))
            dumps.append(dump)
            acc = dict.fromkeys(acc, 0)
            counter = 256
            pending = loop(dump)

        acc["ie"] += chip(t1[0]) * mi1
        acc["qe"] += chip(t1[0]) * mq1
        acc["ip"] += chip(t1[1]) * mi1
        acc["qp"] += chip(t1[1]) * mq1
        acc["il"] += chip(t1[2]) * mi1
        acc["ql"] += chip(t1[2]) * mq1
        if t1[4]:
            s1 = 1 if w1 >= 0 else -1
            s1_valid = True
            acc["l1pw"] += abs(w1)
            w1 = chip(t1[3]) * mq1
        else:
            w1 = lane.wrap_signed(w1 + chip(t1[3]) * mq1, 12)
        if t2[4]:
            h2i, h2q, h2_valid = w2i, w2q, True
            w2i = chip(t2[3]) * mi2
            w2q = chip(t2[3]) * mq2
        else:
            w2i = lane.wrap_signed(w2i + chip(t2[3]) * mi2, 12)
            w2q = lane.wrap_signed(w2q + chip(t2[3]) * mq2, 12)
        if s1_valid and h2_valid:
            acc["l2i"] += s1 * h2i
            acc["l2q"] += s1 * h2q
            s1_valid = h2_valid = False

        ph1 += lane.wrap_signed(rate1, 32)
        cyc1 = (cyc1 + (ph1 >> 32)) & 0xFFFF
        ph1 &= MASK32
        ph2 += lane.wrap_signed(rate2, 32)
        cyc2 = (cyc2 + (ph2 >> 32)) & 0xFFFF
        ph2 &= MASK32
        frac += rate_code
        wstart = epoch = False
        if frac >> 32:
            frac &= MASK32
            state = codegen.step_chip(state)
            wstart = state.wpos == 0
            epoch = state.pchip10 == 0 and state.ca_index == 0

        if counter is not None:
            counter -= 1
            if counter == 0:
                rate1, rate2, rate_code = pending
                counter = None
    return dumps


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_stimulus(scenario, length):
    fast = stimulus.generate(scenario, length).words
    slow = reference_samples(scenario, length)
    bad = np.flatnonzero(fast != slow)
    status = "PASS" if len(bad) == 0 else f"FAIL at sample {bad[0]}"
    print(f"stimulus {scenario.name} {length} samples: {status}")
    return len(bad) == 0


def check_lane(scenario, length):
    scenario.run_length = length
    samples = stimulus.generate(scenario, length)
    gains = engines.LoopGains.from_word(scenario.loop_gains)
    ok = True
    for sat in scenario.satellites:
        rates = (sat.r1, sat.r2, sat.rc)
        fast_lane = lane.Lane(samples, sat.channel, 0, sat.seed_code, sat.seed_chip,
                              sat.seed_pcode, rates, sat.start, length)
        fast = fast_lane.run(engines.LoopEngine(gains, rates))
        slow = reference_lane(samples, sat, length, engines.LoopEngine(gains, rates))
        same = fast == slow
        ok &= same
        print(f"lane {scenario.name} channel {sat.channel}: {len(slow)} dumps, "
              f"{'PASS' if same else 'FAIL'}")
    return ok


def check_tracking(scenario):
    """Lane NCOs against the true signal at every dump after the tenth."""
    samples = stimulus.generate(scenario)
    if scenario.scintillation:
        _, offset = stimulus.scintillation(scenario.seed, scenario.run_length)
    else:
        offset = np.zeros(scenario.run_length, dtype=np.int64)
    ok = True
    for result in sc.run(scenario, samples):
        sat = result.satellite
        seed_chips = ((sat.start - 1) * sat.rc) >> 32
        code = []
        phase1 = []
        phase2 = []
        for dump, state in list(zip(result.dumps, result.dump_states))[10:]:
            n = dump.time
            lane_code = (state.chips << 32) + state.code_frac
            true_code = (n - 1) * sat.rc - (seed_chips << 32)
            code.append((lane_code - true_code) / 2 ** 32)
            true1 = sat.th1 + n * sat.r1 + int(offset[n])
            true2 = sat.th2 + n * sat.r2 + int(stimulus.ratio_77_60(int(offset[n])))
            phase1.append(stimulus.signed32(state.phase1 - true1) * 360 / 2 ** 32)
            phase2.append(stimulus.signed32(state.phase2 - true2) * 360 / 2 ** 32)
        code, phase1, phase2 = (np.abs(np.array(v)) for v in (code, phase1, phase2))
        amplitude = np.mean([abs(d.ip) + abs(d.qp) for d in result.dumps])
        good = code.max() < 0.25 and phase1.max() < 30 and phase2.max() < 45
        ok &= good
        print(f"tracking {scenario.name} channel {sat.channel}: "
              f"code {np.sqrt((code ** 2).mean()):.3f}/{code.max():.3f} chip, "
              f"L1 {np.sqrt((phase1 ** 2).mean()):.1f}/{phase1.max():.1f} deg, "
              f"L2 {np.sqrt((phase2 ** 2).mean()):.1f}/{phase2.max():.1f} deg (rms/max), "
              f"prompt {amplitude:.0f}, {'PASS' if good else 'FAIL'}")
    return ok


def check_slips(scenario):
    """No record before the step and exactly one per channel after it."""
    ok = True
    for result in sc.run(scenario):
        times = [r.time for r in result.slip.records]
        step = scenario.slip_sample
        before = [t for t in times if step is None or t <= step]
        after = [t for t in times if step is not None and t > step]
        clean = [abs(r) for t, r, full in result.slip.residuals
                 if full and (step is None or t <= step)]
        stepped = step is not None and result.satellite.stepped
        good = not before and len(after) == (1 if stepped else 0)
        ok &= good
        print(f"slips {scenario.name} seed {scenario.seed} channel {result.satellite.channel}: "
              f"records at {times}, largest clean residual "
              f"{max(clean, default=0)} against {scenario.slip_threshold}, "
              f"{'PASS' if good else 'FAIL'}")
    return ok


class NcoOnlySlipTest(engines.SlipTest):
    """Geometry-free value from the two NCO phases alone."""

    @staticmethod
    def l2_error(d):
        return 0


def check_slip_form(scenario, extended):
    """The L2 discriminator term is what flags an L1-only slip in the run."""
    samples = stimulus.generate(scenario, extended)
    long_run = replace(scenario, run_length=extended)
    ok = True
    for contract, nco in zip(sc.run(scenario, samples),
                             sc.run(long_run, samples, slip_test=NcoOnlySlipTest)):
        flagged = [r.time for r in contract.slip.records]
        late = [r.time for r in nco.slip.records]
        within = [t for t in late if t <= scenario.run_length]
        good = len(flagged) == (1 if contract.satellite.stepped else 0) and not within
        ok &= good
        print(f"slip form channel {contract.satellite.channel}: contract form flags {flagged}, "
              f"NCO phases alone flag {within} within the run ({late} by sample {extended}), "
              f"{'PASS' if good else 'FAIL'}")
    return ok


def spaced_slip():
    """Stepped satellites of the slip case with two dumps per history entry,
    the spacing that the slip test's form was chosen for."""
    return replace(gen_cases.phase_step("slip", gen_cases.SLIP_PLAN), slip_spacing=2,
                   register_writes=(), slip_threshold=12000, slip_sample=691590,
                   run_length=733500)


def step_only_slip():
    """Slip case up to its register writes, with one slip record per stepped
    channel and none on the unstepped one."""
    return replace(gen_cases.slip(), register_writes=(), run_length=418000)


def sweep_slip_seeds(seeds, clean_length):
    """Slip scenario over other seeds, with a clean run for the noise floor."""
    ok = True
    floor = []
    for seed in seeds:
        clean = spaced_slip()
        clean.seed = seed
        clean.slip_sample = None
        clean.run_length = clean_length
        results = sc.run(clean)
        false = sum(len(r.slip.records) for r in results)
        floor.extend(abs(r) for result in results for _, r, full in result.slip.residuals if full)

        stepped = spaced_slip()
        stepped.seed = seed
        before = 0
        after = []
        for result in sc.run(stepped):
            records = result.slip.records
            before += sum(r.time <= stepped.slip_sample for r in records)
            after.append([engines.wrap_signed(r.words[2], 32) for r in records
                          if r.time > stepped.slip_sample])
        good = false == 0 and before == 0 and all(len(r) == 1 for r in after)
        ok &= good
        print(f"slip seed {seed}: {false} records in {clean_length} clean samples, "
              f"{before} before the step, residuals after it per channel {after}, "
              f"{'PASS' if good else 'FAIL'}")
    floor = np.array(floor)
    print(f"slip noise floor: {len(floor)} residuals with a full history, "
          f"rms {np.sqrt((floor.astype(float) ** 2).mean()):.0f}, largest {floor.max()}")
    return ok


class RestartSlipTest(engines.SlipTest):
    """Earlier form, which restarts the fit after a slip instead of re-levelling."""

    def __call__(self, d):
        entries = len(self.residuals)
        super().__call__(d)
        if len(self.residuals) == entries:
            return
        _, residual, full = self.residuals[-1]
        if full and abs(residual) > self.threshold:
            x = engines.wrap_signed(self.records[-1].words[1], 32)
            self.level = 0
            self.s0 = x
            self.s1 = 31 * x
            self.history[0] = x
            self.wp = 1
            self.count = 1


def check_two_slips(scenario, second, length):
    """Two L1 steps some 20 entries apart are flagged once each."""
    two = replace(scenario, slip_sample=[scenario.slip_sample, second], run_length=length)
    samples = stimulus.generate(two)
    ok = True
    for result, restart in zip(sc.run(two, samples),
                               sc.run(two, samples, slip_test=RestartSlipTest)):
        times = [r.time for r in result.slip.records]
        first = [t for t in times if scenario.slip_sample < t <= second]
        late = [t for t in times if t > second]
        missed = [t for t in (r.time for r in restart.slip.records) if t > second]
        good = len(times) == 2 and len(first) == 1 and len(late) == 1
        ok &= good
        print(f"two slips channel {result.satellite.channel}: steps after {scenario.slip_sample} "
              f"and {second}, records at {times}, restarted fit flags {missed} after the second, "
              f"{'PASS' if good else 'FAIL'}")
    return ok


# ----------------------------------------------------------------------------
# Slip test and filter engine rules at formula level
# ----------------------------------------------------------------------------

class EarlierSlipTest(engines.SlipTest):
    """Constants of the first release: 84104 / 2^16 for 77/60 of d2 and e2p,
    and a prediction scaled by 396 / 2^16."""

    def l2_ratio(self, d2):
        return (d2 * 84104) >> 16

    @staticmethod
    def error_ratio(e2p):
        return (e2p * 84104) >> 16

    @staticmethod
    def prediction(s0, s1):
        return ((s1 * 396) >> 16) - (s0 >> 4)


class EqualSpacingSlipTest(engines.SlipTest):
    """Entry made only when nsum equals SLIP_SPACING."""

    def entry_due(self):
        return self.nsum == self.spacing


class EqualIntervalFilter(engines.FilterEngine):
    """Interval closed only when n equals max(2, STATS_INTERVAL)."""

    def interval_done(self):
        return self.n == self.interval


class PhaseDump:
    """The dump fields that the slip test reads, with no L2 discriminator error."""
    channel = 0
    gen = 0
    l2i = 1
    l2q = 0

    def __init__(self, time, ph1, ph2):
        self.time = time
        self.ph1 = ph1 & MASK32
        self.ph2 = ph2 & MASK32


def geometric_slip(slip_test, minutes):
    """Dump of the first slip record of one satellite in purely geometric
    motion at zero IF, with one dump a millisecond, or None."""
    rate1 = sc.rate_word(4500.0)
    rate2 = sc.rate_word(4500.0 * 60 / 77)
    step1 = 38192 * rate1
    step2 = 38192 * rate2
    mask48 = (1 << 48) - 1
    test = slip_test(10, 0x00010000)
    dump = PhaseDump(0, 0, 0)
    phase1 = phase2 = 0
    for n in range(minutes * 60000 + 1):
        dump.time = n
        dump.ph1 = phase1 >> 16
        dump.ph2 = phase2 >> 16
        test(dump)
        if test.records:
            return n, test
        phase1 = (phase1 + step1) & mask48
        phase2 = (phase2 + step2) & mask48
    return None, test


def check_geometric(minutes=30):
    """No slip in 30 minutes of geometric motion, and a slip at about 15.3
    minutes with the earlier constants."""
    clean, test = geometric_slip(engines.SlipTest, minutes)
    largest = max(abs(r) for _, r, full in test.residuals if full)
    earlier, _ = geometric_slip(EarlierSlipTest, minutes)
    good = clean is None and earlier is not None and 15.0 < earlier / 60000 < 15.6
    print(f"geometric motion {minutes} min: {'no slip' if clean is None else f'slip at dump {clean}'}, "
          f"largest residual {largest}; earlier constants first slip at "
          f"{'none' if earlier is None else f'{earlier / 60000:.2f} min'}, {'PASS' if good else 'FAIL'}")
    return good


def exact_floor(num, den):
    return int(Fraction(num, den).__floor__())


def check_ratios():
    """The 77/60 ratios and the prediction against exact rational arithmetic."""
    rng = random.Random(5)
    ok = True

    # d2 with the carried remainder: the sum of R2 is floor(77 sum(d2) / 60)
    test = engines.SlipTest(1, 0)
    failures = 0
    for run in range(40):
        test.q = 0
        total = 0
        whole = 0
        for _ in range(500):
            d2 = rng.choice((rng.randrange(-2 ** 31, 2 ** 31), rng.randrange(-200, 200),
                             -2 ** 31, 2 ** 31 - 1))
            total += d2
            whole += test.l2_ratio(d2)
            failures += whole != exact_floor(77 * total, 60) or not 0 <= test.q <= 59
    good = failures == 0
    ok &= good
    print(f"R2 of d2 with carried remainder, 20,000 steps: {failures} differences, {'PASS' if good else 'FAIL'}")

    # e2p over its whole range
    failures = sum(engines.SlipTest.error_ratio(e) != exact_floor(77 * e, 60) for e in range(-10430, 10431))
    good = failures == 0
    ok &= good
    print(f"77/60 of e2p, all 20,861 values: {failures} differences, {'PASS' if good else 'FAIL'}")

    # Prediction over the S0 and S1 ranges
    failures = 0
    for _ in range(100000):
        s0 = rng.randrange(-2 ** 39, 2 ** 39)
        s1 = rng.randrange(-2 ** 47, 2 ** 47)
        failures += (engines.SlipTest.prediction(s0, s1)
                     != engines.wrap_signed(exact_floor(33 * s1 - 341 * s0, 5456), 32))
    good = failures == 0
    ok &= good
    print(f"prediction, 100,000 random S0 and S1: {failures} differences, {'PASS' if good else 'FAIL'}")

    # Constant and straight-line entries at any level through the slip test
    # itself, with gf following ph1 alone. The earlier constants must miss.
    for slip_test, must_fit in ((engines.SlipTest, True), (EarlierSlipTest, False)):
        worst = 0
        for _ in range(300):
            slope = rng.choice((0, rng.randrange(-20000, 20000), rng.randrange(-2 ** 24, 2 ** 24)))
            level = rng.randrange(-2 ** 30, 2 ** 30)
            test = slip_test(1, 0xFFFFFFFF)
            test(PhaseDump(0, 0, 0))
            for k in range(1, 41):
                test(PhaseDump(k, level + slope * k, 0))
            worst = max(worst, max(abs(r) for _, r, full in test.residuals if full))
        good = (worst == 0) == must_fit
        ok &= good
        print(f"lines through the fit, {slip_test.__name__}: largest residual {worst}, "
              f"{'PASS' if good else 'FAIL'}")
    return ok


def check_reaches_or_passes():
    """SLIP_SPACING and STATS_INTERVAL lowered below the count close the
    entry or interval at the next dump or sample. The equality rules must not."""
    ok = True
    writes = ((25, engines.REG_SLIP_SPACING, 1),)
    for slip_test, must_close in ((engines.SlipTest, True), (EqualSpacingSlipTest, False)):
        test = slip_test(3, 0, writes=writes)
        for k in range(4):
            test(PhaseDump(10 * k, 1000 * k, 0))
        times = [t for t, _, _ in test.residuals]
        good = (times == [30]) == must_close
        ok &= good
        print(f"SLIP_SPACING 3 lowered to 1 at nsum 2, {slip_test.__name__}: entries at {times}, "
              f"{'PASS' if good else 'FAIL'}")

    gains = engines.FilterGains.from_word(sc.DEFAULT_FILTER_GAINS)
    writes = ((35, engines.REG_STATS_INTERVAL, 2),)
    for filter_engine, must_close in ((engines.FilterEngine, True), (EqualIntervalFilter, False)):
        engine = filter_engine(gains, 4, 0x2, writes=writes)
        for k in range(9):
            engine(engines.HundredHz(0, 0, 10 * k, 5000 * k, 4000 * k, 9000, 7000))
        counts = [(r.time, r.words[0]) for r in engine.records]
        good = (counts == [(40, 4), (60, 2), (80, 2)]) == must_close
        ok &= good
        print(f"STATS_INTERVAL 4 lowered to 2 at n = 3, {filter_engine.__name__}: "
              f"statistics (time, N) {counts}, {'PASS' if good else 'FAIL'}")
    return ok


def check_level_fit():
    """The slip case's unstepped channel, whose entries climb by about 200,000
    a dump, raises no record before the step, and the earlier constants do."""
    case = step_only_slip()
    samples = stimulus.generate(case)
    ok = True
    for result, earlier in zip(sc.run(case, samples), sc.run(case, samples, slip_test=EarlierSlipTest)):
        if result.satellite.stepped:
            continue
        entries = [t for t, _, full in result.slip.residuals if full]
        times = [r.time for r in result.slip.records]
        missed = [r.time for r in earlier.slip.records]
        good = len(entries) > 0 and not times and len(missed) > 0
        ok &= good
        print(f"level fit channel {result.satellite.channel}: {len(entries)} tested entries, records at "
              f"{times}, earlier constants flag {missed}, {'PASS' if good else 'FAIL'}")
    return ok


def unsigned_count(result):
    """Slip test and filter engine fed with the phases of a lane that counts
    carrier cycles by the carry alone. With negative rates on both bands
    every sample then adds one cycle to both counts."""
    sat = result.satellite
    slip = engines.SlipTest(1, 0x00010000)
    for d in result.dumps:
        shift = (d.time - sat.start) << 16
        slip(replace(d, ph1=(d.ph1 + shift) & MASK32, ph2=(d.ph2 + shift) & MASK32))
    return slip


def check_zero_if(scenario):
    """The zero-IF channel with negative rates raises no slip record, and its
    sigma-phi is like that of the same satellite at the positive Doppler.
    Phases counted as in the first release must raise records."""
    twin = replace(scenario, satellites=list(scenario.satellites))
    results = sc.run(scenario)
    ok = True
    for k, result in enumerate(results):
        sat = result.satellite
        if not sat.r1 >> 31:
            continue
        doppler = round(engines.wrap_signed(sat.r1, 32) * sc.SAMPLE_RATE / 2 ** 32)
        twin.satellites[k] = sc.make_satellite(sat.channel, sat.prn, -doppler, sat.a1c, sat.a1p,
                                               sat.a2p, sat.delay, sat.start, zero_if=True)
        mirror = sc.run(twin)[k]
        sigma = [r.words[2] for r in result.filter.records if r.kind == engines.TYPE_STATS]
        mirrored = [r.words[2] for r in mirror.filter.records if r.kind == engines.TYPE_STATS]
        bands = [(w >> 16, w & 0xFFFF, m >> 16, m & 0xFFFF) for w, m in zip(sigma, mirrored)]
        alike = bool(bands) and all(max(a, b) <= 3 * max(1, min(a, b))
                                    for s1, s2, m1, m2 in bands for a, b in ((s1, m1), (s2, m2)))
        entries = [t for t, _, full in result.slip.residuals if full]
        earlier = unsigned_count(result)
        flagged = [r.time for r in earlier.records]
        good = alike and entries and not result.slip.records and len(flagged) == len(entries)
        ok &= good
        print(f"zero IF channel {sat.channel} at {doppler} Hz: sigma-phi L1, L2 {[b[:2] for b in bands]} "
              f"against {[b[2:] for b in bands]} at {-doppler} Hz, "
              f"{len(result.slip.records)} slip records in {len(entries)} tested entries, "
              f"carry-only cycle count flags {len(flagged)}, {'PASS' if good else 'FAIL'}")
    return ok


def main():
    ok = True
    ok &= check_stimulus(gen_cases.workload(), 20000)
    ok &= check_stimulus(gen_cases.slip(), 8000)
    slip = gen_cases.slip()
    slip.slip_sample = 30000
    slip.satellites = slip.satellites[:1]
    ok &= check_stimulus(slip, 32000)
    ok &= check_lane(gen_cases.seed_idle(), 45000)
    far_l2 = gen_cases.seed_idle()
    far_l2.name = "seed_idle with d = -4"
    far_l2.satellites = [sc.make_satellite(0, 12, 1250, 32, 22, 16, -4, 400)]
    ok &= check_lane(far_l2, 24000)
    workload = gen_cases.workload()
    workload.satellites = workload.satellites[1:3]
    ok &= check_lane(workload, 36000)
    ok &= check_ratios()
    ok &= check_reaches_or_passes()
    ok &= check_geometric()
    ok &= check_tracking(gen_cases.workload())
    ok &= check_slips(gen_cases.workload())
    ok &= check_zero_if(gen_cases.workload())
    ok &= check_tracking(gen_cases.workload_ch9())
    ok &= check_slips(gen_cases.workload_ch9())
    ok &= check_slips(step_only_slip())
    ok &= check_level_fit()
    ok &= check_slip_form(step_only_slip(), 460000)

    # Entries of one dump carry about half the step of two-dump entries, so
    # the checks of two steps and of other seeds keep a spacing of 2
    ok &= check_two_slips(spaced_slip(), 691590 + 40 * 10322, 1160000)
    ok &= sweep_slip_seeds(range(2, 8), 1600000)
    print("ALL PASS" if ok else "SOME FAILED")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
