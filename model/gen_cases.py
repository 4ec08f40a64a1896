#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the scenario and expected-record files
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenario as sc  # noqa: E402
import stimulus  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.path.join(ROOT, "build", "model")


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

# prn, Doppler Hz, A1c, A1p, A2p, L2 delay, options. PRN 11 is at zero IF,
# so both of its carrier rates are negative.
WORKLOAD_PLAN = [
    (3, -4200, 30, 21, 15, 0, {}),
    (7, -3100, 26, 18, 13, 1, {}),
    (11, -3324, 34, 24, 17, -1, {"zero_if": True}),
    (14, -650, 24, 17, 12, 2, {}),
    (18, 400, 32, 22, 16, -2, {}),
    (22, 1500, 28, 20, 14, 3, {}),
    (25, 2650, 36, 25, 18, -3, {}),
    (28, 3700, 26, 18, 13, 1, {}),
    (31, 4800, 30, 21, 15, 0, {}),
]


def tracking(name, plan):
    # Statistics every second 100 Hz sample put the statistics records on
    # dump 30. The run ends after dump 40, so entries 34 to 40 are tested.
    sats = [sc.make_satellite(k, prn, doppler, a1c, a1p, a2p, delay, 200 + 83 * k, **options)
            for k, (prn, doppler, a1c, a1p, a2p, delay, options) in enumerate(plan)]
    return sc.Scenario(name=name, seed=1, satellites=sats, scintillation=True,
                       slip_sample=None, run_length=413500,
                       stats_interval=2, slip_spacing=1)


def workload():
    # Six of the nine satellites at six channels, spread over the Doppler range
    return tracking("workload", [WORKLOAD_PLAN[index] for index in (0, 2, 4, 5, 6, 8)])


def workload_ch9():
    return tracking("workload_ch9", WORKLOAD_PLAN)


def buffer_fill(name, base, run_length):
    # The workload's satellites with statistics every second 100 Hz sample and
    # SLIP_THRESHOLD 0, so that every history entry from dump 34 on makes a
    # slip record, one per channel and dump.
    return sc.Scenario(name=name, seed=base.seed, satellites=base.satellites,
                       scintillation=True, slip_sample=None, run_length=run_length,
                       stats_interval=2, slip_spacing=1, slip_threshold=0)


def record_full():
    # About 110 records pile up behind a stalled host by dump 48
    return buffer_fill("record_full", workload(), 496100)


def record_full_ch9():
    # Nine records a dump fill the buffer at dump 41. The run length of the
    # six-channel case is kept, so that every record that the run receives
    # while the buffer drains is compared.
    return buffer_fill("record_full_ch9", workload_ch9(), 496100)


# Channel, prn, Doppler Hz, A1c, A1p, A2p, L2 delay, earliest start, options
SLIP_PLAN = [
    (0, 5, -2300, 64, 45, 20, 1, 300, {}),
    (2, 19, 3300, 60, 42, 19, -2, 450, {}),
    (4, 9, 800, 62, 44, 20, 0, 380, {}),
    (5, 27, -900, 58, 41, 19, 2, 520, {}),
]

# No L2 Doppler and no phase step. The geometry-free phase ramps by 12 kHz,
# so the entries form a line that reaches about 7 million by dump 34, where
# a fit constant 0.3 % off raises slips.
LEVEL_SATELLITE = (1, 16, 12000, 61, 43, 19, -1, 410, {"l2_doppler": 0, "stepped": False})


