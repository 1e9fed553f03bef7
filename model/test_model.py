import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sme_model as sm  # noqa: E402


def run_idft(values, pucch):
    re, im = sm.idft(np.real(values).astype(np.int64), np.imag(values).astype(np.int64), pucch)
    position = sm.TAP_POSITION[pucch]
    return re[:, position] + 1j * im[:, position]


def reference_idft(values, pucch):
    if pucch:
        return (np.fft.ifft(values.reshape(-1, 16, 16), axis=2) * 16).reshape(values.shape)
    return np.fft.ifft(values, axis=1) * 256


def test_idft_exact_on_impulse_and_constant():
    values = np.zeros((3, 256), dtype=complex)
    values[0, 0] = 1000 - 700j
    values[1, :] = -3 + 5j
    values[2, 0] = 2047
    values[2, :] += 1j
    for pucch in (False, True):
        assert np.array_equal(run_idft(values, pucch), np.round(reference_idft(values, pucch)))


def test_idft_close_to_float_on_random_input():
    rng = np.random.default_rng(5)
    values = rng.integers(-2048, 2048, (8, 256)) + 1j * rng.integers(-2048, 2048, (8, 256))
    assert np.abs(run_idft(values, False) - reference_idft(values, False)).max() < 32
    packed = values.copy()
    packed.reshape(8, 16, 16)[:, :, 12:] = 0
    assert np.abs(run_idft(packed, True) - reference_idft(packed, True)).max() < 8


def test_log_known_values():
    cases = {0: 0, 1: 0, 2: 256, 3: 384, 5: 2 * 256 + 64, 256: 2048, 0x1FF: 8 * 256 + 255,
             0x301: 9 * 256 + 128, 1 << 39: 39 * 256, (1 << 40) - 1: 39 * 256 + 255}
    for x, expected in cases.items():
        assert sm.log2q(x) == expected, x


def test_pucch_table():
    assert len(sm.PUCCH_PHI) == 30
    assert all(len(row) == 12 and set(row) <= {-3, -1, 1, 3} for row in sm.PUCCH_PHI)
    assert len(set(sm.PUCCH_PHI)) == 30
    sums = {0: -12, 14: 14, 20: 8, 29: -4}
    for row, expected in sums.items():
        assert sum(sm.PUCCH_PHI[row]) == expected, row


def test_reference_rom_points():
    assert (sm.REF_COS[0], sm.REF_SIN[0]) == (511, 0)
    assert (sm.REF_COS[256], sm.REF_SIN[256]) == (0, 511)
    assert (sm.REF_COS[512], sm.REF_SIN[512]) == (-511, 0)
    assert (sm.REF_COS[128], sm.REF_SIN[128]) == (361, 361)
    assert sm.twiddle(16, 64) == (0, 4096)


