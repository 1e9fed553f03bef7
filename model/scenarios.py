import numpy as np

import sme_model as sm

SEED = 20240611
SEGMENT_CYCLES = 4096
ACCESS_CYCLES = 100
# a register or context access takes about 22 core cycles while the tracker reads no list
BULK_CYCLES = 40
SEGMENT_BUSY = 1000
RECORDS_FROM = 200
RECORDS_UNTIL = 800

STATUS = 0x0180
SLOT_STATUS = 0x0184
SEG_DROPS = 0x0188
RPT_DROPS = 0x018C
SLOT_COUNT = 0x0190
CONTROL = 0x0194


READ_ONLY = (0x0000, STATUS, SLOT_STATUS, SLOT_COUNT)


def seg_a(tag):
    return 0x0100 + 4 * tag


def seg_b(tag):
    return 0x0140 + 4 * tag


def context(index):
    return 0x1000 + 4 * index


# sample sets

class SrsUser:
    def __init__(self, shift, amplitude, delay, paths):
        self.shift = shift
        self.amplitude = amplitude
        self.delay = delay
        self.paths = paths


class PucchUser:
    def __init__(self, prb, shift, amplitude, delay=0.0):
        self.prb = prb
        self.shift = shift
        self.amplitude = amplitude
        self.delay = delay


class SampleSet:
    def __init__(self, name, desc_a, users, noise, shifts=None, tone=False, lines=None, uniform=None):
        self.name = name
        self.desc_a = desc_a
        self.users = users
        self.noise = noise
        self.shifts = shifts
        self.tone = tone
        self.lines = lines
        self.uniform = uniform


def srs_sequence(desc_a, shift, shifts):
    """Cyclically shifted Zadoff-Chu sequence (TS 38.211 5.2.2.1) on its subcarriers."""
    d = sm.decode_a(desc_a)
    length = 12 * d["l_rb"]
    n_zc = sm.ZC_LENGTH[length]
    values = np.zeros(sm.NUM_SUBCARRIERS, dtype=complex)
    for m in range(length):
        k = d["start"] + d["comb"] * m
        if k >= sm.NUM_SUBCARRIERS:
            break
        mp = m % n_zc
        values[k] = np.exp(-1j * np.pi * d["q"] * mp * (mp + 1) / n_zc) * np.exp(2j * np.pi * shift * m / shifts)
    return values


def pucch_sequence(desc_a, prb, shift):
    d = sm.decode_a(desc_a)
    row = sm.PUCCH_PHI[d["group"] % 30]
    values = np.zeros(sm.NUM_SUBCARRIERS, dtype=complex)
    for n in range(12):
        values[12 * prb + n] = np.exp(1j * np.pi * row[n] / 4) * np.exp(2j * np.pi * shift * n / 12)
    return values


def sparse_lines(sample_set, rng):
    """The given subcarriers and one more of the comb on antenna 0 of each partition, every other sample 0."""
    # a few strong lines keep every tap energy small, so that its logarithm shows a change of one unit
    d = sm.decode_a(sample_set.desc_a)
    used = [k for k in range(d["start"], sm.NUM_SUBCARRIERS, d["comb"]) if (k - d["start"]) // d["comb"] < 12 * d["l_rb"]]
    shape = (sm.NUM_PARTITIONS, sm.NUM_ANTENNAS, sm.NUM_SUBCARRIERS)
    sample_i = np.zeros(shape, dtype=np.int64)
    sample_q = np.zeros(shape, dtype=np.int64)
    for part in range(sm.NUM_PARTITIONS):
        others = [k for k in used if k not in sample_set.lines]
        chosen = list(sample_set.lines) + [int(k) for k in rng.choice(others, size=1, replace=False)]
        for k in chosen:
            amplitude = rng.uniform(20000, 32000)
            angle = rng.uniform(0, 2 * np.pi)
            sample_i[part, 0, k] = int(np.floor(amplitude * np.cos(angle) + 0.5))
            sample_q[part, 0, k] = int(np.floor(amplitude * np.sin(angle) + 0.5))
    return sample_i, sample_q


def synthesize(sample_set, rng):
    """(I, Q) int arrays of shape (4, 16, 256)."""
    if sample_set.lines is not None:
        return sparse_lines(sample_set, rng)
    if sample_set.uniform is not None:
        shape = (2, sm.NUM_PARTITIONS, sm.NUM_ANTENNAS, sm.NUM_SUBCARRIERS)
        sample_i, sample_q = rng.integers(-sample_set.uniform, sample_set.uniform + 1, shape, dtype=np.int64)
        return sample_i, sample_q
    antennas = sm.NUM_PARTITIONS * sm.NUM_ANTENNAS
    k = np.arange(sm.NUM_SUBCARRIERS)
    signal = np.zeros((antennas, sm.NUM_SUBCARRIERS), dtype=complex)
    for user in sample_set.users:
        if isinstance(user, SrsUser):
            sequence = srs_sequence(sample_set.desc_a, user.shift, sample_set.shifts)
            paths = user.paths
        else:
            sequence = pucch_sequence(sample_set.desc_a, user.prb, user.shift)
            paths = [(0.0, 1.0)]
        if sample_set.tone:
            gains = np.ones((antennas, 1))
        else:
            gains = None
        for delay, power in paths:
            if gains is None:
                fading = (rng.standard_normal((antennas, 1)) + 1j * rng.standard_normal((antennas, 1))) / np.sqrt(2)
            else:
                fading = gains
            ramp = np.exp(-2j * np.pi * k * (user.delay + delay) / sm.NUM_SUBCARRIERS)
            signal += user.amplitude * np.sqrt(power) * fading * sequence * ramp
    if sample_set.noise:
        signal += sample_set.noise * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    sample_i = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
    sample_q = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)
    shape = (sm.NUM_PARTITIONS, sm.NUM_ANTENNAS, sm.NUM_SUBCARRIERS)
    return sample_i.reshape(shape), sample_q.reshape(shape)


# descriptors of the sample sets
SRS_A = sm.encode_a(0, comb_code=1, start=1, length=10, q=29)
SRS_B = sm.encode_a(0, comb_code=2, start=3, length=5, q=17)
SRS_C = sm.encode_a(0, comb_code=0, start=16, length=16, q=101)
PUCCH_A = sm.encode_a(1, length=8, q=5)
PUCCH_16 = sm.encode_a(1, length=16, q=17)
TONE = sm.encode_a(0, comb_code=0, start=0, length=16, q=1)
# the ZC angle product at subcarriers 23 and 155 (m = 11 and 77, phase 172) lies 16/4096 above a
# rounding step
SPARSE = sm.encode_a(0, comb_code=1, start=1, length=8, q=4)
PUCCH_LEAK = sm.encode_a(1, length=11, q=11, leak=1)

MULTIPATH = [(0.0, 0.6), (2.0, 0.3), (5.0, 0.1)]
SHORT_PATHS = [(0.0, 0.8), (1.0, 0.2)]
LONG_PATHS = [(0.0, 0.5), (3.0, 0.25), (7.0, 0.15), (11.0, 0.1)]


PUCCH_A_LAYOUT = [(0, (0, 6)), (1, (3,)), (2, (0, 3, 6, 9)), (4, (1, 7)), (5, (2,)), (6, (0, 4, 8)), (7, (5, 11))]
PUCCH_16A_LAYOUT = [(p, (0, 3, 6, 9) if p % 4 == 1 else (0, 6) if p % 2 == 0 else (3,)) for p in range(16)]
PUCCH_16B_LAYOUT = [(p, (0, 3, 6, 9)) for p in range(16)]


# one user on a null-tap shift in most PRBs, each with its own timing offset in taps and amplitude
# factor; PRB 4 holds two such users, PRB 5 a user whose peak is off the null taps, and PRB 6 none;
# PRBs 8 to 10 hold a strong user with weak ones beside it, so that only some of the peak's null taps
# are free and the free pattern is not symmetric about the peak
PUCCH_LEAK_USERS = [(0, 0, -0.35, 1.0), (1, 3, 0.4, 1.0), (2, 6, 0.2, 1.0), (3, 9, -0.45, 1.0),
                    (4, 0, 0.3, 1.0), (4, 6, -0.25, 1.0), (5, 1, 0.1, 1.0), (7, 0, 0.45, 1.0),
                    (8, 0, 0.3, 1.0), (8, 3, 0.0, 0.3), (9, 9, -0.4, 1.0), (9, 6, 0.0, 0.3),
                    (10, 3, 0.35, 1.0), (10, 6, 0.0, 0.3), (10, 9, 0.0, 0.3)]


def pucch_leak_users(amplitude):
    return [PucchUser(prb, shift, amplitude * factor, 16 * offset)
            for prb, shift, offset, factor in PUCCH_LEAK_USERS]


def pucch_users(layout, amplitude, rng):
    users = []
    for prb, shifts in layout:
        for shift in shifts:
            users.append(PucchUser(prb, shift, amplitude * float(rng.uniform(0.5, 1.0)), float(rng.uniform(0, 6))))
    return users


