"""Writes each mutant copy and its proof script under build/formal/mutants/."""
import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

PROOFS = {
    # the ZC wrap at m = N_zc never taken (sign-off survivor 100 of sme): the netlist shares the
    # stuck condition between all four state registers; one proof for each prime of the table
    "zc_wrap_skipped": {
        "cases": "primes",
        "miter": "formal/mutants/zc_phase_miter.sv",
        "top": "zc_phase_miter",
        "sources": ["rtl/partition/sme_zc_prime_rom.sv"],
        "module": ("rtl/partition/sme_zc_phase.sv", "sme_zc_phase"),
        "replace": [("    end else if (use_5 && remaining_state == 8'd0) begin\n",
                     "    end else if (use_5 && 1'b0) begin\n")],
        "engine": "smtbmc yices",
        "options": "depth 2",
        "expect": "pass",
    },
    # a mutant that does change the phase: the block start loads delta_minus_state with the step itself
    "zc_start_delta_minus": {
        "cases": "primes",
        "miter": "formal/mutants/zc_phase_miter.sv",
        "top": "zc_phase_miter",
        "sources": ["rtl/partition/sme_zc_prime_rom.sv"],
        "module": ("rtl/partition/sme_zc_phase.sv", "sme_zc_phase"),
        "replace": [("      delta_minus_state <= step_minus;\n", "      delta_minus_state <= step;\n")],
        "engine": "smtbmc yices",
        "options": "depth 12",
        "expect": "fail",
    },
    # read_addr_q loaded in every cycle (sign-off survivor 91 of sme)
    "noise_floor_address": {
        "miter": "formal/mutants/noise_floor_miter.sv",
        "top": "noise_floor_miter",
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv", "formal/mutants/spram_cut.sv"],
        "module": ("rtl/top/sme_noise_floor.sv", "sme_noise_floor"),
        "replace": [("    if (read_req) begin\n      read_addr_q <= read_addr;\n",
                     "    if (1'b1) begin\n      read_addr_q <= read_addr;\n")],
        "engine": "smtbmc yices",
        "options": "depth 4",
        "script": ["setundef -zero -init"],
        "expect": "pass",
    },
    # a mutant that does change the macro requests: the sweep address with its lowest bit inverted
    "noise_floor_sweep_bit": {
        "miter": "formal/mutants/noise_floor_miter.sv",
        "top": "noise_floor_miter",
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv", "formal/mutants/spram_cut.sv"],
        "module": ("rtl/top/sme_noise_floor.sv", "sme_noise_floor"),
        "replace": [("      ram_addr = sweep_addr;\n", "      ram_addr = sweep_addr ^ 8'd1;\n")],
        "engine": "smtbmc yices",
        "options": "depth 8",
        "script": ["setundef -zero -init"],
        "expect": "fail",
    },
}

SBY = """[options]
mode {mode}
timeout 1800
{options}

[engines]
{engine}

[script]
read_slang {files} --top {top}{parameters}
prep -top {top}
{script}
[files]
{copies}
"""


def mutate(text, module, replace):
    if text.count("module %s " % module) + text.count("module %s(" % module) != 1:
        raise SystemExit("%s: module header not found once" % module)
    text = text.replace("module %s " % module, "module %s_mutant " % module, 1)
    for old, new in replace:
        if text.count(old) != 1:
            raise SystemExit("%s: replaced text found %d times: %r" % (module, text.count(old), old))
        text = text.replace(old, new)
    return text


def primes():
    # every value of the correlator's prime table, so that the cases cover all it can give
    with open(os.path.join(ROOT, "rtl/partition/sme_zc_prime_rom.sv")) as handle:
        text = handle.read()
    table = text.split("PRIME_TABLE [32] = '{", 1)[1].split("};", 1)[0]
    values = sorted({int(word.strip().replace("8'd", "")) for word in table.split(",")})
    if not values:
        raise SystemExit("no primes read from sme_zc_prime_rom.sv")
    return values


def expand():
    # a proof with cases runs once per prime, each under its own name
    runs = {}
    for name, proof in PROOFS.items():
        if proof.get("cases") == "primes":
            for prime in primes():
                runs["%s_p%d" % (name, prime)] = dict(proof, parameters={"PRIME": prime})
        else:
            runs[name] = proof
    return runs


def write_proof(name, proof, out):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    source, module = proof["module"]
    with open(os.path.join(ROOT, source)) as handle:
        mutated = mutate(handle.read(), module, proof["replace"])
    mutant_file = os.path.join(folder, module + "_mutant.sv")
    with open(mutant_file, "w") as handle:
        handle.write(mutated)
    files = [os.path.join(ROOT, "rtl/sme_pkg.sv")] + [os.path.join(ROOT, s) for s in proof["sources"]]
    files += [os.path.join(ROOT, source), mutant_file, os.path.join(ROOT, proof["miter"])]
    with open(os.path.join(folder, name + ".sby"), "w") as handle:
        handle.write(SBY.format(mode="prove" if proof["expect"] == "pass" else "bmc", options=proof.get("options", ""), engine=proof.get("engine", "abc pdr"),
                                files=" ".join(os.path.basename(f) for f in files), top=proof["top"],
                                parameters="".join(" -G %s=%d" % item for item in proof.get("parameters", {}).items()), script="".join(line + "\n" for line in proof.get("script", [])),
                                copies="\n".join(files)))
    with open(os.path.join(folder, "expect"), "w") as handle:
        handle.write(proof["expect"] + "\n")


def check(name, out):
    folder = os.path.join(out, name)
    with open(os.path.join(folder, "expect")) as handle:
        expect = handle.read().strip()
    status_path = os.path.join(folder, name, "status")
    status = open(status_path).read().split()[0] if os.path.exists(status_path) else "MISSING"
    # only a finished proof passes, and only a counterexample fails as expected
    seen = {"PASS": "pass", "FAIL": "fail"}.get(status, "undecided")
    print("%-24s %-8s expected %-5s %s" % (name, status, expect, "ok" if seen == expect else "WRONG"))
    return seen == expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "mutants"))
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    runs = expand()
    default = [name for name, proof in runs.items() if not proof.get("open")]
    if args.list:
        print(" ".join(default))
        return
    if args.check:
        results = [check(name, args.out) for name in args.names or default]
        sys.exit(0 if all(results) else 1)
    for name in args.names or default:
        if name not in runs:
            sys.exit("unknown proof %s" % name)
        write_proof(name, runs[name], args.out)


if __name__ == "__main__":
    main()
