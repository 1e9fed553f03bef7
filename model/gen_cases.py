"""Generates tests/cases/ (sample sets, op files and expected records) from model/scenarios.py."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios  # noqa: E402
import sme_model as sm  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

OP_WAIT_UNTIL = 0x01
OP_END = 0x03
OP_WRITE = 0x20
OP_READ = 0x21
OP_READ_RETRY = 0x22
OP_READ_EITHER = 0x23
OP_READ_SPLIT = 0x24


def op_word(op, a0=0, a1=0, a2=0, a3=0):
    return "%02x%06x%08x%08x%08x" % (op, a0 & 0xFFFFFF, a1 & 0xFFFFFFFF, a2 & 0xFFFFFFFF, a3 & 0xFFFFFFFF)


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def write_sets(samples):
    folder = os.path.join(ROOT, "sets")
    os.makedirs(folder, exist_ok=True)
    for index, (sample_i, sample_q) in enumerate(samples):
        words = ((sample_q.astype(np.int64) & 0xFFFF) << 16) | (sample_i.astype(np.int64) & 0xFFFF)
        write_lines(os.path.join(folder, "set%d.hex" % index), ["%08x" % w for w in words.reshape(-1)])
    write_lines(os.path.join(folder, "count.hex"), ["%08x" % len(samples)])


def bus_ops(run):
    lines = []
    for entry in run.bus:
        if entry[0] == "wait":
            lines.append(op_word(OP_WAIT_UNTIL, 0, entry[1]))
            continue
        access = entry[1]
        a0 = access.resp | ((0 if access.hsize == 2 else access.hsize) << 2) | access.pipelined << 7
        if access.kind == "either":
            lines.append(op_word(OP_READ_EITHER, a0 | access.retry << 5, access.address, *access.choices))
        elif access.kind == "split":
            lines.append(op_word(OP_READ_SPLIT, a0, access.address, access.data, access.other))
        elif access.kind == "write":
            lines.append(op_word(OP_WRITE, a0 | access.mark << 6, access.address, access.data))
        else:
            op = OP_READ_RETRY if access.kind == "retry" else OP_READ
            mask = access.mask if access.resp == 0 else 0
            lines.append(op_word(op, a0, access.address, access.data & mask, mask))
    return lines + [op_word(OP_END)]


def write_run(run, delivered):
    folder = os.path.join(ROOT, run.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "ops_stream.hex"), [op_word(*op) for op in run.stream] + [op_word(OP_END)])
    write_lines(os.path.join(folder, "ops_bus.hex"), bus_ops(run))
    write_lines(os.path.join(folder, "ops_ctrl.hex"), [op_word(*op) for op in run.ctrl] + [op_word(OP_END)])
    write_lines(os.path.join(folder, "expect.hex"), ["%016x" % len(delivered)] + ["%016x" % r for _, r in delivered])
    seg_lines = ["%08x" % ordinal for ordinal, _ in delivered]
    write_lines(os.path.join(folder, "expect_seg.hex"), seg_lines if seg_lines else [])


def summary(run, delivered):
    outcomes = ", ".join("%d:%s/%s%s" % (s["ordinal"], s["tag"], s.get("outcome", "?"),
                                          "(%d)" % s["records"] if s.get("records") else "")
                         for s in run.segments)
    cycles = max([run.last_sample, run.bus_free, run.ctrl_time]) + 1000
    return "%-13s segments %2d  records %4d  cycles %6d  %s" % (run.name, len(run.segments), len(delivered), cycles, outcomes)


def main():
    samples = scenarios.make_samples()
    write_sets(samples)
    for build in scenarios.RUNS:
        run = build()
        delivered = run.evaluate(samples)
        write_run(run, delivered)
        print(summary(run, delivered))


if __name__ == "__main__":
    main()