def build_sets():
    layout_rng = np.random.default_rng(SEED + 1)
    srs_a = [SrsUser(s, a, d, MULTIPATH) for s, a, d in
             ((0, 4000, 1), (1, 2500, 0), (2, 5000, 2), (4, 3000, 1), (5, 1500, 3), (7, 4500, 0))]
    srs_b = [SrsUser(s, a, d, SHORT_PATHS) for s, a, d in
             ((0, 3000, 0), (1, 2500, 1), (3, 3500, 0), (4, 2000, 1), (6, 3000, 0), (7, 1200, 1),
              (9, 2500, 0), (10, 3500, 1))]
    srs_c = [SrsUser(s, a, d, LONG_PATHS) for s, a, d in
             ((0, 6000, 2), (1, 4000, 0), (2, 5000, 1), (3, 3000, 3))]
    return [
        SampleSet("srs_a0", SRS_A, srs_a, 1500, shifts=8),
        SampleSet("srs_a1", SRS_A, srs_a, 1500, shifts=8),
        SampleSet("srs_b0", SRS_B, srs_b, 1200, shifts=12),
        SampleSet("srs_b1", SRS_B, srs_b, 1200, shifts=12),
        SampleSet("srs_c0", SRS_C, srs_c, 1500, shifts=4),
        SampleSet("pucch_a0", PUCCH_A, pucch_users(PUCCH_A_LAYOUT, 7000, layout_rng), 2500),
        SampleSet("pucch_a1", PUCCH_A, pucch_users(PUCCH_A_LAYOUT, 7000, layout_rng), 2500),
        SampleSet("pucch_16a", PUCCH_16, pucch_users(PUCCH_16A_LAYOUT, 7000, layout_rng), 2500),
        SampleSet("pucch_16b", PUCCH_16, pucch_users(PUCCH_16B_LAYOUT, 7000, layout_rng), 2500),
        SampleSet("tone", TONE, [SrsUser(0, 32767, 9, [(0.0, 1.0)])], 0, shifts=1, tone=True),
        SampleSet("sparse", SPARSE, [], 0, lines=(23, 155)),
        SampleSet("pucch_leak", PUCCH_LEAK, pucch_leak_users(12000), 2200),
        SampleSet("pucch_leak_quiet", PUCCH_LEAK, pucch_leak_users(12000), 0),
        SampleSet("random", 0, [], 0, uniform=20000),
    ]


SETS = build_sets()
SET_INDEX = {s.name: i for i, s in enumerate(SETS)}


def make_samples():
    rng = np.random.default_rng(SEED)
    return [synthesize(s, rng) for s in SETS]


# user contexts matching the sets (software view: cyclic shift to tap order)

SRS_A_STEP = 4095
SRS_B_STEP = 1365
SRS_C_STEP = 4095
PUCCH_STEP = 341


def srs_a_contexts():
    # shifts 0, 7, 6, 4, 3, 1 in tap order; one disabled entry for shift 5
    entries = []
    for cs in (0, 1, 3, 4, 5, 6, 7):
        entries.append(sm.encode_context(cs != 5, cs=cs, pre=1, len_m1=5, ext_max=3))
    return entries


def srs_b_contexts():
    return [sm.encode_context(1, cs=cs, pre=0, len_m1=3, ext_max=1) for cs in (0, 2, 3, 5, 6, 8, 9, 11)]


def srs_c_contexts():
    return [sm.encode_context(1, cs=4 * cs, pre=2, len_m1=7, ext_max=8) for cs in (0, 1, 2, 3)]


def pucch_contexts(layout, length_for=lambda shift: 0):
    entries = []
    for prb, shifts in layout:
        for shift in sorted(shifts, key=lambda s: (12 - s) % 12):
            entries.append(sm.encode_context(1, cs=(12 - shift) % 12, prb=prb, len_m1=length_for(shift)))
    return entries



def pucch_length(shift):
    return 0 if shift % 3 == 0 else 1


# timeline

class Access:
    def __init__(self, kind, address, data=0, mask=0xFFFFFFFF, hsize=2, caught=False, expect=None,
                 misuse=False, choices=None, retry=False, mark=False, other=None, pipelined=False):
        self.kind = kind
        self.address = address
        self.data = data
        self.mask = mask
        self.hsize = hsize
        self.caught = caught
        self.expect = expect
        self.window = None
        self.resp = None
        self.after_caught = False
        self.misuse = misuse
        self.choices = choices
        self.retry = retry
        self.mark = mark
        self.other = other
        self.pipelined = pipelined


BUS_START = 40


