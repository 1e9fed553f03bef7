#!/usr/bin/env python3
"""Run the testbench with the window tracker's leakage range check, on the RTL or on netlists."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift_sim import cell_models, used_cells  # noqa: E402

KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
KIT_MEMORIES = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
CHECKER = "tb/sme_leak_check.sv"
RTL_BIND = "tb/sme_leak_bind.sv"
PERIOD_NS = "0.88889"

# The same defines and warnings as the sign-off tool's bench build.
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "sme_tb", "-o", "bench"]

STARTS = {
    "zeros": [],
    "ones": ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2"],
}

# registers of the check in the top's netlist, by the names that synthesis keeps
TRACKER = "u_tap_path.u_tracker."
NETLIST_REGISTERS = {
    "rst_n": ["core_rst_n"],
    # acc_valid drives the tracker's update_valid output, and the flattened netlist names the register after it
    "acc_valid": [TRACKER + "acc_valid", TRACKER + "update_valid"],
    "leak": [TRACKER + "leak"],
}
NETLIST_REGISTERS.update({f"acc_energy[{bit}]": [TRACKER + f"acc_energy[{bit}]"] for bit in range(34)})


def fail(text):
    print(f"leak_check_sim: {text}")
    print("CHECK leak_check_sim FAIL")
    sys.exit(1)


def design():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)


def kit_memories(work):
    """The kit's fakeram models with each write replacing the word, where the kit's ORs it in."""
    paths = []
    for name in KIT_MEMORIES:
        source = KIT_VERILOG / f"{name}.v"
        text = source.read_text()
        fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == text:
            fail(f"the write of {source} is not the one this script corrects")
        fixed = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", fixed, flags=re.M | re.S)
        path = work / f"{name}.v"
        path.write_text(fixed)
        paths.append(path)
    return paths


def register_pin(text, register):
    """The output of the flip-flop that holds a register bit, as an expression that gives the bit."""
    pattern = r"^\s*(\w+)\s+\\%s\$\S*\s*\((.*?)\);" % re.escape(register)
    matches = re.findall(pattern, text, re.M | re.S)
    if len(matches) > 1:
        fail(f"{len(matches)} flip-flops hold {register}")
    if not matches:
        return None
    cell, body = matches[0]
    instance = re.search(r"^\s*\w+\s+(\\%s\$\S*)" % re.escape(register), text, re.M).group(1)
    if re.search(r"\.QN\s*\(", body):
        return f"~sme_tb.dut.{instance} .QN"
    if re.search(r"\.Q\s*\(", body):
        return f"sme_tb.dut.{instance} .Q"
    fail(f"{cell} of {register} has neither Q nor QN")


def netlist_probe(text, work):
    """A module bound into the bench that feeds the check from the top netlist's registers."""
    found = {}
    for signal, names in NETLIST_REGISTERS.items():
        for name in names:
            expression = register_pin(text, name)
            if expression:
                found[signal] = (name, expression)
                break
        else:
            fail(f"no flip-flop of {' or '.join(names)} in the top netlist")
    energy = ", ".join(found[f"acc_energy[{bit}]"][1] for bit in reversed(range(34)))
    lines = [
        "module sme_leak_probe;",
        f"  wire [33:0] acc_energy = {{{energy}}};",
        "  sme_leak_check u_leak_check (",
        "    .clk        (sme_tb.clk),",
        f"    .rst_n      ({found['rst_n'][1]}),",
        f"    .acc_valid  ({found['acc_valid'][1]}),",
        f"    .leak       ({found['leak'][1]}),",
        "    .acc_energy (acc_energy)",
        "  );",
        "endmodule",
        "",
        "bind sme_tb sme_leak_probe u_leak_probe ();",
    ]
    path = work / "sme_leak_probe.sv"
    path.write_text("\n".join(lines) + "\n")
    for signal in ("rst_n", "acc_valid", "leak", "acc_energy[0]", "acc_energy[33]"):
        print(f"netlist {signal}: {found[signal][0]} ({found[signal][1]})")
    return path


