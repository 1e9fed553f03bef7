"""Reported against true SINR of corrected PUCCH users on null-tap shifts, by noise level and SINR band."""
import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios  # noqa: E402
import sme_model as sm  # noqa: E402

PRBS = 16
SHIFTS = (0, 3, 6, 9)
CS_STEP = 341
FADING_LIMIT = 1.4
FULL_SCALE = 32767
ONE_DB = 256 / (10 * np.log10(2))
BANDS = (("to 22 dB", -np.inf, 22.0, 256), ("22 to 30 dB", 22.0, 30.0, 512))

# tap energy of one antenna over K for a unit amplitude on the 12 subcarriers
GAIN = (sm.REF_AMP / 2 ** 23) ** 2

# mean power of a Rayleigh gain drawn again above FADING_LIMIT times its rms
FADING_POWER = 1 - FADING_LIMIT ** 2 * np.exp(-FADING_LIMIT ** 2) / (1 - np.exp(-FADING_LIMIT ** 2))


def set_width(width):
    # the model takes IDFT_WIDTH from the RTL package when it is imported, so other widths are set here
    sm.IDFT_WIDTH = width
    sm.CORR_SHIFT = 26 - width
    sm.ENERGY_SHIFT = 2 * width - 6


def kernel(x):
    x = np.asarray(x, dtype=float)
    denominator = np.sin(np.pi * x / 16) ** 2
    return np.where(np.abs(x) < 1e-9, 144.0, np.sin(3 * np.pi * x / 4) ** 2 / np.maximum(denominator, 1e-30))


def rayleigh(rng, count):
    gains = np.zeros(count, dtype=complex)
    pending = np.ones(count, dtype=bool)
    while pending.any():
        draw = (rng.standard_normal(pending.sum()) + 1j * rng.standard_normal(pending.sum())) / np.sqrt(2)
        gains[pending] = draw
        pending[pending] = np.abs(draw) > FADING_LIMIT
    return gains


def quantize(values):
    return np.floor(values.real + 0.5).astype(np.int64), np.floor(values.imag + 0.5).astype(np.int64)


def combined_taps(sample_i, sample_q, desc_a):
    taps = np.zeros(sm.NUM_SUBCARRIERS, dtype=np.int64)
    for part in range(sm.NUM_PARTITIONS):
        rows = slice(part * sm.NUM_ANTENNAS, (part + 1) * sm.NUM_ANTENNAS)
        taps += sm.partition_taps(sample_i[rows], sample_q[rows], desc_a)
    return [int(v) for v in taps]


def synthesize(rng, desc_a, shifts, offsets, amplitudes, noise):
    antennas = sm.NUM_PARTITIONS * sm.NUM_ANTENNAS
    received = np.zeros((antennas, sm.NUM_SUBCARRIERS), dtype=complex)
    alone = np.zeros((antennas, sm.NUM_SUBCARRIERS), dtype=complex)
    for prb in range(PRBS):
        used = np.arange(12 * prb, 12 * prb + 12)
        sequence = scenarios.pucch_sequence(desc_a, prb, shifts[prb])[used]
        ramp = np.exp(2j * np.pi * used * offsets[prb] / 16)

        # a PRB that would clip is drawn again, which leaves the segment as if it had been drawn whole
        for _ in range(1000):
            gains = rayleigh(rng, antennas)[:, None]
            white = noise * (rng.standard_normal((antennas, 12)) + 1j * rng.standard_normal((antennas, 12)))
            values = amplitudes[prb] * gains * sequence * ramp + white
            sample_i, sample_q = quantize(values)
            samples = np.concatenate((sample_i, sample_q))
            if samples.min() >= -FULL_SCALE - 1 and samples.max() <= FULL_SCALE:
                break
        else:
            raise RuntimeError("PRB %d at amplitude %.0f clips on every draw" % (prb, amplitudes[prb]))
        received[:, used] = values
        alone[:, used] = white
    return quantize(received), quantize(alone)


def track(energy, shifts, leak):
    desc_a = sm.encode_a(1, length=PRBS, q=11, leak=leak)
    engine = sm.Engine()
    engine.desc_a[0] = desc_a
    engine.desc_b[0] = sm.encode_b(0, PRBS, CS_STEP, 0)
    for prb, shift in enumerate(shifts):
        engine.context[prb] = sm.encode_context(1, cs=(12 - shift) % 12, prb=prb)
    return engine.track(energy, 0)


def noise_energy(width, noise, seed):
    """Mean tap energy over 64 antennas of noise alone."""
    set_width(width)
    rng = np.random.default_rng(seed)
    desc_a = sm.encode_a(1, length=PRBS, q=11, leak=1)
    antennas = sm.NUM_PARTITIONS * sm.NUM_ANTENNAS
    white = noise * (rng.standard_normal((antennas, 12 * PRBS)) + 1j * rng.standard_normal((antennas, 12 * PRBS)))
    values = np.zeros((antennas, sm.NUM_SUBCARRIERS), dtype=complex)
    values[:, :12 * PRBS] = white
    return float(np.mean(combined_taps(*quantize(values), desc_a)))