class Run:
    def __init__(self, name):
        self.name = name
        self.stream = []
        self.bus = []
        self.ctrl = []
        self.events = []
        self.segments = []
        self.accesses = []
        self.resets = []
        self.last_sample = -1
        self.bus_free = 0
        self.ctrl_time = 0
        self.in_test_mode = False

    # stream thread

    def segment(self, set_name, tag, at=None, fault=0, lost=False, stall_ok=False, after_reset=False,
                undefined=False, slot_ok=False):
        if at is None:
            first = self.last_sample + 1
            follows = True
        else:
            assert at >= self.last_sample + 2, "segment at %d overlaps the previous one" % at
            self.stream.append((0x01, 0, at, 0, 0))
            first = at + 1
            follows = False
        ordinal = len(self.segments)
        self.stream.append((0x10, 0, SET_INDEX[set_name], tag, fault))
        self.last_sample = first + sm.fault_length(fault) - 1
        segment = {"ordinal": ordinal, "set": set_name, "tag": tag, "fault": fault, "first": first,
                   "last": self.last_sample, "follows": follows, "lost": lost, "stall_ok": stall_ok,
                   "after_reset": after_reset, "undefined": undefined, "slot_ok": slot_ok}
        self.segments.append(segment)
        # a cut segment sets its partition's status within a few cycles of its last sample
        settle = RECORDS_FROM if sm.fault_length(fault) == SEGMENT_CYCLES else 20
        self.events.append((self.last_sample + settle, 1, "segment", segment))
        return segment

    def false_starts(self, tag, count, at=None, lost=False, idle_ports=0):
        if at is None:
            first = self.last_sample + 1
            follows = True
        else:
            assert at >= self.last_sample + 2, "false starts at %d overlap the previous segment" % at
            self.stream.append((0x01, 0, at, 0, 0))
            first = at + 1
            follows = False
        self.stream.append((0x11, 0, count, tag, idle_ports))
        self.last_sample = first + 2 * count - 1
        if not lost:
            self.events.append((self.last_sample + RECORDS_FROM, 1, "false_starts", (tag, count, follows, idle_ports)))
        return first

    # bus thread

    def accesses_at(self, at, accesses, spacing=ACCESS_CYCLES):
        # the fabric side sees the core out of reset only some cycles after the bench releases it
        at = max(at, BUS_START)
        assert at >= self.bus_free, "bus group at %d before the bus is free (%d)" % (at, self.bus_free)
        self.bus.append(("wait", at))
        caught = False
        for i, access in enumerate(accesses):
            access.after_caught = caught and not access.caught
            caught = caught or access.caught
            access.window = (at, at + spacing * (i + 1))
            self.bus.append(("access", access))
            self.accesses.append(access)
            self.events.append((at + spacing * i, 0, "access", access))
        self.bus_free = at + spacing * len(accesses)
        return self.bus_free

    # control thread

    def _ctrl_wait(self, at):
        assert at >= self.ctrl_time
        self.ctrl.append((0x01, 0, at, 0, 0))
        self.ctrl_time = at

    def core_reset(self, at, cycles, tready=None):
        # rst_n falls in cycle at. The partitions take it at edge at + 3 in test mode (two top stages) and
        # at + 4 otherwise (the synchronizer's asynchronous clear, two top stages and the local stage). The
        # ports accept samples again from cycle at + cycles + 4 in test mode and at + cycles + 8 otherwise,
        # where the port register rises one cycle after the partition's own ready.
        # A tready value is set by the op before the reset, so rpt_tready takes it at the first edge after
        # rst_n asserts, and the model applies it after the reset has discarded the held records.
        self._ctrl_wait(at)
        accept = at + cycles + (4 if self.in_test_mode else 8)
        if tready is not None:
            self.ctrl.append((0x32, 0, tready, 0, 0))
        self.ctrl.append((0x30, 0, cycles, accept - at, 0))
        self.resets.append(("core", at, at + cycles, at + (3 if self.in_test_mode else 4), accept))
        self.events.append((at, 2, "core_reset", None))
        if tready is not None:
            self.events.append((at, 2, "tready", tready))
        return accept

    def reset_pulse(self, mark, edges, fall_ps, width_ps, start, end):
        # rst_n falls fall_ps after the clk edge that comes edges after the address phase of marked write
        # number mark, which the model places between start and end
        self.ctrl.append((0x35, mark, edges, fall_ps, width_ps))
        self.resets.append(("core", start, end, start, end))
        self.events.append((start, 2, "core_reset", None))

    def test_mode(self, at, value):
        # test mode only moves the reset timing: the synchronizers and the partitions' local reset
        # stage follow rst_n, which then reaches every core flop through the two top stages
        self._ctrl_wait(at)
        self.ctrl.append((0x34, 0, value, 0, 0))
        self.in_test_mode = bool(value)

    def fabric_reset(self, at, fabric_cycles):
        self._ctrl_wait(at)
        self.ctrl.append((0x31, 0, fabric_cycles, 0, 0))
        end = at + int(fabric_cycles * 2.8125) + 20
        self.resets.append(("fabric", at, end, end, end))

    def tready(self, at, value, seed=0, percent=0, model=True):
        self._ctrl_wait(at)
        self.ctrl.append((0x32, 0, value, seed, percent))
        if model:
            self.events.append((at, 2, "tready", value))

    def wait_records(self, count):
        self.ctrl.append((0x02, 0, count, 0, 0))

    def slot(self, at):
        self._ctrl_wait(at)
        self.ctrl.append((0x33, 0, 0, 0, 0))
        self.events.append((at, 2, "slot", at))

    # evaluation

    def evaluate(self, samples):
        engine = sm.Engine()
        self.engine = engine
        for time, _, kind, item in sorted(self.events, key=lambda e: (e[0], e[1])):
            if kind == "segment":
                self._check_segment(item)
                if item["lost"] or item["undefined"]:
                    result = engine.lose_segment()
                else:
                    result = engine.segment(samples[SET_INDEX[item["set"]]], item["tag"], item["fault"],
                                            item["follows"], item["ordinal"], self._refused(item))
                item["outcome"] = "undefined" if item["undefined"] else result["outcome"]
                item["records"] = len(result["records"])
                item["users"] = engine.users(item["tag"]) if result["outcome"] in ("admitted", "refused") else []
            elif kind == "false_starts":
                engine.false_starts(*item)
            elif kind == "access":
                self._apply(engine, item)
            elif kind == "core_reset":
                engine.output = []
                engine.held = []
                engine.core_reset()
            elif kind == "tready":
                engine.set_stall(item == 0)
            elif kind == "slot":
                engine.slot()
        engine.set_stall(False)
        self._check_accesses()
        return engine.delivered

    def _refused(self, segment):
        """Leading samples of a segment offered after a core reset asserts and before the ports accept again."""
        refused = 0
        for kind, start, _, _, accept in self.resets:
            if kind == "core" and start < segment["first"] < accept:
                refused = max(refused, min(accept, segment["last"] + 1) - segment["first"])
        return refused

    def _in_core_reset(self, window):
        for kind, start, end, _, _ in self.resets:
            if kind != "core":
                continue
            if window[0] >= start + 40 and window[1] <= end:
                return True
            if window[0] <= end + 100 and window[1] >= start:
                return None
        return False

    def _apply(self, engine, access):
        if access.kind == "either":
            access.resp = 0 if access.retry else 2
            return
        in_reset = self._in_core_reset(access.window)
        core_domain = access.address != 0x0000
        legal = engine.mapped(access.address) and access.hsize == 2
        if access.caught or (in_reset is None and access.kind != "retry"):
            assert access.caught, "%s: access to %#x not certain near a core reset" % (self.name, access.address)
            access.resp = 2
            if access.kind == "write" and legal:
                self._taint(engine, access.address)
            if access.kind != "write":
                access.mask = 0
            return
        if not legal or (in_reset and core_domain):
            access.resp = 1
            return
        access.resp = 0
        if access.kind == "write" and access.address in READ_ONLY:
            access.resp = 2
        elif access.kind == "write":
            engine.write(access.address, access.data)
        elif access.kind == "split":
            access.data = engine.read(access.address) | engine.read(access.other)
        else:
            value = engine.read(access.address)
            if value is None or value == "X":
                access.mask = 0
                access.data = 0
            else:
                access.data = value
            if access.expect is not None:
                assert access.data == access.expect, "%s: read %#x gives %#x, scenario expects %#x" % (
                    self.name, access.address, access.data, access.expect)

    @staticmethod
    def _taint(engine, address):
        if 0x1000 <= address < 0x1400:
            engine.context[(address - 0x1000) >> 2] = "X"
        elif 0x0100 <= address < 0x0140:
            engine.desc_a[(address - 0x0100) >> 2] = "X"
        elif 0x0140 <= address < 0x0180:
            engine.desc_b[(address - 0x0140) >> 2] = "X"

    def _check_segment(self, segment):
        for kind, start, end, _, accept in self.resets:
            if kind != "core":
                continue
            if segment["lost"]:
                continue
            if segment["after_reset"] and start < segment["first"] <= end + 400:
                # the ports refuse the samples offered before accept, the partitions take the rest, and
                # the taps reach the tracker long after the noise-floor sweep
                continue
            assert not (segment["first"] <= end + 400 and segment["last"] + SEGMENT_BUSY >= start), \
                "%s: segment %d meets a core reset" % (self.name, segment["ordinal"])
        if segment["lost"]:
            # the reset reaches the partitions while the segment is offered, and they accept again only
            # after its antenna 0, so no segment start is seen before the next segment
            hits = [r for r in self.resets if r[0] == "core" and segment["first"] <= r[3] <= segment["last"] - 10
                    and r[4] >= segment["first"] + 256]
            assert hits, "%s: lost segment %d has no core reset after its antenna 0" % (self.name, segment["ordinal"])
            previous = [s for s in self.segments if s["last"] < segment["first"]]
            if previous:
                assert hits[0][1] - previous[-1]["last"] >= 2000

    def _check_accesses(self):
        for access in self.accesses:
            resources = self._resources(access)
            for segment in self.segments:
                if segment["lost"] or "outcome" not in segment:
                    continue
                busy = (segment["first"], segment["last"] + SEGMENT_BUSY)
                status = (segment["first"], segment["last"] + 100)
                counters = (segment["last"] + 100, segment["last"] + RECORDS_UNTIL)
                reads = {("A", segment["tag"]), ("B", segment["tag"])} | {("C", u) for u in segment["users"]}
                clashes = set()
                if access.kind == "write" and self._overlap(access.window, busy):
                    clashes |= resources & reads
                if segment["fault"] and self._overlap(access.window, status):
                    clashes |= resources & {"STATUS"}
                if segment["fault"] and self._overlap(access.window, counters):
                    clashes |= resources & {"SEG_DROPS"}
                if segment["outcome"] in ("admitted", "refused") and self._overlap(access.window, counters):
                    clashes |= resources & {"RPT_DROPS"}
                assert not clashes or access.caught or access.misuse, "%s: access to %#x during segment %d (%s)" % (
                    self.name, access.address, segment["ordinal"], clashes)
            for time, _, kind, _ in self.events:
                if kind == "slot" and access.window[0] - 40 <= time <= access.window[1] + 40:
                    assert not resources & {"STATUS", "SLOT_STATUS", "SLOT_COUNT"}, \
                        "%s: access to %#x meets a slot strobe" % (self.name, access.address)
            for kind, start, end, _, _ in self.resets:
                if kind == "fabric" and access.window[0] <= end and access.window[1] >= start:
                    assert access.caught or access.after_caught or access.window[0] > end, \
                        "%s: access to %#x meets a fabric reset" % (self.name, access.address)
        for time, _, kind, _ in self.events:
            if kind == "slot":
                for segment in self.segments:
                    if (segment["fault"] and not segment["slot_ok"]
                            and segment["first"] <= time <= segment["last"] + SEGMENT_BUSY):
                        raise AssertionError("%s: slot strobe during faulted segment %d" % (self.name, segment["ordinal"]))
            if kind == "tready":
                for segment in self.segments:
                    if segment["stall_ok"] or segment["lost"]:
                        continue
                    if segment["last"] + RECORDS_FROM - 100 <= time <= segment["last"] + RECORDS_UNTIL + 300:
                        raise AssertionError("%s: rpt_tready change during the records of segment %d" % (
                            self.name, segment["ordinal"]))

    @staticmethod
    def _overlap(first, second):
        return first[0] <= second[1] and first[1] >= second[0]

    @classmethod
    def _resources(cls, access):
        if access.other is not None:
            return cls._address_resources(access.address) | cls._address_resources(access.other)
        return cls._address_resources(access.address)

    @staticmethod
    def _address_resources(address):
        if 0x0100 <= address < 0x0140:
            return {("A", (address - 0x0100) >> 2)}
        if 0x0140 <= address < 0x0180:
            return {("B", (address - 0x0140) >> 2)}
        if 0x1000 <= address < 0x1400:
            return {("C", (address - 0x1000) >> 2)}
        names = {STATUS: "STATUS", SLOT_STATUS: "SLOT_STATUS", SEG_DROPS: "SEG_DROPS",
                 RPT_DROPS: "RPT_DROPS", SLOT_COUNT: "SLOT_COUNT", CONTROL: "STATUS"}
        return {names[address]} if address in names else set()


def write(address, data, **options):
    return Access("write", address, data, **options)


def read(address, **options):
    return Access("read", address, **options)


def read_retry(address, **options):
    return Access("retry", address, **options)


def read_either(address, first, second, retry=False, pipelined=False):
    return Access("either", address, choices=(first, second), retry=retry, pipelined=pipelined)


def read_split(address, other):
    return Access("split", address, other=other)


def program(tags_and_descriptors, contexts):
    """Writes of descriptors {tag: (A, B)} and contexts {index: word}."""
    accesses = []
    for tag, (word_a, word_b) in tags_and_descriptors.items():
        accesses.append(write(seg_a(tag), word_a))
        accesses.append(write(seg_b(tag), word_b))
    for index, word in contexts.items():
        accesses.append(write(context(index), word))
    return accesses


def place(base, entries):
    return {base + i: word for i, word in enumerate(entries)}


# context table layout shared by the runs

SRS_A_BASE = 0
SRS_B_BASE = 8
SRS_C_BASE = 16
TONE_BASE = 20
PUCCH_A_BASE = 24
PUCCH_16A_BASE = 40
PUCCH_16B_BASE = 80
EDGE_BASE = 144
TONE_EXT_BASE = 160
COVER_BASE = 176
DENSE_BASE = 208
QUEUE_BASE = 180
SPARE_BASE = 224
LEAK_BASE = 240


def pucch_a_contexts():
    # the last entry sits on PRB 9, beyond N_prb = 8, so it gives no record
    return pucch_contexts(PUCCH_A_LAYOUT, pucch_length) + [sm.encode_context(1, cs=0, prb=9)]


def leak_contexts():
    layout = {}
    for prb, shift, _, _ in PUCCH_LEAK_USERS:
        layout.setdefault(prb, []).append(shift)
    return pucch_contexts(sorted(layout.items()))


