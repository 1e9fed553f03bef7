"""Flat timing of the top with every partition copy linked to the partition's own netlist and parasitics."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# sign-off names its parasitics after the kit's corners
SPEF_CORNERS = {"slow": "SS", "fast": "FF"}


def session(arguments, mode, corner, work):
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": arguments.top,
        "FLAT_PARTITION_MASTER": arguments.partition,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_PARTITION_NETLIST": arguments.partition_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef.replace("{corner}", SPEF_CORNERS[corner]),
        "FLAT_PARTITION_SPEF": arguments.partition_spef.replace("{corner}", SPEF_CORNERS[corner]),
        "FLAT_SDC": " ".join(arguments.sdc),
        "FLAT_LIBS": " ".join(arguments.lib),
    })
    # A bad input for the self-test: the core period shrinks to 300 ps.
    if arguments.selftest == "period":
        environment["FLAT_SDC"] = " ".join([str(work / "selftest.sdc")] + arguments.sdc[1:])
    elif arguments.selftest == "slew":
        environment["FLAT_SDC"] = " ".join(arguments.sdc + [str(work / "selftest.sdc")])
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    lines = re.findall(r"^(flat \S+ \S+ (?:\S+ wns \S+ ps tns \S+ ps|slew worst \S+ ps limit \S+ ps violations \d+))$",
                       text, re.M)
    errors = re.findall(r"^error: .*$", text, re.M)
    verdict = re.search(r"^CHECK flat_timing (PASS|FAIL)$", text, re.M)
    passed = result.returncode == 0 and verdict is not None and verdict.group(1) == "PASS"
    return mode, corner, lines, errors, passed, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sme")
    parser.add_argument("--partition", default="sme_partition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for SS or FF, the names of sign-off's parasitics")
    parser.add_argument("--partition-spef", required=True, help="{corner} stands for SS or FF, the names of sign-off's parasitics")
    parser.add_argument("--sdc", action="append", required=True, help="read in the order given")
    parser.add_argument("--lib", action="append", default=[], help="macro Liberty, one corner's view serves both")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", nargs="?", const="period", choices=("period", "slew"),
                        help="period: time the core clock at 300 ps; slew: limit transitions to 50 ps; expect a miss")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if subprocess.run(["which", "sta"], capture_output=True).returncode:
        print("no sta")
        print("CHECK flat_timing FAIL")
        return 1
    if arguments.selftest == "slew":
        (work / "selftest.sdc").write_text("set_max_transition 50 [current_design]\n")
        print("selftest: transition limit 50 ps")
    elif arguments.selftest:
        sdc = Path(arguments.sdc[0]).read_text()
        shortened = re.sub(r"(create_clock -name core_clk -period )888\.89", r"\g<1>300", sdc)
        if shortened == sdc:
            print("selftest: no 888.89 ps core_clk in the SDC")
            print("CHECK flat_timing FAIL")
            return 1
        (work / "selftest.sdc").write_text(shortened)
        print("selftest: core_clk period 300 ps")

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(lambda job: session(arguments, *job, work), jobs))
    passed = True
    for mode, corner, lines, errors, session_passed, log in results:
        for line in lines:
            print(line)
        for line in errors:
            print(f"{mode} {corner} {line}")
        complete = any(" wns " in line for line in lines) and any(" slew " in line for line in lines)
        if not complete:
            print(f"{mode} {corner}: no slack or slew reported, see {log}")
        passed = passed and session_passed and complete
    print(f"CHECK flat_timing {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"error: {error}")
        print("CHECK flat_timing FAIL")
        status = 1
    sys.exit(status)