def test_zadoff_chu_phase_is_conjugate_of_sequence():
    desc = sm.encode_a(0, comb_code=1, start=1, length=10, q=29)
    n_zc = 113
    for k, point in enumerate(sm.correlator_phases(desc)):
        if point is None:
            continue
        m = ((k - 1) // 2) % n_zc
        turns = (-29 * m * (m + 1) / (2 * n_zc)) % 1
        error = abs(((point[1] / 1024 - turns) + 0.5) % 1 - 0.5)
        assert error <= 0.6 / 1024, k


def test_framer_accepts_a_segment_and_drops_a_bad_one():
    framer = sm.Framer(2)
    events = sm.partition_stream(2, 5, 0)
    assert sum(framer.sample(*e) for e in events) == 1
    assert framer.status == 0
    events = sm.partition_stream(2, 6, sm.fault_word(2, sm.FAULT_GROUP, 4, 9))
    assert sum(framer.sample(*e) if e else framer.idle() or 0 for e in events) == 0
    assert framer.status == 0x6A


def test_false_starts_are_dropped_and_the_next_segment_completes():
    engine = sm.Engine()
    engine.false_starts(7, 3)
    assert engine.status() == 0x79797979
    framer = engine.framers[1]
    assert sum(framer.sample(*e) for e in sm.partition_stream(1, 7, 0)) == 1


def test_segment_without_its_first_sample_is_dropped_with_a_framing_error():
    engine = sm.Engine()
    result = engine.segment(None, 1, refused=1)
    assert result["outcome"] == "lost" and engine.seg_drops == 0
    assert engine.status() == 0x19191919


def test_record_fields_round_trip():
    word = sm.pack_record(200, 9, -3, -8192, 9984, 2047, 1, 1)
    fields = sm.unpack_record(word)
    assert fields == {"user": 200, "tag": 9, "toff": -3, "sinr": -8192, "signal_log": 9984,
                      "noise_log": 2047, "format": 1, "last": 1}


def test_admission_counts_only_the_buffer():
    engine = sm.Engine()
    engine.set_stall(True)
    engine._emit([(0, n) for n in range(200)])
    assert len(engine.output) == 1 and len(engine.held) == 199
    assert engine._admit(57) and not engine._admit(58)
    engine.set_stall(False)
    assert len(engine.delivered) == 200 and engine._admit(256)


def test_root_above_n_zc_gives_the_reduced_root():
    for length, n_zc in ((3, 31), (5, 59)):
        for q in (4 * n_zc + 1, 4 * n_zc + 5, 255):
            large = sm.correlator_phases(sm.encode_a(0, comb_code=1, start=2, length=length, q=q))
            reduced = sm.correlator_phases(sm.encode_a(0, comb_code=1, start=2, length=length, q=q % n_zc))
            assert large == reduced, (length, q)


def test_tone_leaves_every_fourth_tap_from_its_peak_empty():
    # 192 used subcarriers are three quarters of the IDFT, so the tone's leakage vanishes 4j taps away
    import scenarios
    sample_i, sample_q = scenarios.make_samples()[scenarios.SET_INDEX["tone"]]
    taps = np.zeros(256, dtype=np.int64)
    for part in range(sm.NUM_PARTITIONS):
        taps += sm.partition_taps(sample_i[part], sample_q[part], scenarios.TONE)
    assert taps.argmax() == 9
    assert all(taps[(9 + 4 * j) % 256] == 0 for j in range(1, 64))
    assert taps[[34, 35, 36, 38, 39]].min() >= 16


def combined_taps(sample_set, seed):
    import scenarios
    sample_i, sample_q = scenarios.synthesize(sample_set, np.random.default_rng(seed))
    taps = np.zeros(256, dtype=np.int64)
    for part in range(sm.NUM_PARTITIONS):
        taps += sm.partition_taps(sample_i[part], sample_q[part], sample_set.desc_a)
    return [int(v) for v in taps]


def leakage_errors(leak, cases):
    """Reported minus true SINR (1/256 octave) of one user per PRB on a null-tap shift."""
    import scenarios
    errors = []
    for amplitude, noise, offsets, shifts, seed in cases:
        desc_a = sm.encode_a(1, length=len(offsets), q=11, leak=leak)
        users = [scenarios.PucchUser(p, s, amplitude, -16 * tau) for p, (tau, s) in enumerate(zip(offsets, shifts))]
        quiet = [scenarios.PucchUser(u.prb, u.shift, 0.0, u.delay) for u in users]
        energy = combined_taps(scenarios.SampleSet("signal", desc_a, users, noise), seed)
        alone = combined_taps(scenarios.SampleSet("noise", desc_a, quiet, noise), seed)
        engine = sm.Engine()
        engine.desc_a[0] = desc_a
        engine.desc_b[0] = sm.encode_b(0, len(offsets), 341, 0)
        for p, shift in enumerate(shifts):
            engine.context[p] = sm.encode_context(1, cs=(12 - shift) % 12, prb=p)
        result = engine.track(energy, 0)
        for user, record in zip(result["users"], result["records"]):
            base = 16 * user["prb"]
            free = [base + 4 * j for j in range(4) if base + 4 * j != user["window"][0]]
            truth = sm.log2q(user["signal"]) - 256 * np.log2(np.mean([alone[t] for t in free]))
            errors.append((sm.unpack_record(record)["sinr"] - truth, sm.unpack_record(record)["sinr"]))
    return np.array(errors)



def leakage_cases():
    rng = np.random.default_rng(99)
    cases = []
    for amplitude, noise in ((12000, 2500), (14000, 2200), (16000, 2000), (12000, 1800), (16000, 1600),
                             (10000, 2500)):
        for seed in range(100, 112):
            cases.append((amplitude, noise, list(rng.uniform(-0.5, 0.5, 8)), list(rng.choice([0, 3, 6, 9], 8)), seed))
    return cases


def test_leakage_correction_bound():
    # 576 users, one per PRB on a null-tap shift, timing offsets within half a tap
    cases = leakage_cases()
    corrected = leakage_errors(1, cases)
    plain = leakage_errors(0, cases)
    one_octave = 22 * 256 / (10 * np.log10(2))
    two_octaves = 30 * 256 / (10 * np.log10(2))
    true_sinr = corrected[:, 1] - corrected[:, 0]
    low = true_sinr <= one_octave
    high = (true_sinr > one_octave) & (true_sinr <= two_octaves)
    assert np.array_equal(true_sinr, plain[:, 1] - plain[:, 0])
    assert low.sum() > 100 and high.sum() > 100
    assert np.abs(corrected[low, 0]).max() <= 256
    assert np.abs(corrected[high, 0]).max() <= 512
    assert np.abs(plain[low | high, 0]).max() > 768


def test_leakage_weights_are_the_fit():
    deltas = np.linspace(-0.5, 0.5, 1001)

    def kernel(x):
        x = np.asarray(x, dtype=float) % 16
        denominator = np.sin(np.pi * x / 16) ** 2
        return np.where(denominator < 1e-20, 144.0, np.sin(3 * np.pi * x / 4) ** 2 / np.maximum(denominator, 1e-30))

    taps = np.stack([kernel(i - deltas) for i in range(-2, 3)], axis=1)
    for distance, weights in sm.LEAK_WEIGHTS.items():
        fit, *_ = np.linalg.lstsq(taps, kernel(distance - deltas), rcond=None)
        assert tuple(int(v) for v in np.round(fit * (1 << sm.LEAK_SHIFT))) == weights, distance


def test_pucch_tap_energy_stays_below_two_to_the_seventeen():
    # full-scale samples whose product with the reference is real and positive on every used
    # subcarrier, on all 64 antennas, so that the twelve products of each PRB meet at its tap 0
    worst = 0
    for group in (0, 11, 17, 29):
        desc_a = sm.encode_a(1, length=16, q=group)
        sample_i = np.zeros((sm.NUM_ANTENNAS, sm.NUM_SUBCARRIERS), dtype=np.int64)
        sample_q = np.zeros((sm.NUM_ANTENNAS, sm.NUM_SUBCARRIERS), dtype=np.int64)
        for subcarrier, point in enumerate(sm.correlator_phases(desc_a)):
            if point is not None:
                angle = 2 * np.pi * point[1] / 1024
                sample_i[:, subcarrier] = np.clip(np.round(46341 * np.cos(angle)), -32768, 32767)
                sample_q[:, subcarrier] = np.clip(np.round(46341 * np.sin(angle)), -32768, 32767)
        taps = sm.partition_taps(sample_i, sample_q, desc_a)
        worst = max(worst, sm.NUM_PARTITIONS * max(taps))
    assert 70000 < worst < 1 << 17


def tracker_engine(desc_a, desc_b, contexts, tag=0):
    engine = sm.Engine()
    engine.desc_a[tag] = desc_a
    engine.desc_b[tag] = desc_b
    for index, word in contexts.items():
        engine.context[index] = word
    return engine


def test_user_followed_by_disabled_entries_keeps_its_window():
    energy = [1000 + 7 * t for t in range(256)]
    contexts = {255: sm.encode_context(1, cs=0)}
    contexts.update({i: 0 for i in range(47)})
    engine = tracker_engine(sm.encode_a(0, length=16, q=5), sm.encode_b(255, 48, 0, 0), contexts)
    result = engine.track(energy, 0)
    assert len(result["records"]) == 1
    record = sm.unpack_record(result["records"][0])
    noise = sm.log2q(sum(energy[1:])) - sm.log2q(255)
    assert record["user"] == 255 and record["toff"] == 0 and record["last"] == 1
    assert record["signal_log"] == sm.log2q(1000)
    assert record["noise_log"] == noise and record["sinr"] == sm.log2q(1000) - noise


def test_users_sharing_a_start_leave_the_window_to_the_last():
    energy = [500 + 3 * t for t in range(256)]
    contexts = {i: sm.encode_context(1, cs=0, len_m1=1) for i in range(6)}
    contexts[6] = sm.encode_context(1, cs=1, len_m1=1)
    engine = tracker_engine(sm.encode_a(0, length=16, q=5), sm.encode_b(0, 7, 4095, 0), contexts)
    result = engine.track(energy, 0)
    windows = [user["window"] for user in result["users"]]
    assert windows == [None] * 5 + [(0, 1), (16, 17)]
    signals = [sm.unpack_record(r)["signal_log"] for r in result["records"]]
    assert signals == [0] * 5 + [sm.log2q(energy[0] + energy[1]), sm.log2q(energy[16] + energy[17])]


def test_crowded_prb_covers_its_null_taps():
    # 15 one-tap users in PRB 7 in order of nominal start, three pairs on one start
    energy = [200 + t for t in range(256)]
    contexts = {i: sm.encode_context(1, cs=(12 * i) // 15, prb=7) for i in range(15)}
    engine = tracker_engine(sm.encode_a(1, length=16, q=3), sm.encode_b(0, 15, 341, 0), contexts)
    result = engine.track(energy, 0)
    starts = [user["window"][0] if user["window"] else None for user in result["users"]]
    assert starts == [None, 112, 113, 115, 116, None, 117, 119, 120, 121, None, 123, 124, 125, 127]
    records = [sm.unpack_record(r) for r in result["records"]]
    assert all(r["noise_log"] == 0 for r in records)
    assert [r["signal_log"] for r in records] == [0 if s is None else sm.log2q(energy[s]) for s in starts]


def test_segment_without_a_user_updates_both_histories():
    # a list of count 0, and one of a single disabled entry, each followed by a list that covers
    # every noise tap, so that the second segment's noise is the floor written by the first
    first = [300 + 11 * t for t in range(256)]
    second = [900 + 5 * t for t in range(256)]
    contexts = {p: sm.encode_context(1, prb=p, len_m1=15) for p in range(4)}
    contexts[10] = 0
    pucch = sm.encode_a(1, length=4, q=3)
    for empty in (sm.encode_b(0, 0, 341, 0), sm.encode_b(10, 1, 341, 0)):
        engine = tracker_engine(pucch, empty, contexts)
        assert engine.track(first, 0)["records"] == []
        engine.desc_b[0] = sm.encode_b(0, 4, 341, 0)
        records = [sm.unpack_record(r) for r in engine.track(second, 0)["records"]]
        for p, record in enumerate(records):
            floor = sm.log2q(sum(first[16 * p + 4 * m] for m in range(4))) - sm.log2q(4)
            assert record["noise_log"] == floor and record["signal_log"] == sm.log2q(sum(second[16 * p:16 * p + 16]))


def test_profile_of_an_empty_segment_stops_an_extension():
    # the profile falls at tap 7, so the extension of a user on taps 4 and 5 stops after tap 6
    first = [4000] * 7 + [10] * 249
    energy = [1000] * 256
    contexts = {0: sm.encode_context(1, cs=4, len_m1=1, ext_max=6)}
    engine = tracker_engine(sm.encode_a(0, length=16, q=5), sm.encode_b(0, 0, 256, 0), contexts)
    engine.track(first, 0)
    engine.desc_b[0] = sm.encode_b(0, 1, 256, 0)
    result = engine.track(energy, 0)
    assert result["users"][0]["window"] == (4, 6)
    assert sm.unpack_record(result["records"][0])["signal_log"] == sm.log2q(3000)