def dense_contexts():
    # 48 narrow windows on SRS_A: three per nominal start (pre 3, 1, 0), two entries disabled
    entries = [sm.encode_context(1, cs=0, pre=0, len_m1=1)]
    for cs in range(1, 16):
        entries.append(sm.encode_context(1, cs=cs, pre=3, len_m1=1))
        entries.append(sm.encode_context(1, cs=cs, pre=1, len_m1=0))
        entries.append(sm.encode_context(1, cs=cs, pre=0, len_m1=1))
    entries.append(sm.encode_context(0, cs=15))
    entries.append(sm.encode_context(0, cs=15))
    return entries


def edge_contexts():
    return [
        sm.encode_context(1, cs=0, pre=3, len_m1=7, ext_max=8),
        sm.encode_context(1, cs=1, pre=0, len_m1=3),
        sm.encode_context(1, cs=4, pre=2, len_m1=15),
        sm.encode_context(1, cs=4, pre=0, len_m1=7, ext_max=4),
        sm.encode_context(0, cs=6),
        sm.encode_context(1, cs=8, pre=0, len_m1=7),
        sm.encode_context(1, cs=8, pre=0, len_m1=7),
        sm.encode_context(1, cs=12, pre=3, len_m1=15, ext_max=15),
        sm.encode_context(1, cs=15, pre=0, len_m1=15, ext_max=15),
    ]


def tone_ext_contexts():
    # on the tone, taps 9 + 4j carry no energy; the list is not sorted by start, so that the
    # extension of the first user decides which of the later users get a window
    return [
        sm.encode_context(1, cs=9, pre=2, len_m1=1, ext_max=8),
        sm.encode_context(1, cs=10, pre=0, len_m1=3),
        sm.encode_context(1, cs=9, pre=0, len_m1=3),
        sm.encode_context(1, cs=12, pre=3, len_m1=3),
        sm.encode_context(1, cs=10, pre=2, len_m1=1),
        sm.encode_context(1, cs=15, pre=0, len_m1=3, ext_max=2),
    ]


def queue_contexts():
    # the first user holds taps 0 to 15, the second starts at 16 but a lower start follows it, and eight
    # users that start at taps 8 to 15 lie inside the first window, so of the ten after the first only
    # the last, at 16, gets a window
    inside = [(2, 0), (3, 3), (3, 2), (3, 1), (3, 0), (4, 3), (4, 2), (4, 1)]
    return ([sm.encode_context(1, cs=0, len_m1=15), sm.encode_context(1, cs=4, len_m1=3)]
            + [sm.encode_context(1, cs=cs, pre=pre) for cs, pre in inside]
            + [sm.encode_context(1, cs=4, len_m1=3)])


def cover_contexts():
    # four windows of 16 taps cover the whole period of comb 4
    return [sm.encode_context(1, cs=cs, pre=0, len_m1=15) for cs in range(4)]


CONTEXTS = {
    "srs_a": (SRS_A_BASE, srs_a_contexts()),
    "srs_b": (SRS_B_BASE, srs_b_contexts()),
    "srs_c": (SRS_C_BASE, srs_c_contexts()),
    "tone": (TONE_BASE, [sm.encode_context(1, cs=0, pre=0, len_m1=15)]),
    "pucch_a": (PUCCH_A_BASE, pucch_a_contexts()),
    "pucch_16a": (PUCCH_16A_BASE, pucch_contexts(PUCCH_16A_LAYOUT, pucch_length)),
    "pucch_16b": (PUCCH_16B_BASE, pucch_contexts(PUCCH_16B_LAYOUT, pucch_length)),
    "edge": (EDGE_BASE, edge_contexts()),
    "dense": (DENSE_BASE, dense_contexts()),
    "tone_ext": (TONE_EXT_BASE, tone_ext_contexts()),
    "cover": (COVER_BASE, cover_contexts()),
    "queue": (QUEUE_BASE, queue_contexts()),
    "leak": (LEAK_BASE, leak_contexts()),
}


def users_of(name):
    base, entries = CONTEXTS[name]
    return place(base, entries)


def descriptors(name, count=None):
    """(SEG_A, SEG_B) for a user list on its usual sample set."""
    base, entries = CONTEXTS[name]
    count = len(entries) if count is None else count
    table = {
        "srs_a": (SRS_A, SRS_A_STEP, 8),
        "srs_b": (SRS_B, SRS_B_STEP, 4),
        "srs_c": (SRS_C, SRS_C_STEP, 6),
        "tone": (TONE, 0, 0),
        "pucch_a": (PUCCH_A, PUCCH_STEP, 0),
        "pucch_16a": (PUCCH_16, PUCCH_STEP, 0),
        "pucch_16b": (PUCCH_16, PUCCH_STEP, 0),
        "edge": (SRS_C, SRS_C_STEP, 4),
        "dense": (SRS_A, 2048, 0),
        "tone_ext": (TONE, 1024, 8),
        "cover": (SRS_B, 4095, 0),
        "queue": (TONE, 1024, 0),
        "leak": (PUCCH_LEAK, PUCCH_STEP, 0),
    }
    word_a, step, threshold = table[name]
    return word_a, sm.encode_b(base, count, step, threshold)


def setup(tags, user_lists):
    """Descriptor writes for {tag: list name} and the context writes of the named lists."""
    accesses = program({tag: descriptors(name) for tag, name in tags.items()}, {})
    for name in user_lists:
        accesses += program({}, users_of(name))
    return accesses


# runs

def run_workload():
    # Back-to-back segments on all partitions: SRS to PUCCH at odd (1, 9) and even (4) ordinals,
    # PUCCH to SRS at even (2) and odd (6) ordinals, repeated tags 0, 1, 2 so the histories average,
    # and a full-scale tone. Every context is written before the first sample of the first segment
    # that reads it, and no descriptor is written while the stream runs.
    run = Run("workload")
    tags = {0: "srs_a", 1: "pucch_a", 2: "srs_b", 3: "pucch_16a", 4: "srs_c", 5: "tone"}
    end = run.accesses_at(0, setup(tags, ["srs_a"]))
    run.accesses_at(end, setup({}, ["pucch_a", "srs_b", "srs_c", "tone", "pucch_16a"]))
    order = [("srs_a0", 0), ("pucch_a0", 1), ("srs_b0", 2), ("srs_a1", 0), ("pucch_a1", 1),
             ("pucch_16a", 3), ("srs_c0", 4), ("srs_b1", 2), ("tone", 5), ("pucch_a0", 1)]
    run.segment(*order[0], at=end + 100)
    for set_name, tag in order[1:]:
        run.segment(set_name, tag)
    run.accesses_at(run.last_sample + 1000, [read(SEG_DROPS), read(RPT_DROPS)])
    return run


def run_core_reset():
    # The reset at 18000 falls 3011 cycles into segment 3 (antenna 11) and 5012 cycles after the last
    # sample of segment 2, so segment 2 has produced all its records, which rpt_tready low holds in the
    # report buffer, and segment 3 is lost: the partitions leave reset during antenna 13 and wait for the
    # next antenna 0. Accesses inside the reset end with ERROR; one straddles its assertion and may or
    # may not be applied, so the entry it writes is rewritten before it is read.
    run = Run("core_reset")
    end = run.accesses_at(0, setup({0: "srs_a", 1: "pucch_a"}, ["srs_a", "pucch_a"]))
    run.segment("srs_a0", 0, at=end + 100)
    dropped = run.segment("pucch_a0", 1, fault=sm.fault_word(3, sm.FAULT_GAP, 5, 77))
    run.segment("srs_a1", 0)
    run.segment("srs_b0", 0, lost=True)
    run.accesses_at(dropped["last"] + 1200, [read(SEG_DROPS, expect=1), read(STATUS)])
    run.tready(12300, 0)
    run.accesses_at(17960, [write(context(SPARE_BASE), 0x0001_2345, caught=True)])
    run.core_reset(18000, 400)
    run.accesses_at(18100, [write(seg_a(2), SRS_B), read(0x0000), read(SEG_DROPS)])
    run.accesses_at(18400, [read_retry(seg_a(0))])
    run.tready(18900, 1)
    run.accesses_at(18600, program({0: descriptors("srs_a"), 1: descriptors("pucch_a")}, {}) + [
        read(SEG_DROPS, expect=0), read(SLOT_COUNT, expect=0), read(STATUS, expect=0),
        read(context(SRS_A_BASE + 1)), read(context(SPARE_BASE)),
        write(context(SPARE_BASE), 0x0000_6789), read(context(SPARE_BASE), expect=0x6789)])
    run.segment("srs_a0", 0, at=20000)
    run.segment("pucch_a1", 1)
    last = run.segment("srs_a1", 0)
    end = false_starts_after_reset(run, last["last"] + 2000)
    test_mode_resets(run, end + 1500)
    return run


def false_starts_after_reset(run, at):
    # The reset asserts during a train of false starts on port 0 alone. rst_n falls 9 cycles after the
    # train's first sample, and partition 0 takes it at edge first + 13 with a first flag in stages 1, 3,
    # 5, 7 and 9 of its correlator's flag delay line. Three false starts and a segment follow within one
    # IDFT latency of the release and fill the accumulator's four-entry block queue, so a flag left over
    # from before the reset would cost the segment in partition 0. Its descriptors are the cleared ones
    # (no users), and SEG_DROPS shows whether all four partitions delivered its taps.
    first = run.false_starts(0, 8, at=at, lost=True, idle_ports=0b1110)
    run.core_reset(first + 9, 150)
    run.false_starts(0, 3, at=first + 300)
    after = run.segment("srs_a0", 0, at=run.last_sample + 60, after_reset=True)
    run.accesses_at(after["last"] + RECORDS_UNTIL, [read(SEG_DROPS, expect=0), read(STATUS, expect=0x0909_0909)])
    return after["last"]


