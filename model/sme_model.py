import math
import re
from pathlib import Path

import numpy as np


def package_parameter(name):
    text = (Path(__file__).resolve().parent.parent / "rtl" / "sme_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise SystemExit("rtl/sme_pkg.sv has no parameter %s" % name)
    return int(match.group(1))


# the datapath precision is set once, in the RTL package
IDFT_WIDTH = package_parameter("IDFT_WIDTH")
REF_AMP = 511
TW_ONE = 4096
CORR_SHIFT = 26 - IDFT_WIDTH
ENERGY_SHIFT = 2 * IDFT_WIDTH - 6

NUM_SUBCARRIERS = 256
NUM_ANTENNAS = 16
NUM_PARTITIONS = 4

ID_VALUE = 0x534D4501
SRS_MAX_USERS = 48
PUCCH_MAX_USERS = 192
BUFFER_DEPTH = 256

# SRS sequence length M = 12 * L_rb and the largest prime below it
ZC_LENGTH = {36: 31, 48: 47, 60: 59, 72: 71, 84: 83, 96: 89, 108: 107, 120: 113,
             132: 131, 144: 139, 156: 151, 168: 167, 180: 179, 192: 191}

# TS 38.211, Table 5.2.2.2-2: phi(0..11) of the length-12 base sequences, rows u = 0..29
PUCCH_PHI = (
    (-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3),
    (-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3),
    (-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3),
    (-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3),
    (-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1),
    (-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3),
    (1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3),
    (-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3),
    (-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1),
    (-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3),
    (-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3),
    (-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3),
    (-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3),
    (-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3),
    (1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3),
    (-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3),
    (-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1),
    (-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3),
    (-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3),
    (-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3),
    (3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3),
    (-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3),
    (-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3),
    (3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3),
    (-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3),
    (-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1),
    (-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1),
    (-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3),
    (1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1),
    (-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3),
)


def round_half_up(x):
    return math.floor(x + 0.5)


def reference_rom():
    cos_rom = [round_half_up(REF_AMP * math.cos(2 * math.pi * theta / 1024)) for theta in range(1024)]
    sin_rom = [round_half_up(REF_AMP * math.sin(2 * math.pi * theta / 1024)) for theta in range(1024)]
    return np.array(cos_rom, dtype=np.int64), np.array(sin_rom, dtype=np.int64)


REF_COS, REF_SIN = reference_rom()


def twiddle(e, size):
    angle = 2 * math.pi * e / size
    return round_half_up(TW_ONE * math.cos(angle)), round_half_up(TW_ONE * math.sin(angle))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2q(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    f = (x >> (e - 8)) & 0xFF if e >= 8 else (x << (8 - e)) & 0xFF
    return e * 256 + f


# leakage weights of the five taps around a PRB's peak, per null-tap distance, in 2^-16
LEAK_SHIFT = 16
LEAK_WEIGHTS = {
    4: (-8454, 216, 1108, 841, -16916),
    8: (-6994, 188, 630, 188, -6994),
    12: (-16916, 841, 1108, 216, -8454),
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# descriptor fields

def decode_a(word):
    comb_code = (word >> 2) & 3
    length = (word >> 12) & 0x1F
    return {
        "format": word & 1,
        "comb_code": comb_code,
        "comb": {0: 1, 1: 2, 2: 4, 3: 4}[comb_code],
        "start": (word >> 4) & 0xFF,
        "l_rb": min(max(length, 3), 16),
        "n_prb": min(max(length, 1), 16),
        "q": (word >> 17) & 0xFF,
        "group": (word >> 17) & 0x1F,
        "leak": (word >> 25) & 1,
    }


def encode_a(fmt, comb_code=0, start=0, length=0, q=0, leak=0, reserved=0):
    return (fmt & 1) | (comb_code & 3) << 2 | (start & 0xFF) << 4 | (length & 0x1F) << 12 \
        | (q & 0xFF) << 17 | (leak & 1) << 25 | (reserved & 0x3F) << 26


def encode_b(base, count, cs_step, ext_thr):
    return (base & 0xFF) | (count & 0xFF) << 8 | (cs_step & 0xFFF) << 16 | (ext_thr & 0xF) << 28


def encode_context(enable, cs=0, prb=0, pre=0, len_m1=0, ext_max=0, reserved=0):
    return (enable & 1) | (cs & 0xF) << 1 | (prb & 0xF) << 5 | (pre & 3) << 9 \
        | (len_m1 & 0xF) << 11 | (ext_max & 0xF) << 15 | (reserved & 0x1FFF) << 19


def decode_context(word):
    return {
        "enable": word & 1,
        "cs": (word >> 1) & 0xF,
        "prb": (word >> 5) & 0xF,
        "pre": (word >> 9) & 3,
        "len_m1": (word >> 11) & 0xF,
        "ext_max": (word >> 15) & 0xF,
    }


# correlator

def correlator_phases(desc_a):
    """Per subcarrier: IDFT point index and reference phase, or None when unused."""
    d = decode_a(desc_a)
    points = []
    if d["format"] == 0:
        m_len = 12 * d["l_rb"]
        n_zc = ZC_LENGTH[m_len]
        scale = (2 ** 22 + n_zc) // (2 * n_zc)
        for k in range(NUM_SUBCARRIERS):
            offset = k - d["start"]
            if offset < 0 or offset % d["comb"] or offset // d["comb"] >= m_len:
                points.append(None)
                continue
            m = (offset // d["comb"]) % n_zc
            phi = (d["q"] * m * (m + 1)) % (2 * n_zc)
            a = (phi * scale + 2048) >> 12
            points.append((k, (1024 - a) % 1024))
    else:
        row = PUCCH_PHI[d["group"] % 30]
        for k in range(NUM_SUBCARRIERS):
            if k >= 12 * d["n_prb"]:
                points.append(None)
                continue
            prb, n = divmod(k, 12)
            points.append((16 * prb + n, (row[n] * 128) % 1024))
    return points


def correlate(sample_i, sample_q, desc_a):
    """sample_i, sample_q: int arrays (antennas, 256). Returns IDFT input (re, im)."""
    antennas = sample_i.shape[0]
    re = np.zeros((antennas, NUM_SUBCARRIERS), dtype=np.int64)
    im = np.zeros((antennas, NUM_SUBCARRIERS), dtype=np.int64)
    used = [(k, p) for k, p in enumerate(correlator_phases(desc_a)) if p is not None]
    if not used:
        return re, im
    sub = np.array([k for k, _ in used])
    point = np.array([p[0] for _, p in used])
    theta = np.array([p[1] for _, p in used])
    c = REF_COS[theta]
    s = REF_SIN[theta]
    x_i = sample_i[:, sub].astype(np.int64)
    x_q = sample_q[:, sub].astype(np.int64)
    half = 1 << (CORR_SHIFT - 1)
    re[:, point] = (x_i * c + x_q * s + half) >> CORR_SHIFT
    im[:, point] = (x_q * c - x_i * s + half) >> CORR_SHIFT
    return re, im


# streaming IDFT, stage by stage

def idft(re, im, pucch):
    re = re.astype(np.int64).copy()
    im = im.astype(np.int64).copy()
    antennas = re.shape[0]
    for pair in range(4):
        size = NUM_SUBCARRIERS >> (2 * pair)
        if pucch and pair < 2:
            continue
        half = size // 2
        quarter = size // 4
        yr = re.reshape(antennas, -1, size)
        yi = im.reshape(antennas, -1, size)

        ar = np.concatenate((yr[..., :half] + yr[..., half:], yr[..., :half] - yr[..., half:]), axis=2)
        ai = np.concatenate((yi[..., :half] + yi[..., half:], yi[..., :half] - yi[..., half:]), axis=2)

        br = np.empty_like(ar)
        bi = np.empty_like(ai)
        for g in (0, 1):
            lo = g * half
            ur, ui = ar[..., lo:lo + quarter], ai[..., lo:lo + quarter]
            vr, vi = ar[..., lo + quarter:lo + half], ai[..., lo + quarter:lo + half]
            if g:
                vr, vi = -vi, vr
            br[..., lo:lo + quarter] = ur + vr
            bi[..., lo:lo + quarter] = ui + vi
            br[..., lo + quarter:lo + half] = ur - vr
            bi[..., lo + quarter:lo + half] = ui - vi

        if pair < 3:
            tc = np.empty(size, dtype=np.int64)
            ts = np.empty(size, dtype=np.int64)
            for g in (0, 1):
                for g2 in (0, 1):
                    for n3 in range(quarter):
                        tc[g * half + g2 * quarter + n3], ts[g * half + g2 * quarter + n3] = \
                            twiddle(n3 * (g + 2 * g2), size)
            out_r = (br * tc - bi * ts + 2048) >> 12
            out_i = (br * ts + bi * tc + 2048) >> 12
            br, bi = out_r, out_i

        re = br.reshape(antennas, NUM_SUBCARRIERS)
        im = bi.reshape(antennas, NUM_SUBCARRIERS)
    return re, im


def tap_position(pucch):
    """Output position holding each tap t."""
    if pucch:
        return np.array([(t & 0xF0) | bit_reverse(t & 0xF, 4) for t in range(NUM_SUBCARRIERS)])
    return np.array([bit_reverse(t, 8) for t in range(NUM_SUBCARRIERS)])


TAP_POSITION = {False: tap_position(False), True: tap_position(True)}


def tap_energy(re, im):
    return (re * re + im * im + (1 << (ENERGY_SHIFT - 1))) >> ENERGY_SHIFT


def partition_taps(sample_i, sample_q, desc_a):
    """Accumulated tap energies (natural order) of one partition's 16 antennas."""
    pucch = bool(desc_a & 1)
    re, im = correlate(sample_i, sample_q, desc_a)
    re, im = idft(re, im, pucch)
    energy = tap_energy(re, im)
    assert energy.max() < (1 << 28)
    taps = energy[:, TAP_POSITION[pucch]].sum(axis=0)
    assert taps.max() < (1 << 32)
    return [int(v) for v in taps]


# framing

class Framer:
    def __init__(self, part_id):
        self.part_id = part_id
        self.reset()

    def reset(self):
        self.in_segment = False
        self.boundary = True
        self.antenna = 0
        self.subcarrier = 0
        self.tag = 0
        self.status = 0

    def clear_status(self):
        self.status = 0

    def _abort(self, flags):
        self.status |= flags | 0x08
        self.status = (self.status & 0x0F) | (self.tag << 4)
        self.in_segment = False

    def idle(self):
        if self.in_segment:
            self._abort(0x01)
        self.boundary = True

    def sample(self, antenna_bits, tag, last):
        """Returns True when this sample completes a segment."""
        complete = False
        start = (antenna_bits & 0xF) == 0 and self.boundary
        if self.in_segment and not start:
            flags = 0
            if (antenna_bits >> 4) != self.part_id:
                flags |= 0x02
            if (antenna_bits & 0xF) != self.antenna or tag != self.tag or last != (self.subcarrier == 255):
                flags |= 0x01
            if flags:
                self._abort(flags)
            else:
                self.subcarrier += 1
                if self.subcarrier == 256:
                    self.subcarrier = 0
                    self.antenna += 1
                    if self.antenna == 16:
                        self.in_segment = False
                        complete = True
        elif start:
            if self.in_segment:
                self._abort(0x01)
            self.tag = tag
            self.in_segment = True
            self.antenna = 0
            self.subcarrier = 1
            flags = 0
            if (antenna_bits >> 4) != self.part_id:
                flags |= 0x02
            if last:
                flags |= 0x01
            if flags:
                self._abort(flags)
        self.boundary = last
        return complete


FAULT_NONE, FAULT_SKIP, FAULT_GROUP, FAULT_TAG, FAULT_TLAST, FAULT_GAP = range(6)


def fault_word(part=0, kind=FAULT_NONE, antenna=0, subcarrier=0, cut=False):
    return (part & 3) | (kind & 7) << 2 | (antenna & 0xF) << 5 | (subcarrier & 0xFF) << 9 | int(cut) << 17


def fault_length(word):
    """Stream cycles of a SEGMENT op: a cut segment ends at its faulty sample."""
    _, _, antenna, subcarrier = decode_fault(word)
    return 256 * antenna + subcarrier + 1 if word >> 17 & 1 else 4096


def decode_fault(word):
    return word & 3, (word >> 2) & 7, (word >> 5) & 0xF, (word >> 9) & 0xFF


def partition_stream(part, tag, fault):
    """Cycle by cycle events of one partition for one SEGMENT op: None = idle, else (antenna bits, tag, last)."""
    fault_part, kind, fault_antenna, fault_subcarrier = decode_fault(fault)
    if fault >> 17 & 1:
        if part != fault_part:
            return []
        return partition_stream(part, tag, fault & 0x1FFFF)[:fault_length(fault)]
    events = []
    skipped = False
    for antenna in range(16):
        for k in range(256):
            event = ((part << 4) | antenna, tag, k == 255)
            if kind != FAULT_NONE and part == fault_part and antenna == fault_antenna and k == fault_subcarrier:
                if kind == FAULT_SKIP:
                    skipped = True
                    continue
                if kind == FAULT_GROUP:
                    event = ((((part + 1) % 4) << 4) | antenna, tag, k == 255)
                elif kind == FAULT_TAG:
                    event = ((part << 4) | antenna, (tag + 1) % 16, k == 255)
                elif kind == FAULT_TLAST:
                    event = ((part << 4) | antenna, tag, True)
                elif kind == FAULT_GAP:
                    event = None
            events.append(event)
    if skipped:
        events.append(None)
    return events


# top

def pack_record(user, tag, toff, sinr, signal_log, noise_log, fmt, last):
    return ((user & 0xFF) << 56 | (tag & 0xF) << 52 | (toff & 0xFF) << 44 | (sinr & 0x3FFF) << 30
            | (signal_log & 0x3FFF) << 16 | (noise_log & 0x3FFF) << 2 | (fmt & 1) << 1 | (last & 1))


def unpack_record(word):
    return {
        "user": word >> 56 & 0xFF,
        "tag": word >> 52 & 0xF,
        "toff": to_signed(word >> 44, 8),
        "sinr": to_signed(word >> 30, 14),
        "signal_log": word >> 16 & 0x3FFF,
        "noise_log": word >> 2 & 0x3FFF,
        "format": word >> 1 & 1,
        "last": word & 1,
    }


def leakage(energy, covered, prb):
    """Predicted leakage on the free null taps of a PRB and the weight sum, both in units of 2^-16."""
    base = 16 * prb
    owned = [t for t in range(base, base + 16) if covered[t]]
    if not owned:
        return 0, 0
    peak = max(owned, key=lambda t: (energy[t], -t))
    offset = peak - base
    if offset % 4:
        return 0, 0
    near = [energy[base + (offset + i) % 16] for i in range(-2, 3)]
    leak = 0
    weight = 0
    for distance, weights in LEAK_WEIGHTS.items():
        if not covered[base + (offset + distance) % 16]:
            leak += sum(w * e for w, e in zip(weights, near))
            weight += sum(weights)
    return leak, weight


class Engine:
    """Transaction-level model of sme: segments in, records and register values out."""

    def __init__(self):
        self.context = [None] * 256
        self.pdp = [[0] * 256 for _ in range(16)]
        self.delivered = []
        self.stalled = False
        self.core_reset()

    # resets and strobes

    def core_reset(self):
        self.desc_a = [0] * 16
        self.desc_b = [0] * 16
        self.framers = [Framer(p) for p in range(NUM_PARTITIONS)]
        self.pdp_valid = [False] * 16
        self.noise_floor = {}
        self.seg_drops = 0
        self.rpt_drops = 0
        self.slot_count = 0
        self.slot_status = 0
        self.output = []
        self.held = []

    def slot(self):
        self.slot_count = (self.slot_count + 1) & 0xFFFFFFFF
        self.slot_status = self.status()
        for framer in self.framers:
            framer.clear_status()

    def status(self):
        return sum(f.status << (8 * p) for p, f in enumerate(self.framers))

    # report stream

    def set_stall(self, stalled):
        self.stalled = stalled
        if not stalled:
            self.delivered.extend(self.output + self.held)
            self.output = []
            self.held = []

    def _emit(self, records):
        for record in records:
            if not self.stalled:
                self.delivered.append(record)
            elif not self.output and not self.held:
                self.output.append(record)
            else:
                self.held.append(record)

    def _admit(self, users):
        return users <= BUFFER_DEPTH - len(self.held)

    # registers

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if 0x0100 <= address < 0x0140:
            return self.desc_a[(address - 0x0100) >> 2]
        if 0x0140 <= address < 0x0180:
            return self.desc_b[(address - 0x0140) >> 2]
        if address == 0x0180:
            return self.status()
        if address == 0x0184:
            return self.slot_status
        if address == 0x0188:
            return self.seg_drops
        if address == 0x018C:
            return self.rpt_drops
        if address == 0x0190:
            return self.slot_count
        if address == 0x0194:
            return 0
        if 0x1000 <= address < 0x1400:
            return self.context[(address - 0x1000) >> 2]
        raise KeyError(address)

    def write(self, address, data):
        if 0x0100 <= address < 0x0140:
            self.desc_a[(address - 0x0100) >> 2] = data
        elif 0x0140 <= address < 0x0180:
            self.desc_b[(address - 0x0140) >> 2] = data
        elif address == 0x0188:
            self.seg_drops = 0
        elif address == 0x018C:
            self.rpt_drops = 0
        elif address == 0x0194:
            if data & 1:
                for framer in self.framers:
                    framer.clear_status()
        elif 0x1000 <= address < 0x1400:
            self.context[(address - 0x1000) >> 2] = data
        elif address in (0x0000, 0x0180, 0x0184, 0x0190):
            pass
        else:
            raise KeyError(address)

    @staticmethod
    def mapped(address):
        return (address in (0x0000, 0x0180, 0x0184, 0x0188, 0x018C, 0x0190, 0x0194)
                or 0x0100 <= address < 0x0180 or 0x1000 <= address < 0x1400) and address % 4 == 0

    # segments

    def segment(self, sample_set, tag, fault=0, follows=False, ordinal=0, refused=0):
        """One SEGMENT op. sample_set: (I, Q) arrays (4, 16, 256). The first refused samples meet
        smpN_tready low and count as idle cycles. Returns the records produced."""
        completed = []
        for part, framer in enumerate(self.framers):
            if not follows:
                framer.idle()
            events = partition_stream(part, tag, fault)
            events = [None] * refused + events[refused:]
            done = [framer.sample(*event) if event is not None else framer.idle()
                    for event in events]
            finished = [i for i, flag in enumerate(done) if flag]
            assert len(finished) <= 1
            completed.append(bool(finished))
        if not any(completed):
            return {"outcome": "lost", "records": []}
        if not all(completed):
            self.seg_drops = min(self.seg_drops + 1, 0xFFFFFFFF)
            return {"outcome": "dropped", "records": []}

        desc_a = self.desc_a[tag]
        combined = [0] * 256
        for part in range(NUM_PARTITIONS):
            taps = partition_taps(sample_set[0][part], sample_set[1][part], desc_a)
            combined = [a + b for a, b in zip(combined, taps)]
        return self.track(combined, tag, ordinal)

    def false_starts(self, tag, count, follows=False, idle_ports=0):
        """Antenna 0 samples, each followed by an idle cycle: every one starts a segment that the idle aborts."""
        for part, framer in enumerate(self.framers):
            if idle_ports >> part & 1:
                framer.idle()
                continue
            if not follows:
                framer.idle()
            for _ in range(count):
                framer.sample(part << 4, tag, False)
                framer.idle()

    def lose_segment(self):
        """The segment in flight when a core reset hits: nothing comes of it."""
        return {"outcome": "lost", "records": []}

    def users(self, tag):
        desc_a = decode_a(self.desc_a[tag])
        word_b = self.desc_b[tag]
        base = word_b & 0xFF
        count = min((word_b >> 8) & 0xFF, PUCCH_MAX_USERS if desc_a["format"] else SRS_MAX_USERS)
        return [(base + i) & 0xFF for i in range(count)]

    def track(self, energy, tag, ordinal=0):
        desc_a = decode_a(self.desc_a[tag])
        word_b = self.desc_b[tag]
        cs_step = (word_b >> 16) & 0xFFF
        ext_thr = (word_b >> 28) & 0xF
        pucch = desc_a["format"] == 1
        user_list = self.users(tag)
        admitted = self._admit(len(user_list))
        if not admitted:
            self.rpt_drops = min(self.rpt_drops + 1, 0xFFFFFFFF)

        valid = self.pdp_valid[tag]
        history = self.pdp[tag] if valid else [0] * 256

        users = []
        for index in user_list:
            word = self.context[index]
            assert word is not None, "context %d read before it was written" % index
            c = decode_context(word)
            if not c["enable"]:
                continue
            if pucch and c["prb"] >= desc_a["n_prb"]:
                continue
            offset = (c["cs"] * cs_step + 128) >> 8
            if pucch:
                region = (16 * c["prb"], 16 * c["prb"] + 15)
                nominal = 16 * c["prb"] + (offset & 15)
                ext_max = 0
            else:
                period = 256 >> min(desc_a["comb_code"], 2)
                region = (0, period - 1)
                nominal = offset & (period - 1)
                ext_max = c["ext_max"]
            start = max(nominal - c["pre"], region[0])
            users.append({"index": index, "region": region, "nominal": nominal, "start": start,
                          "end": min(start + c["len_m1"], region[1]), "ext_max": ext_max,
                          "prb": c["prb"] if pucch else 0})

        groups = {}
        for user in users:
            groups.setdefault(user["region"], []).append(user)

        covered = [False] * 256
        for region, group in groups.items():
            cursor = region[0]
            for i, user in enumerate(group):
                next_start = group[i + 1]["start"] if i + 1 < len(group) else None
                last = None
                if user["start"] >= cursor:
                    end = user["end"] if next_start is None else min(user["end"], next_start - 1)
                    if end >= user["start"]:
                        peak_history = max(history[user["start"]:end + 1])
                        threshold = peak_history - 64 * ext_thr
                        last = end
                        count = 0
                        while (count < user["ext_max"] and last + 1 <= region[1]
                               and (next_start is None or last + 1 < next_start)
                               and history[last + 1] >= threshold):
                            last += 1
                            count += 1
                if last is None:
                    user["signal"] = 0
                    user["toff"] = 0
                else:
                    window = energy[user["start"]:last + 1]
                    peak = user["start"] + window.index(max(window))
                    user["signal"] = sum(window)
                    user["toff"] = (peak - user["nominal"]) & 0xFF
                    for t in range(user["start"], last + 1):
                        covered[t] = True
                    cursor = last + 1
                user["window"] = None if last is None else (user["start"], last)

        # noise
        noise = {}
        if pucch:
            bands = [(p, [16 * p + 4 * m for m in range(4)]) for p in range(desc_a["n_prb"])]
        else:
            period = 256 >> min(desc_a["comb_code"], 2)
            bands = [(0, list(range(period)))]
        for band, taps in bands:
            free = [t for t in taps if not covered[t]]
            key = (tag, band)
            if free:
                total = sum(energy[t] for t in free)
                numerator = total << LEAK_SHIFT
                denominator = len(free) << LEAK_SHIFT
                if pucch and desc_a["leak"]:
                    leak, weight = leakage(energy, covered, band)
                    if numerator - leak > 0:
                        numerator -= leak
                        denominator -= weight
                value = max(log2q(numerator) - log2q(denominator), 0)
                old = self.noise_floor.get(key)
                self.noise_floor[key] = value if old is None else old + ((value - old) >> 3)
            else:
                value = self.noise_floor.get(key, 0)
            noise[band] = value

        # records
        if pucch:
            ordered = sorted(users, key=lambda u: u["prb"])
        else:
            ordered = users
        records = []
        for n, user in enumerate(ordered):
            signal_log = log2q(user["signal"])
            noise_log = noise[user["prb"]]
            sinr = max(min(signal_log - noise_log, 8191), -8192)
            records.append(pack_record(user["index"], tag, user["toff"], sinr, signal_log, noise_log,
                                       int(pucch), n == len(ordered) - 1))

        # history
        for t in range(256):
            level = log2q(energy[t])
            self.pdp[tag][t] = self.pdp[tag][t] + ((level - self.pdp[tag][t]) >> 3) if valid else level
        self.pdp_valid[tag] = True

        if admitted:
            self._emit([(ordinal, record) for record in records])
        return {"outcome": "admitted" if admitted else "refused", "records": records if admitted else [],
                "users": ordered, "noise": noise, "energy": energy}
