# ----------------------------------------------------------------------------
# scenario.py  Scenarios, model run and case files
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import codegen
import engines
import lane
import stimulus

MASK32 = 0xFFFFFFFF
MAGIC = 0x53434E31
HEADER = 32
MAX_WRITES = 6

# ----------------------------------------------------------------------------
# Signal plan
# ----------------------------------------------------------------------------

SAMPLE_RATE = 38.192e6
L1_IF = 4.62e6
L2_IF = 3.60e6
P_CHIP_RATE = 10.23e6
CODE_SPEEDUP = 3.7

DEFAULT_LOOP_GAINS = 0x000B0A0A
DEFAULT_FILTER_GAINS = 0x00000686
DEFAULT_SLIP_THRESHOLD = 0x00010000
DEFAULT_CONTROL = 0x7


def rate_word(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 32) & MASK32


@dataclass
class Satellite:
    channel: int
    prn: int
    a1c: int
    a1p: int
    a2p: int
    r1: int
    r2: int
    rc: int
    delay: int
    th1: int
    th2: int
    start: int
    seed_code: int
    seed_chip: int
    seed_pcode: int
    stepped: bool = True


@dataclass
class Scenario:
    name: str
    seed: int
    satellites: list
    scintillation: bool
    slip_sample: object
    run_length: int
    loop_gains: int = DEFAULT_LOOP_GAINS
    filter_gains: int = DEFAULT_FILTER_GAINS
    stats_interval: int = 6000
    slip_spacing: int = 10
    slip_threshold: int = DEFAULT_SLIP_THRESHOLD
    control: int = DEFAULT_CONTROL
    register_writes: tuple = ()


def make_satellite(channel, prn, doppler, a1c, a1p, a2p, delay, earliest_start,
                   zero_if=False, l2_doppler=None, stepped=True):
    # The L2 Doppler is 60/77 of L1's unless given. At zero IF the carrier
    # rates are the Doppler alone and can be negative.
    if l2_doppler is None:
        l2_doppler = doppler * 60 / 77
    r1 = rate_word((0 if zero_if else L1_IF) + doppler)
    r2 = rate_word((0 if zero_if else L2_IF) + l2_doppler)
    rc = rate_word(CODE_SPEEDUP * (P_CHIP_RATE + doppler / 154))

    # The lane restarts its code NCO fraction at zero, so start where the
    # true generator's fraction is within 1/64 chip of zero.
    start = earliest_start
    while ((start - 1) * rc) & MASK32 >= 1 << 26:
        start += 1

    chips = ((start - 1) * rc) >> 32
    state = codegen.default_state(prn)
    for _ in range(chips):
        state = codegen.step_chip(state)
    seed_code, seed_chip, seed_pcode = codegen.seed_words(state, delay)
    return Satellite(channel=channel, prn=prn, a1c=a1c, a1p=a1p, a2p=a2p,
                     r1=r1, r2=r2, rc=rc, delay=delay,
                     th1=(-start * r1) & MASK32, th2=(-start * r2) & MASK32,
                     start=start, seed_code=seed_code, seed_chip=seed_chip,
                     seed_pcode=seed_pcode, stepped=stepped)


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

@dataclass
class ChannelResult:
    satellite: Satellite
    dumps: list
    dump_states: list
    loop: engines.LoopEngine
    slip: engines.SlipTest
    filter: engines.FilterEngine


def run(scenario, samples=None, gen=0, slip_test=engines.SlipTest):
    if samples is None:
        samples = stimulus.generate(scenario)
    loop_gains = engines.LoopGains.from_word(scenario.loop_gains)
    filter_gains = engines.FilterGains.from_word(scenario.filter_gains)

    results = []
    for sat in scenario.satellites:
        seed_rates = (sat.r1, sat.r2, sat.rc)
        loop = engines.LoopEngine(loop_gains, seed_rates)
        slip = slip_test(scenario.slip_spacing, scenario.slip_threshold,
                         enabled=bool(scenario.control & 4), writes=scenario.register_writes)
        filt = engines.FilterEngine(filter_gains, scenario.stats_interval, scenario.control,
                                    writes=scenario.register_writes)

        def engine(dump, loop=loop, slip=slip):
            slip(dump)
            return loop(dump)

        channel = lane.Lane(samples, sat.channel, gen, sat.seed_code, sat.seed_chip,
                            sat.seed_pcode, seed_rates, sat.start, scenario.run_length)
        dumps = channel.run(engine)
        for sample in loop.samples:
            filt(sample)
        results.append(ChannelResult(sat, dumps, channel.dump_states, loop, slip, filt))
    return results


def collect_records(scenario, results):
    records = []
    for result in results:
        records.extend(result.slip.records)
        records.extend(result.filter.records)
    records = [r for r in records if r.time <= scenario.run_length]
    records.sort(key=lambda r: (r.time, r.channel, r.kind))
    sequence = {}
    tagged = []
    for r in records:
        key = (r.channel, r.kind)
        number = sequence.get(key, 0)
        sequence[key] = number + 1
        tag = ((r.channel & 0xFF) << 24) | ((r.kind & 0xFF) << 16) | (number & 0xFFFF)
        tagged.append((tag,) + r.packed())
    return tagged


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def scenario_words(scenario):
    words = [0] * (HEADER + 20 * len(scenario.satellites))
    words[0] = MAGIC
    words[1] = scenario.seed
    words[2] = len(scenario.satellites)
    words[3] = 1 if scenario.scintillation else 0
    words[4] = MASK32 if scenario.slip_sample is None else scenario.slip_sample
    words[5] = scenario.loop_gains
    words[6] = scenario.filter_gains
    words[7] = scenario.stats_interval
    words[8] = scenario.slip_spacing
    words[9] = scenario.slip_threshold
    words[10] = scenario.control
    words[11] = scenario.run_length
    # Up to six register writes during the run as (TB, address, value),
    # the list ending with a TB of all ones
    writes = list(scenario.register_writes)
    assert len(writes) <= MAX_WRITES
    for k, write in enumerate(writes):
        words[12 + 3 * k:15 + 3 * k] = write
    words[12 + 3 * len(writes)] = MASK32
    for k, sat in enumerate(scenario.satellites):
        base = HEADER + 20 * k
        words[base:base + 19] = [
            sat.channel, sat.prn, sat.a1c, sat.a1p, sat.a2p, sat.r1, sat.r2, sat.rc,
            sat.delay & MASK32, sat.th1, sat.th2, sat.start, sat.r1, sat.r2, sat.rc,
            sat.seed_code, sat.seed_chip, sat.seed_pcode, 0 if sat.stepped else 1,
        ]
    return [w & MASK32 for w in words]


def write_hex(path, words, header, digits=8):
    with open(path, "w") as out:
        for line in header:
            out.write(f"// {line}\n")
        for w in words:
            out.write(f"{w:0{digits}x}\n")