def test_mode_resets(run, at):
    # Test mode only moves the reset timing. The one-cycle reset in cycle first + 251 of the first lost
    # segment reaches the partitions at the edge that offers sample 254 of antenna 0, and they accept
    # again from sample 256, so nothing starts before the next segment. The second reset falls in
    # antenna 9 and is held 20 cycles. Descriptors are written again 300 cycles after each reset, when
    # the fabric side has seen it end, and the counters are read after the next segment has closed.
    run.test_mode(at, 1)
    lost = run.segment("srs_a1", 0, at=at + 1000, lost=True)
    reset_at = lost["first"] + 251
    run.core_reset(reset_at, 1)
    run.accesses_at(reset_at + 300, program({0: descriptors("srs_a")}, {}))
    after = run.segment("srs_a0", 0, at=lost["last"] + 200)
    run.accesses_at(after["last"] + 1000, [read(STATUS, expect=0), read(SEG_DROPS, expect=0)])
    lost = run.segment("srs_b0", 0, at=after["last"] + 2000, lost=True)
    reset_at = lost["first"] + 9 * 256 + 100
    run.core_reset(reset_at, 20)
    run.accesses_at(reset_at + 300, program({0: descriptors("srs_a")}, {}))
    after = run.segment("srs_a1", 0, at=lost["last"] + 200)
    run.accesses_at(after["last"] + 1000, [read(STATUS, expect=0), read(SEG_DROPS, expect=0)])


def run_reset_pulse():
    # Core resets of one to three cycles, and one in function mode that covers no clock edge, all shorter
    # than the way from the synchronizer to the partitions, each asserted in antenna 8 of a segment that it
    # loses while samples are offered on every cycle. The first pulse in function mode and both pulses in
    # test mode come while rpt_tready low holds the records of a whole segment before, and rpt_tready rises
    # at the first edge after rst_n asserts, so a held record that leaves before the report logic has been
    # cleared arrives as an extra record. Descriptors are written again after every pulse, and each group
    # ends with a whole segment. The bench checks every smpN_tready and rpt_tvalid from the cycle in which
    # rst_n asserts until the partitions take samples again.
    run = Run("reset_pulse")
    end = run.accesses_at(0, setup({0: "srs_a"}, ["srs_a"]))
    at = end + 100
    for mode, pulses in ((0, ((0, True), (1, False), (2, False), (3, False))), (1, ((1, True), (2, True)))):
        if mode:
            run.test_mode(at - 100, 1)
        for hold, held in pulses:
            if held:
                whole = run.segment("srs_a0", 0, at=at, stall_ok=True)
                run.tready(whole["last"] + 50, 0)
                at = whole["last"] + 200
            lost = run.segment("srs_b0", 0, at=at, lost=True)
            reset_at = lost["first"] + 8 * 256 + 37
            run.core_reset(reset_at, hold, tready=1 if held else None)
            run.accesses_at(reset_at + 300, program({0: descriptors("srs_a")}, {}))
            at = lost["last"] + 200
        after = run.segment("srs_a1", 0, at=at)
        run.accesses_at(after["last"] + 1000, [read(STATUS, expect=0), read(SEG_DROPS, expect=0)])
        at = after["last"] + 200
    first_sample_refused(run, at + 1300)
    crossing_resets(run, max(run.bus_free, run.last_sample + SEGMENT_BUSY) + 100)
    return run


CROSSING_X = 230
CROSSING_Y = 231


def crossing_resets(run, at, falls=(130, 360, 590), edge_counts=range(5, 10)):
    # A read of CONTEXT[y] leaves y's word on the core's read data. A write of CONTEXT[x] follows, with
    # reads of x and y queued behind it, and rst_n falls 5 to 9 clk edges after the write's address
    # phase, for less than one period between two edges or across exactly one edge. Each queued read
    # ends with ERROR or with OKAY and its own data (x old or new), and x then reads old or new for
    # good. x is written again after each pulse, once the fabric side has seen the core leave reset.
    period_ps = 889
    y_word = 0x103D_BD59
    old = 0x0006_BFE6
    run.accesses_at(at, [write(context(CROSSING_Y), y_word), write(context(CROSSING_X), old)])
    at = run.bus_free + 100
    mark = 0
    for edges in edge_counts:
        for fall in falls:
            for width in (period_ps - 60 - fall, period_ps):
                mark += 1
                new = (0x058F_78DE + 0x0101_0101 * mark) & 0xFFFF_FFFF
                run.accesses_at(at, [read(context(CROSSING_Y), expect=y_word)], spacing=BULK_CYCLES)
                run.accesses_at(at + 50, [write(context(CROSSING_X), new, caught=True, mark=True, pipelined=True),
                                          read_either(context(CROSSING_X), old, new, pipelined=True),
                                          read_either(context(CROSSING_Y), y_word, y_word)], spacing=BULK_CYCLES)
                run.reset_pulse(mark, edges, fall, width, at + 50, at + 300)
                run.accesses_at(at + 450, [read_either(context(CROSSING_X), old, new, retry=True),
                                           write(context(CROSSING_X), new)], spacing=BULK_CYCLES)
                old = new
                at += 556


def first_sample_refused(run, at):
    # A core reset between segments in function mode, and the next segment's first sample offered one cycle
    # before the ports accept again, which is the cycle in which the partitions' own ready is already
    # high. The ports refuse it, so each partition opens the segment at subcarrier 1, meets smpN_tlast one
    # subcarrier early and drops the segment with a framing error, which STATUS shows with tag 1. A
    # partition that took the refused sample would measure the segment, and SEG_DROPS would count it unless
    # all four did. The whole segment after it is measured on descriptors written again after the reset.
    run.test_mode(at, 0)
    reset_at = at + 100
    accept = run.core_reset(reset_at, 20)
    refused = run.segment("srs_b0", 1, at=accept - 2, after_reset=True)
    run.accesses_at(reset_at + 300, program({0: descriptors("srs_a")}, {}))
    after = run.segment("srs_a1", 0, at=refused["last"] + 200)
    run.accesses_at(after["last"] + 1000, [read(STATUS, expect=0x1919_1919), read(SEG_DROPS, expect=0)])


def run_fabric_reset():
    # Each fabric reset asserts 10 cycles after its access group starts, while the first access of
    # the group waits for the core handshake, so that access is caught: its read data is not checked
    # and the entry it writes is rewritten. The next access starts in the first cycle after the slave
    # leaves reset and must return its own data. The core keeps streaming and its records are unchanged.
    run = Run("fabric_reset")
    end = run.accesses_at(0, setup({0: "srs_a", 2: "srs_b"}, ["srs_a", "srs_b"]))
    run.segment("srs_a0", 0, at=end + 100)
    run.segment("srs_b0", 2)
    run.segment("srs_a1", 0)
    spare = SPARE_BASE
    run.accesses_at(7000, [write(context(spare), 0x0A0A_0001), write(context(spare + 2), 0x0A0A_0003),
                           read(context(spare), expect=0x0A0A_0001)])
    run.accesses_at(7400, [read(context(SRS_A_BASE), caught=True), read(context(spare + 2), expect=0x0A0A_0003),
                           read(seg_a(0), expect=SRS_A)])
    run.fabric_reset(7410, 4)
    run.accesses_at(8200, [write(context(spare + 1), 0x0B0B_0002, caught=True), read(context(spare)),
                           read(context(spare + 1)), write(context(spare + 1), 0x0C0C_0002),
                           read(context(spare + 1), expect=0x0C0C_0002)])
    run.fabric_reset(8210, 6)
    run.accesses_at(9000, [read(seg_b(2)), read(0x0000), read(context(SRS_B_BASE + 3))])
    return run


STALL_EXACT_FIT = 19


def run_stall():
    # Phase A: rpt_tready falls after the 10th record of segment 0 (a 46-record SRS burst) and rises at
    # 11200, well after the burst, then toggles at random over segment 1; no admission can fail because
    # the buffer never holds more than one burst. Phase B: rpt_tready is low from 23400, after every
    # phase A record has left, until 42400, after the last record of segment 7, so nothing drains:
    # segment 4 (192 PUCCH records) leaves 191 in the buffer and one in the output register, segment 5
    # (192 more) is refused, segment 6 adds its records, segment 7 asks for exactly the free entries.
    run = Run("stall")
    accesses = program({6: descriptors("dense", count=60), 7: (PUCCH_16, sm.encode_b(0, 200, PUCCH_STEP, 0)),
                        5: descriptors("dense", count=STALL_EXACT_FIT)}, users_of("dense"))
    end = run.accesses_at(0, accesses)
    pucch_all = [sm.encode_context(1, cs=cs, prb=prb, len_m1=0) for prb in range(16) for cs in range(12)]
    run.accesses_at(end, program({}, place(0, pucch_all)))
    run.segment("srs_a0", 6, at=5500, stall_ok=True)
    run.segment("srs_a1", 6, stall_ok=True)
    run.segment("srs_a0", 6, stall_ok=True)
    run.segment("srs_a1", 6, stall_ok=True)
    run.wait_records(10)
    run.tready(0, 0, model=False)
    run.tready(11200, 1, model=False)
    run.tready(11300, 2, seed=7, percent=50, model=False)
    run.tready(23300, 1, model=False)
    run.tready(23400, 0)
    run.segment("pucch_16b", 7, at=24700)
    refused = run.segment("pucch_16a", 7)
    run.segment("srs_a0", 6)
    run.segment("srs_a1", 5)
    run.tready(42400, 1)
    run.accesses_at(refused["last"] + 1000, [read(RPT_DROPS, expect=1)])
    run.accesses_at(42600, [read(RPT_DROPS, expect=1), write(RPT_DROPS, 0x1234), read(RPT_DROPS, expect=0)])
    run.segment("srs_a0", 6, at=43000)
    return run