def play(task):
    """True SINR (dB) and the errors with and without the correction (1/256 octave), one row a user."""
    width, noise, floor, low, high, headroom, seed = task
    set_width(width)
    rng = np.random.default_rng(seed)
    desc_a = sm.encode_a(1, length=PRBS, q=11, leak=1)
    shifts = [int(s) for s in rng.choice(SHIFTS, PRBS)]
    offsets = rng.uniform(-0.5, 0.5, PRBS)

    # amplitudes for target SINRs over the measured noise energy, which the rounding of each antenna's
    # energy holds well below its analog value at low noise, and capped where most draws would clip
    targets = rng.uniform(low, high, PRBS)
    antennas = sm.NUM_PARTITIONS * sm.NUM_ANTENNAS
    amplitudes = np.sqrt(10 ** (targets / 10) * floor / (antennas * FADING_POWER * GAIN * kernel(offsets)))
    amplitudes = np.minimum(amplitudes, (FULL_SCALE - headroom * noise) / FADING_LIMIT)

    (sample_i, sample_q), (noise_i, noise_q) = synthesize(rng, desc_a, shifts, offsets, amplitudes, noise)
    energy = combined_taps(sample_i, sample_q, desc_a)
    quiet = combined_taps(noise_i, noise_q, desc_a)

    rows = []
    corrected = track(energy, shifts, 1)
    plain = track(energy, shifts, 0)
    for user, record, other in zip(corrected["users"], corrected["records"], plain["records"]):
        base = 16 * user["prb"]
        free = [base + 4 * j for j in range(4) if base + 4 * j != user["window"][0]]
        truth = sm.log2q(user["signal"]) - 256 * np.log2(np.mean([quiet[t] for t in free]))
        rows.append((truth / ONE_DB, sm.unpack_record(record)["sinr"] - truth, sm.unpack_record(other)["sinr"] - truth))
    return rows


def tasks(width, noise, floor, users, low, high, headroom, seed, draw):
    segments = -(-users // PRBS)
    return [(width, noise, floor, low, high, headroom, [seed, width, noise, draw, segment])
            for segment in range(segments)]


def summary(width, noise, rows):
    lines = []
    rows = np.array(rows)
    for name, low, high, bound in BANDS:
        chosen = rows[(rows[:, 0] > low) & (rows[:, 0] <= high)]
        if len(chosen) == 0:
            lines.append("%5d %6d  %-12s %6d" % (width, noise, name, 0))
            continue
        error = np.abs(chosen[:, 1])
        lines.append("%5d %6d  %-12s %6d %6.1f %6.1f %6.0f %6.0f %6.0f %8d %8d %7.2f%%" % (
            width, noise, name, len(chosen), chosen[:, 0].min(), chosen[:, 0].max(), chosen[:, 1].mean(),
            error.max(), np.abs(chosen[:, 2]).max(), (error > 256).sum(), (error > 512).sum(),
            100 * (error <= bound).mean()))
    above = (rows[:, 0] > BANDS[-1][2]).sum()
    if above:
        lines.append("%5d %6d  %-12s %6d" % (width, noise, "above 30 dB", above))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--noise", type=int, nargs="+", default=[1600, 2000, 2500, 3000],
                        help="noise rms in each of I and Q of a sample")
    parser.add_argument("--width", type=int, nargs="+", default=[10, 11, 12, 13, 14], help="IDFT_WIDTH")
    parser.add_argument("--low-users", type=int, default=16000, help="users drawn for 0 to 22 dB")
    parser.add_argument("--high-users", type=int, default=15000, help="users drawn for 22 to 30 dB")
    parser.add_argument("--headroom", type=float, default=1.0,
                        help="noise rms kept free below full scale at the largest fading gain")
    parser.add_argument("--seed", type=int, default=2311)
    parser.add_argument("--workers", type=int, default=6)
    args = parser.parse_args()

    start = time.time()
    print("width  noise  band          users   from     to   mean  worst  plain over_256 over_512  within")
    with multiprocessing.Pool(args.workers) as pool:
        for width in args.width:
            for noise in args.noise:
                floor = noise_energy(width, noise, [args.seed, width, noise])
                work = tasks(width, noise, floor, args.low_users, 0.0, 22.0, args.headroom, args.seed, 0)
                work += tasks(width, noise, floor, args.high_users, 22.0, 30.0, args.headroom, args.seed, 1)
                rows = [row for result in pool.imap(play, work, chunksize=8) for row in result]
                for line in summary(width, noise, rows):
                    print(line, flush=True)
    print("elapsed %.0f s with %d workers" % (time.time() - start, args.workers))


if __name__ == "__main__":
    main()