def phase_step(name, plan):
    # SLIP_SPACING 0 acts as 1, so the history is full after dump 33. The
    # step comes right after dump 35 of the channels (361,279 to 361,281), so
    # entries 34 and 35 are tested clean. With one dump per entry the loops
    # spread the step over several entries, hence the threshold of 10,000,
    # and the slip records fall on dump 39.
    #
    # From TB 418,000, between dumps 40 and 41, SLIP_THRESHOLD 0 makes a slip
    # record of every entry. SLIP_SPACING 3 holds dumps 41 and 42 in one
    # entry, and SLIP_SPACING 1 written after dump 42 makes dump 43 close it
    # at nsum = 3. Every later dump is an entry of its own, and the record of
    # dump 44 rests on the history word read at dump 43, which a history
    # write enabled at dumps 41 and 42 would have overwritten.
    #
    # STATS_INTERVAL 4 counts the 100 Hz samples of dumps 20, 30 and 40, and
    # STATS_INTERVAL 2 written at TB 418,000 lies below that count, so dump
    # 50 closes the interval with N = 4.
    sats = [sc.make_satellite(*satellite[:8], **satellite[8]) for satellite in plan]
    return sc.Scenario(name=name, seed=1, satellites=sats, scintillation=False,
                       slip_sample=361281, run_length=516700,
                       stats_interval=4, slip_spacing=0, slip_threshold=10000,
                       register_writes=((418000, 0x00F, 3), (418000, 0x006, 0),
                                        (418000, 0x004, 2), (439000, 0x00F, 1)))


def slip():
    # Four stepped channels in both lanes, so a fault tied to one channel
    # number or lane shows in the slip records
    return phase_step("slip", SLIP_PLAN + [LEVEL_SATELLITE])


def slip_ch9():
    # Two more channels, in slots 0 and 1 of the third lane, so that every
    # slot is tested in two of the three lanes
    return phase_step("slip_ch9", SLIP_PLAN + [LEVEL_SATELLITE,
                                                (6, 14, 1900, 61, 43, 20, -1, 340, {}),
                                                (7, 23, -3600, 59, 42, 19, 1, 490, {})])


def seed_idle():
    # The run ends 552 samples after its single record, from dump 20.
    # STATS_INTERVAL 1 acts as 2, so that 100 Hz sample closes no interval.
    sats = [sc.make_satellite(0, 12, 1250, 32, 22, 16, 0, 400)]
    return sc.Scenario(name="seed_idle", seed=3, satellites=sats, scintillation=False,
                       slip_sample=None, run_length=207000,
                       stats_interval=1, slip_spacing=1)


SCENARIOS = {"workload": workload, "record_full": record_full, "slip": slip,
             "seed_idle": seed_idle, "workload_ch9": workload_ch9,
             "record_full_ch9": record_full_ch9, "slip_ch9": slip_ch9}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_case(scenario, records, outdir, options=""):
    command = f"python3 model/gen_cases.py {options}{scenario.name}"
    header = [f"generated by model/gen_cases.py ({command})"]
    sc.write_hex(os.path.join(outdir, f"{scenario.name}.scn.hex"),
                 sc.scenario_words(scenario), header)
    words = [len(records)]
    for record in records:
        words.extend(record)
    sc.write_hex(os.path.join(outdir, f"{scenario.name}.exp.hex"), words, header)


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases scenario files.")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--samples", type=int, default=0,
                        help="also write the first N sample words to build/model/RUN.smp.hex")
    parser.add_argument("--length", type=int, default=0,
                        help="run length in samples for the named scenarios")
    args = parser.parse_args()
    options = f"--length {args.length} " if args.length else ""

    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        began = time.time()
        scenario = SCENARIOS[name]()
        if args.length:
            scenario.run_length = args.length
        samples = stimulus.generate(scenario)
        results = sc.run(scenario, samples)
        records = sc.collect_records(scenario, results)
        write_case(scenario, records, args.out, options)

        # Sample words from TB 0, for comparing a stimulus generator
        if args.samples:
            os.makedirs(SCRATCH, exist_ok=True)
            words = [int(w) for w in samples.words[:args.samples]]
            sc.write_hex(os.path.join(SCRATCH, f"{name}.smp.hex"), words,
                         [f"generated by model/gen_cases.py --samples {args.samples} {name}"], digits=2)
        print(f"{name}: {len(records)} records, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