def run_framing():
    # Each faulted segment is followed by a good one. STATUS and SEG_DROPS are read 900 cycles after the
    # faulted segment's last sample, when its partition has aborted and the combiner has counted the drop,
    # and STATUS is cleared through CONTROL long before the next faulted segment starts. Four false starts
    # then fill every accumulator's four-entry block queue within one IDFT latency, and the segment that
    # follows them 60 cycles later must still come out of all four partitions. Five more follow, so that
    # the queue entry of the next segment also counts an odd number of blocks ahead of it.
    run = Run("framing")
    tags = {0: "srs_a", 2: "srs_b", 3: "srs_a", 4: "pucch_a", 5: "srs_b", 6: "srs_a"}
    end = run.accesses_at(0, setup(tags, ["srs_a", "srs_b", "pucch_a"]))
    faults = [(3, "srs_a0", sm.fault_word(1, sm.FAULT_GROUP, 3, 100)),
              (4, "pucch_a0", sm.fault_word(2, sm.FAULT_SKIP, 7, 40)),
              (5, "srs_b0", sm.fault_word(0, sm.FAULT_TLAST, 2, 17)),
              (6, "srs_a1", sm.fault_word(3, sm.FAULT_GAP, 9, 200))]
    goods = [("srs_b0", 2), ("srs_a0", 0), ("srs_a1", 0), ("srs_b1", 2)]
    at = end + 100
    for (tag, set_name, fault), good in zip(faults, goods):
        bad = run.segment(set_name, tag, at=at, fault=fault)
        at = None
        run.segment(*good)
        run.accesses_at(bad["last"] + 900, [read(STATUS), read(SEG_DROPS), write(CONTROL, 1), read(STATUS, expect=0)])
    run.accesses_at(run.last_sample + 1000, [read(SEG_DROPS, expect=4), write(SEG_DROPS, 0), read(SEG_DROPS, expect=0)])

    # false starts ahead of a segment
    for count, set_name in ((4, "srs_a0"), (5, "srs_a1")):
        run.false_starts(0, count, at=run.last_sample + 2000)
        after = run.segment(set_name, 0, at=run.last_sample + 60)
        run.accesses_at(after["last"] + RECORDS_UNTIL, [read(STATUS, expect=0x0909_0909), read(SEG_DROPS, expect=0),
                                                        write(CONTROL, 1)])
    return run


def run_context():
    # Reads of the entries that the tracker of segment 0 is reading, placed during its tap read-out, and
    # writes of spare entries during the tracking of segment 1, can only return or store their own data.
    # Entries of the tag 1 list are changed between segment 0 and segment 2 (both tag 1), outside the
    # window in which either reads them, and tag 0 entries between segments 1 and 3, so segments 2 and 3
    # use the new values for certain.
    run = Run("context")
    end = run.accesses_at(0, setup({0: "srs_a", 1: "pucch_a"}, ["srs_a", "pucch_a"]))
    first = run.segment("pucch_a0", 1, at=end + 100)
    second = run.segment("srs_a0", 0)
    third = run.segment("pucch_a1", 1)
    run.segment("srs_a1", 0)
    base, entries = CONTEXTS["pucch_a"]
    run.accesses_at(first["last"] + 150, [read(context(base + i)) for i in range(8)])
    changed = {base + 1: sm.encode_context(0, cs=6, prb=0),
               base + 3: sm.encode_context(1, cs=0, prb=2, len_m1=2),
               base + 9: sm.encode_context(1, cs=10, prb=5, pre=1, len_m1=2)}
    run.accesses_at(first["last"] + SEGMENT_BUSY + 50,
                    [write(context(i), w) for i, w in changed.items()] + [read(context(i), expect=w) for i, w in changed.items()])
    spare = {SPARE_BASE + i: 0x1357_0000 + 0x111 * i for i in range(6)}
    run.accesses_at(second["last"] + 150, [write(context(i), w) for i, w in spare.items()]
                    + [read(context(i), expect=w) for i, w in spare.items()])
    srs_changed = {SRS_A_BASE + 2: sm.encode_context(1, cs=3, pre=2, len_m1=9, ext_max=0),
                   SRS_A_BASE + 4: sm.encode_context(1, cs=5, pre=0, len_m1=3, ext_max=2)}
    run.accesses_at(second["last"] + SEGMENT_BUSY + 350, [write(context(i), w) for i, w in srs_changed.items()])
    run.accesses_at(third["last"] + 150, [read(context(i), expect=w) for i, w in srs_changed.items()]
                    + [read(context(PUCCH_A_BASE + i)) for i in range(4)])
    return run


def run_pucch16():
    # Sixteen PRBs packed from subcarrier 0. The first two segments measure the noise of every PRB that
    # has a free null tap, and segment 2 measures the SRS noise of tag 5. SEG_B of tags 3 and 5 is then
    # rewritten after segment 2, outside every busy window of either tag, to lists that use all four
    # null-tap shifts in every PRB and that cover the whole SRS period, so segments 3 to 5 take their
    # noise from the noise-floor history (0 for PRBs 1, 5, 9 and 13, which never had a free null tap).
    run = Run("pucch16")
    end = run.accesses_at(0, setup({3: "pucch_16a", 5: "srs_b"}, ["pucch_16a", "srs_b"]))
    run.accesses_at(end, setup({}, ["pucch_16b", "cover"]))
    run.segment("pucch_16a", 3, at=end + 100)
    run.segment("pucch_16b", 3)
    measured = run.segment("srs_b0", 5)
    run.accesses_at(measured["last"] + SEGMENT_BUSY + 10, [write(seg_b(3), descriptors("pucch_16b")[1]),
                                                           write(seg_b(5), descriptors("cover")[1])])
    run.segment("pucch_16b", 3, at=measured["last"] + SEGMENT_BUSY + 250)
    run.segment("pucch_16a", 3)
    run.segment("srs_b1", 5)
    empty_lists(run)
    return run


EMPTY_PUCCH = 0x0006_4001
EMPTY_SRS = 0x000F_0008
EMPTY_BASE = 200


def empty_lists(run):
    # Segments whose lists hold no user still write both histories. Tags 6 and 7 (PUCCH, four PRBs)
    # play a list of count 0 and one of a single disabled entry, tag 8 (SRS, comb 4) a list of count 0,
    # and each then plays a list whose windows cover every noise tap, so its noise is the floor.
    # Tag 9 plays the tone with a list of count 0 and then a user on tap 10 whose extension the profile
    # stops ahead of tap 13, which the tone leaves empty; without that profile it would reach tap 14.
    covering = [sm.encode_context(1, prb=p, len_m1=15) for p in range(4)]
    extended = sm.encode_context(1, cs=10, len_m1=0, ext_max=4)
    first = {6: (EMPTY_PUCCH, sm.encode_b(EMPTY_BASE, 0, PUCCH_STEP, 0)),
             7: (EMPTY_PUCCH, sm.encode_b(EMPTY_BASE + 4, 1, PUCCH_STEP, 0)),
             8: (EMPTY_SRS, sm.encode_b(COVER_BASE, 0, 4095, 0)),
             9: (TONE, sm.encode_b(EMPTY_BASE + 5, 0, 256, 15))}
    second = {6: sm.encode_b(EMPTY_BASE, 4, PUCCH_STEP, 0), 7: sm.encode_b(EMPTY_BASE, 4, PUCCH_STEP, 0),
              8: sm.encode_b(COVER_BASE, 4, 4095, 0), 9: sm.encode_b(EMPTY_BASE + 5, 1, 256, 15)}
    run.accesses_at(run.bus_free, program(first, place(EMPTY_BASE, covering + [0, extended])))
    played = {}
    for tag in first:
        played[tag] = run.segment("tone" if tag == 9 else "random", tag)
    for tag in first:
        run.accesses_at(played[tag]["last"] + SEGMENT_BUSY + 10, [write(seg_b(tag), second[tag])])
    for tag in first:
        run.segment("tone" if tag == 9 else "random", tag)


