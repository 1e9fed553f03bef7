"""Clock-path transitions of one level against the SDC's limit on clock paths, in both modes at SS, TT and FF."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_slew.tcl"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def session(arguments, mode, corner, work):
    environment = dict(os.environ)
    libs = list(arguments.lib)
    for entry in arguments.corner_lib:
        lib_corner, path = entry.split("=", 1)
        if lib_corner == corner:
            libs.append(path)
    sdc = list(arguments.sdc)
    # A bad input for the self-test: clock paths limited to 20 ps.
    if arguments.selftest:
        sdc.append(str(work / "selftest.sdc"))
    environment.update({
        "SLEW_LEVEL": arguments.level,
        "SLEW_MODE": mode,
        "SLEW_CORNER": corner,
        "SLEW_TOP": arguments.top,
        "SLEW_NETLIST": arguments.netlist,
        "SLEW_SPEF": arguments.spef.replace("{corner}", corner),
        "SLEW_SDC": " ".join(sdc),
        "SLEW_LIBS": " ".join(libs),
    })
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    lines = re.findall(r"^(clock_slew \S+ \S+ \S+ (?:pins|over) .*)$", text, re.M)
    errors = re.findall(r"^error: .*$", text, re.M)
    verdict = re.search(r"^CHECK clock_slew (PASS|FAIL)$", text, re.M)
    passed = result.returncode == 0 and verdict is not None and verdict.group(1) == "PASS"
    complete = any(" pins " in line for line in lines)
    return mode, corner, lines, errors, passed and complete, complete, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the configuration's name, for the report")
    parser.add_argument("--top", required=True, help="the netlist's top module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="{corner} stands for SS, TT or FF, the names of sign-off's parasitics")
    parser.add_argument("--sdc", action="append", required=True, help="read in the order given")
    parser.add_argument("--lib", action="append", default=[], help="Liberty read at every corner")
    parser.add_argument("--corner-lib", action="append", default=[], help="CORNER=PATH, Liberty read at that corner only")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true", help="limit clock paths to 20 ps; expect a miss")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if subprocess.run(["which", "sta"], capture_output=True).returncode:
        print("no sta")
        print("CHECK clock_slew FAIL")
        return 1
    if arguments.selftest:
        (work / "selftest.sdc").write_text("set_max_transition -clock_path 20 [all_clocks]\n")
        print("selftest: clock-path transition limit 20 ps")

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(lambda job: session(arguments, *job, work), jobs))
    passed = True
    for mode, corner, lines, errors, session_passed, complete, log in results:
        for line in lines:
            print(line)
        for line in errors:
            print(f"{mode} {corner} {line}")
        if not complete:
            print(f"{mode} {corner}: no clock-path transitions reported, see {log}")
        passed = passed and session_passed
    print(f"CHECK clock_slew {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"error: {error}")
        print("CHECK clock_slew FAIL")
        status = 1
    sys.exit(status)