def build(work, netlists, threads):
    config = design()
    sources = [Path(path).resolve() for path in netlists]
    text = "\n".join(path.read_text() for path in sources)
    modules = set(re.findall(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M))
    models = sorted((ROOT / "tb/macros").glob("*.v")) + kit_memories(work)
    memories = {path.stem for path in models}

    # the RTL and both netlists use the kit's clock gate
    cells = used_cells(text) - modules - memories - {"module", "input", "output", "wire", "inout", "assign"}
    cells.add("ICGx1_ASAP7_75t_R")
    cell_text, defined = cell_models(cells, work)
    missing = sorted(cells - defined - {"sme_partition"})
    if missing:
        fail(f"no model for {', '.join(missing)}")
    (work / "cells.v").write_text("\n".join(cell_text))

    # netlists come first, so that their modules stand in for the RTL ones of the same name
    files = sources + models + [work / "cells.v"]
    files += [ROOT / path for path in config["files"] + config["bench"]["files"]]
    files.append(ROOT / CHECKER)
    if "sme" in modules:
        files.append(netlist_probe(text, work))
    else:
        files.append(ROOT / RTL_BIND)

    command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "obj"), f"-I{ROOT / 'rtl/top'}"]
    command += [str(path) for path in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode:
        sys.stderr.write((result.stdout + result.stderr)[-4000:])
        fail(f"verilator failed, see {work / 'build.log'}")
    return work / "obj/bench"


def run_case(binary, work, case, start):
    command = [str(binary), "+verilator+seed+1", f"+test={case}", f"+period_ns={PERIOD_NS}"] + STARTS[start]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / f"run.test={case}.{start}.log").write_text(" ".join(command) + "\n" + log)
    fired = [line.strip() for line in log.splitlines() if "Assertion failed" in line and "leak_energy_range" in line]
    checked = re.search(r"^leak_energy_range: (\d+) taps checked", log, re.M)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log and result.returncode == 0
    bench_fail = re.search(r"^BENCH FAIL.*$", log, re.M)
    return {"case": case, "start": start, "fired": fired, "passed": passed, "code": result.returncode,
            "checked": int(checked.group(1)) if checked else None,
            "bench_fail": bench_fail.group(0) if bench_fail else None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="gate-level Verilog of sme or sme_partition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", action="append", help="a case of tests/cases that must pass, repeatable; "
                        "default: the bench's runs")
    parser.add_argument("--fire-case", action="append", default=[],
                        help="a case with a bad input, on which the check must fire once, repeatable")
    parser.add_argument("--start", action="append", choices=sorted(STARTS),
                        help="register start, repeatable; default: zeros and ones, on netlists ones and random")
    parser.add_argument("-j", "--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist:
        if not Path(path).is_file():
            fail(f"no netlist {path}")
    cases = arguments.case or [re.match(r"\+test=(\S+)", entry).group(1) for entry in design()["bench"]["plusargs"]]
    starts = arguments.start or (["ones", "random"] if arguments.netlist else ["zeros", "ones"])

    binary = build(work, arguments.netlist, arguments.threads)
    jobs = [(case, start, "pass") for case in cases for start in starts]
    jobs += [(case, start, "fire") for case in arguments.fire_case for start in starts]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: run_case(binary, work, job[0], job[1]) | {"expect": job[2]}, jobs))

    misses = 0
    checked_total = 0
    for result in results:
        name = f"test={result['case']} start={result['start']}"
        for line in result["fired"]:
            print(f"{name}: {line}")
        if result["expect"] == "fire":
            good = len(result["fired"]) == 1
            verdict = "FIRED on the bad input" if good else "FAIL, the check did not fire on the bad input"
        elif result["fired"]:
            good = False
            verdict = "FAIL, the check fired"
        elif result["passed"] and result["checked"] is not None:
            checked_total += result["checked"]
            good = True
            verdict = f"PASS, {result['checked']} taps checked"
        else:
            good = False
            verdict = f"FAIL ({result['bench_fail'] or 'exit %d' % result['code']})"
        print(f"{name}: {verdict}")
        misses += 0 if good else 1
    if cases and checked_total == 0:
        print("no passing run gave the check a tap with the leak bit set")
        misses += 1
    print(f"{len(results) - misses} of {len(results)} runs as expected, {checked_total} taps checked in passing runs")
    print(f"CHECK leak_check_sim {'PASS' if misses == 0 else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