def run_registers():
    # Register checks while no segment is in flight, then status and counter checks placed around two
    # faulted segments: every STATUS, SLOT_STATUS and SEG_DROPS access and every slot strobe is more than
    # 1000 cycles after the last sample of a faulted segment or before its first sample.
    run = Run("registers")
    accesses = [read(0x0000, expect=sm.ID_VALUE), read(0x0000, hsize=1), write(0x0000, 0),
                read(0x0004), read(0x00FC), read(0x0198), read(0x0200), read(0x0FFC), read(0x1400),
                read(0x2000), read(0xFFFC), write(0x0198, 1), write(0x0800, 1), read(CONTROL, expect=0)]
    for tag in range(16):
        accesses.append(write(seg_a(tag), 0xFE00_0000 | (tag << 17) | (tag << 4) | (tag & 1)))
        accesses.append(write(seg_b(tag), 0x8000_0000 | (tag << 20) | (tag << 8) | (0xF0 - tag)))
    for tag in range(16):
        accesses.append(read(seg_a(tag)))
        accesses.append(read(seg_b(tag)))
    accesses += [write(seg_a(0), 0x1234_5678, hsize=3), write(seg_b(1), 0, hsize=1), read(seg_a(0), hsize=4),
                 read(seg_a(0)), read(seg_b(1)), read(0x0000, expect=sm.ID_VALUE)]
    end = run.accesses_at(0, accesses)
    end = run.accesses_at(end, setup({0: "srs_a", 1: "pucch_a"}, ["srs_a", "pucch_a"]))
    bad = run.segment("srs_a0", 0, at=end + 100, fault=sm.fault_word(2, sm.FAULT_GROUP, 0, 5))
    run.segment("pucch_a0", 1)
    run.slot(bad["last"] + SEGMENT_BUSY + 100)
    run.accesses_at(bad["last"] + SEGMENT_BUSY + 200,
                    [read(SLOT_COUNT, expect=1), read(SLOT_STATUS), read(STATUS, expect=0), read(SEG_DROPS, expect=1),
                     write(SEG_DROPS, 0xFFFF_FFFF), read(SEG_DROPS, expect=0), read(RPT_DROPS, expect=0),
                     write(RPT_DROPS, 0), read(RPT_DROPS, expect=0), write(STATUS, 0xFF),
                     write(SLOT_COUNT, 5), read(SLOT_COUNT, expect=1)])
    bad = run.segment("srs_a1", 0, at=run.last_sample + 2000, fault=sm.fault_word(1, sm.FAULT_TAG, 12, 3))
    run.segment("srs_a0", 0)
    run.accesses_at(bad["last"] + SEGMENT_BUSY + 100,
                    [read(STATUS), write(CONTROL, 0), read(STATUS), read(CONTROL, expect=0), write(CONTROL, 1),
                     read(STATUS, expect=0)])
    run.slot(bad["last"] + SEGMENT_BUSY + 1000)
    run.accesses_at(bad["last"] + SEGMENT_BUSY + 1100, [read(SLOT_COUNT, expect=2), read(SLOT_STATUS, expect=0)])
    slot_boundary(run, max(run.bus_free, run.last_sample + SEGMENT_BUSY) + 100)
    return run


def slot_boundary(run, at):
    # A tag change on port 0 at subcarrier 10 of antenna 2 aborts the segment there, and a slot strobe is
    # sampled d cycles after that sample, for d from -12 to 12. The other ports stay idle and the segment
    # stops at the faulty sample. The event (0x39) must show in exactly one of SLOT_STATUS and STATUS, and
    # each strobe counts once. CONTROL clears STATUS ahead of each segment, so the next strobe also
    # replaces SLOT_STATUS.
    run.accesses_at(at, program({3: (0x000B_0000, 0x0FFF_0000)}, {}))
    at = run.bus_free + 10
    fault = sm.fault_word(0, sm.FAULT_TAG, 2, 10, cut=True)
    strobes = 2
    for offset in range(-12, 13):
        end = run.accesses_at(at, [write(CONTROL, 1)], spacing=BULK_CYCLES)
        segment = run.segment("srs_a0", 3, at=end + 30, fault=fault, slot_ok=True)
        event = segment["last"]
        run.slot(event + offset - 1)
        strobes += 1
        at = run.accesses_at(event + max(offset, 0) + 110,
                             [read_split(SLOT_STATUS, STATUS), read(SLOT_COUNT, expect=strobes)],
                             spacing=BULK_CYCLES) + 10


ROOT_14 = sm.encode_a(0, comb_code=0, start=0, length=14, q=46)
ROOT_5 = sm.encode_a(0, comb_code=1, start=2, length=5, q=237)
ROOT_3 = sm.encode_a(0, comb_code=2, start=5, length=3, q=125)
LENGTH_24 = sm.encode_a(0, comb_code=0, start=16, length=24, q=101)


def run_tracker():
    # Window placement cases on one SRS list (clamped start, truncation at the next user's start, a
    # disabled entry, duplicate placement, extension against the history of the same tag), the reserved
    # comb code, and a PUCCH descriptor with N_prb = 0 and group 31. Tag 15 plays the tone three times
    # on a list whose first user (taps 34 and 35) extends over tap 36 and stops at tap 37, one of the
    # taps 9 + 4j that the tone leaves empty, once the tag has a history (to tap 39 in the first tone
    # segment). Its third user, at 36, loses its window to that extension, the fourth is cut by the
    # fifth, and the fifth, at 38, gets its window from the second tone segment on. Then three SRS roots
    # on data of other descriptors: q = 46 on L_rb 14, and q = 4 N_zc + 1 on L_rb 5 and 3, which the phase
    # formula reduces modulo N_zc. Tag 0 plays the sparse set, whose three strong subcarriers a partition
    # keep the taps weak enough for one unit of the reference angle at subcarrier 23 or 155 to reach
    # the records, and tag 7 repeats SRS_C with the length field at 24, which is taken as L_rb 16.
    # Tag 1 plays the tone on a list in which eight users start inside the first user's window. They get
    # no window and must not take places of the tracker's user queue while they wait for their start,
    # or the last user, which starts right after that window, is fetched too late for it.
    # Descriptors and the first lists are written before the first segment, and the dense list while
    # segments of other lists run.
    run = Run("tracker")
    edge_a, edge_b = descriptors("edge")
    tags = {8: (edge_a, edge_b), 9: (SRS_B | (3 << 2), descriptors("srs_b")[1]),
            10: (sm.encode_a(1, length=0, q=31), descriptors("pucch_a")[1]),
            11: (SRS_C | (31 << 12), descriptors("srs_c")[1]),
            12: (ROOT_14, descriptors("dense")[1]), 13: (ROOT_5, descriptors("srs_b")[1]),
            14: (ROOT_3, descriptors("srs_b")[1]), 15: descriptors("tone_ext"),
            0: (SPARSE, descriptors("srs_a")[1]), 7: (LENGTH_24, descriptors("srs_c")[1]),
            1: descriptors("queue")}
    accesses = program(tags, {})
    for name in ("edge", "srs_b", "pucch_a", "srs_c", "tone_ext", "srs_a", "queue"):
        accesses += program({}, users_of(name))
    end = run.accesses_at(0, accesses)
    run.accesses_at(end, program({}, users_of("dense")))
    run.segment("srs_c0", 8, at=end + 100)
    run.segment("tone", 15)
    run.segment("srs_b0", 9)
    run.segment("srs_c0", 8)
    run.segment("tone", 15)
    run.segment("pucch_a1", 10)
    run.segment("srs_c0", 11)
    run.segment("tone", 15)
    run.segment("srs_a0", 12)
    run.segment("srs_b1", 13)
    run.segment("srs_c0", 14)
    run.segment("sparse", 0)
    run.segment("srs_c0", 7)
    run.segment("tone", 1)
    tracker_lists(run)
    shared_start(run)
    queued_below(run)
    return run


LIST_SRS = 0x000B_0000
LIST_PUCCH = 0x0007_0001
CROWDS = ((0, 14), (4, 16), (7, 15), (12, 20))


def crowd_contexts():
    # one-tap users in order of nominal start, (12 i) div n for user i of n, so that some share a start
    return [sm.encode_context(1, cs=(12 * i) // n, prb=prb) for prb, n in CROWDS for i in range(n)]


def tracker_lists(run):
    # Lists whose users reach the tracker late: entries 0 to 64 hold PRBs of 14, 16, 15 and 20 users
    # (tag 2), and the 191 disabled entries 65 to 255 follow the last of them and precede the first,
    # a user of PRB 0 (tag 3). With cs_step 0 the last crowd user is an SRS user on tap 0, followed by 47
    # disabled entries (tag 4) and by 7 (tag 5). Then six SRS users share tap 0 ahead of one on tap 16
    # (tag 6), and tag 2 plays the PUCCH list of 12 users in each of 16 PRBs with entry 35 disabled,
    # from base 0, 130, 131 and 32, then lists of three users in each row of 16 context indices.
    # The contexts are written while no segment reads any list.
    crowd = crowd_contexts()
    assert len(crowd) == 65
    tags = {2: (LIST_PUCCH, sm.encode_b(0, 65, PUCCH_STEP, 0)), 3: (LIST_PUCCH, sm.encode_b(65, 192, PUCCH_STEP, 0)),
            4: (LIST_SRS, sm.encode_b(64, 48, 0, 0)), 5: (LIST_SRS, sm.encode_b(64, 8, 0, 0)),
            6: (LIST_SRS, sm.encode_b(192, 7, SRS_A_STEP, 0))}
    contexts = place(0, crowd + [0] * 191)
    end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10, program(tags, contexts), spacing=BULK_CYCLES)
    crowded = run.segment("random", 2, at=end + 100)
    last_user = run.segment("random", 3)
    run.segment("random", 4)
    short = run.segment("random", 5)

    shared = [sm.encode_context(1, cs=0, len_m1=1)] * 6 + [sm.encode_context(1, cs=1, len_m1=1)]
    run.accesses_at(last_user["last"] + SEGMENT_BUSY + 10, program({}, place(192, shared)), spacing=BULK_CYCLES)
    run.segment("random", 6)

    full = [sm.encode_context(i != 35, cs=i % 12, prb=i // 12) for i in range(192)]
    end = run.accesses_at(max(crowded["last"], short["last"]) + SEGMENT_BUSY + 10,
                          [write(seg_b(2), sm.encode_b(0, 192, PUCCH_STEP, 0))] + program({}, place(0, full)),
                          spacing=BULK_CYCLES)
    run.segment("random", 2, at=end + 100)

    # the same list from base 130, so that the entries that wait for a queue place and are read again
    # lie past context index 255, from base 131, where each of them is read again in another cycle
    # relative to its first read than from base 130, and from base 32, where they hold context indices
    # 176 to 223
    for base in (130, 131, 32):
        moved = {(base + i) % 256: word for i, word in enumerate(full)}
        end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10,
                              [write(seg_b(2), sm.encode_b(base, 192, PUCCH_STEP, 0))] + program({}, moved),
                              spacing=BULK_CYCLES)
        run.segment("random", 2, at=end + 100)

    # a user with a window at context index 232, the ninth of its group of 16, followed by a user
    # whose window is empty and one that shares its start
    close = [sm.encode_context(1, cs=0), sm.encode_context(1, cs=3), sm.encode_context(1, cs=3)]
    end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10,
                          [write(seg_b(2), sm.encode_b(232, 3, PUCCH_STEP, 0))] + program({}, place(232, close)),
                          spacing=BULK_CYCLES)
    run.segment("random", 2, at=end + 100)

    # In every row of 16 context indices, a user with a window at column 8 is followed by two users
    # that share a start, the first of which gets no window; the other entries are disabled. The
    # record formatter reads the second user's windowed bit from its map while the user before it
    # waits for its record, and the lists from base 0 and 184 give every row a user before it.
    for base in (0, 184):
        rows = {}
        for position in range(192):
            index = (base + position) % 256
            column = index % 16
            if column in (8, 9, 10):
                rows[index] = sm.encode_context(1, cs=0 if column == 8 else 6, prb=position // 16)
            else:
                rows[index] = 0
        end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10,
                              [write(seg_b(2), sm.encode_b(base, 192, PUCCH_STEP, 0))] + program({}, rows),
                              spacing=BULK_CYCLES)
        run.segment("random", 2, at=end + 100)


def shared_start(run):
    # Tag 2 plays a list of one-tap users on 48 distinct taps of PRBs 0 to 3, 100 users of PRB 4 on tap
    # 64 and one of PRB 5 on tap 80, twice, so that the second segment also checks the noise-floor
    # history. By the Window rules of the specification only the last of the users on tap 64 gets a
    # window, and the user on tap 80, entry 148, lies beyond the tracker's 128 result slots. Then entry 108 becomes that user of PRB 5 and the list is
    # cut to 109 entries, which leaves 60 users on tap 64.
    first = [sm.encode_context(1, cs=cs, prb=prb) for prb in range(4) for cs in range(12)]
    crowd = [sm.encode_context(1, cs=0, prb=4)] * 100
    last = sm.encode_context(1, cs=0, prb=5)
    entries = first + crowd + [last]
    tags = {2: (LIST_PUCCH, sm.encode_b(0, len(entries), PUCCH_STEP, 0))}
    end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10, program(tags, place(0, entries)), spacing=BULK_CYCLES)
    run.segment("random", 2, at=end + 100)
    run.segment("random", 2)

    shorter = {2: (LIST_PUCCH, sm.encode_b(0, 109, PUCCH_STEP, 0))}
    end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10, program(shorter, {108: last}), spacing=BULK_CYCLES)
    run.segment("random", 2, at=end + 100)


def queued_below(run):
    # SRS lists on comb code 1 (P = 128) with cs_step 2730, so cs 0, 1 and 2 start at taps 0, 11 and 21.
    # The first user's extension may take the start of a user that follows one with an empty window,
    # and users after it start at or below that start. They leave the tracker's queue without a window,
    # and must not delay the last user, which starts one tap after the first of them (tag 3, twice, so
    # that the second segment extends against the history), or two taps after 20 of them (tag 4).
    first = [sm.encode_context(1, cs=0, len_m1=8, ext_max=7), sm.encode_context(1, cs=1, pre=1, len_m1=15),
             sm.encode_context(1, cs=1, pre=2, len_m1=13), sm.encode_context(1, cs=2, pre=1, len_m1=3),
             sm.encode_context(1, cs=2, pre=2, len_m1=5), sm.encode_context(1, cs=2, pre=1, len_m1=2),
             sm.encode_context(1, cs=2, pre=2, len_m1=1), sm.encode_context(1, cs=2, pre=1, len_m1=5)]
    chain = [sm.encode_context(1, cs=0, len_m1=8, ext_max=7), sm.encode_context(1, cs=1, pre=1, len_m1=3),
             sm.encode_context(1, cs=1, pre=2, len_m1=3)]
    for _ in range(20):
        chain += [sm.encode_context(1, cs=1, len_m1=3), sm.encode_context(1, cs=1, pre=2, len_m1=3)]
    chain += [sm.encode_context(1, cs=1, len_m1=5)]
    assert len(chain) == 44
    tags = {3: (LIST_SRS | 4, sm.encode_b(0, 8, 2730, 3)), 4: (LIST_SRS | 4, sm.encode_b(8, 44, 2730, 3))}
    end = run.accesses_at(run.last_sample + SEGMENT_BUSY + 10, program(tags, place(0, first + chain)),
                          spacing=BULK_CYCLES)
    run.segment("random", 3, at=end + 100)
    run.segment("random", 3)
    run.segment("random", 4)
    run.segment("random", 4)


def run_block_queue():
    # Two false starts move every partition's block queue on by two entries, so that the last block of
    # segment 0 takes entry 1. Two more false starts follow segment 0 at once, and the first block of
    # segment 1 takes entry 0 while that last block still waits. Segment 1 is aborted in partition 0 by
    # a wrong tag at subcarrier 24 of antenna 0, while all four entries are in use. The abort must drop
    # segment 1 alone, and segments 0 and 2 must leave whole.
    run = Run("block_queue")
    end = run.accesses_at(0, setup({0: "srs_a", 2: "srs_b", 4: "srs_c"}, ["srs_a", "srs_b", "srs_c"]))
    run.false_starts(0, 2, at=end + 100)
    run.segment("srs_a0", 0, at=run.last_sample + 1000)
    run.false_starts(0, 2)
    aborted = run.segment("srs_b0", 2, fault=sm.fault_word(0, sm.FAULT_TAG, 0, 24))
    run.segment("srs_a1", 0)
    end = run.accesses_at(aborted["last"] + 900, [read(STATUS), read(SEG_DROPS, expect=1), write(SEG_DROPS, 0),
                                                 write(CONTROL, 1)])

    # Starts that follow a segment's last sample while its last blocks are still on their way to the
    # accumulator, whose abort must not reach that segment through a reused sequence number. Four false
    # starts right after segment 3 meet the queue entry of its antenna 15 and its antenna 14 in the
    # accumulator; nine false starts 100 cycles after segment 4 meet its antenna 15 in the accumulator
    # alone. Segment 6 then follows two false starts after segment 5 and is cut in partition 1 by an idle
    # cycle at subcarrier 5 of antenna 0; the next sample starts a segment again, which its early
    # smp_tlast aborts while segment 5 is still being summed. Every segment that ends whole must leave
    # whole, and only segment 6 is dropped. The sets differ from segment to segment, so that a lost
    # segment shows as a record mismatch.
    run.segment("srs_a0", 0, at=max(end, run.last_sample) + 1000)
    run.false_starts(0, 4)
    run.segment("srs_b0", 2, at=run.last_sample + 60)
    run.false_starts(0, 9, at=run.last_sample + 100)
    run.segment("srs_a1", 0, at=run.last_sample + 60)
    run.false_starts(0, 2)
    run.segment("srs_b1", 2, fault=sm.fault_word(1, sm.FAULT_GAP, 0, 5))
    last = run.segment("srs_c0", 4)
    run.accesses_at(last["last"] + RECORDS_UNTIL, [read(STATUS), read(SEG_DROPS, expect=1), write(CONTROL, 1)])
    return run


def run_leakage():
    # PUCCH users with timing offsets of up to 0.45 tap at a true SINR of 18 to 24 dB, with the leakage
    # correction enabled. The same tag runs twice, so the second segment averages the corrected noise
    # into the noise floor, then once without noise, where the predicted leakage can exceed the
    # measured sum. Tag 7 plays the first set again with the correction off.
    run = Run("leakage")
    leak_a, leak_b = descriptors("leak")
    end = run.accesses_at(0, program({6: (leak_a, leak_b), 7: (leak_a & ~(1 << 25), leak_b)}, users_of("leak")))
    run.segment("pucch_leak", 6, at=end + 100)
    run.segment("pucch_leak", 6)
    run.segment("pucch_leak_quiet", 6)
    run.segment("pucch_leak", 7)
    return run


def run_leak_misuse():
    # Not one of the bench's runs: the bad input of the leakage range check. Descriptor A of tag 8 is
    # rewritten from SRS to PUCCH with the leak bit 1,000 cycles into the tag's segment, which software
    # must never do. The partitions have taken the full-scale tone as SRS, and the tracker takes it as
    # PUCCH with the correction on, so tap energies far above 2^17 reach the correction. The records of
    # such a segment are undefined and none are expected, so the bench stops on the first one.
    run = Run("leak_misuse")
    end = run.accesses_at(0, setup({8: "tone"}, ["tone"]))
    segment = run.segment("tone", 8, at=end + 100, undefined=True)
    run.accesses_at(segment["first"] + 1000, [write(seg_a(8), PUCCH_LEAK, misuse=True)])
    return run


RUNS = [run_workload, run_core_reset, run_fabric_reset, run_stall, run_framing, run_context, run_pucch16,
        run_registers, run_tracker, run_block_queue, run_reset_pulse, run_leakage, run_leak_misuse]
