"""Writes each mutant copy and its proof script under build/formal/mutants/."""
import argparse
import os
import re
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
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv"],
        "cuts": ["formal/mutants/spram_cut.v"],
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
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv"],
        "cuts": ["formal/mutants/spram_cut.v"],
        "module": ("rtl/top/sme_noise_floor.sv", "sme_noise_floor"),
        "replace": [("      ram_addr = sweep_addr;\n", "      ram_addr = sweep_addr ^ 8'd1;\n")],
        "engine": "smtbmc yices",
        "options": "depth 8",
        "script": ["setundef -zero -init"],
        "expect": "fail",
    },
    # read_pending inverted wherever it is read, its own hold included, as the netlist applies it to
    # the register's output (sign-off survivor 9 of sme), compared at the ports with the macro modelled
    "noise_floor_read_inverted": {
        "miter": "formal/mutants/noise_floor_port_miter.sv",
        "top": "noise_floor_port_miter",
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv"],
        "cuts": ["formal/mutants/spram_cut.v"],
        "module": ("rtl/top/sme_noise_floor.sv", "sme_noise_floor"),
        "replace": [("  logic         read_pending;\n",
                     "  logic         read_pending;\n  logic         read_pending_state;\n\n"
                     "  assign read_pending = !read_pending_state;\n"),
                    ("      read_pending <= 1'b0;\n      read_return <= 1'b0;\n",
                     "      read_pending_state <= 1'b0;\n      read_return <= 1'b0;\n"),
                    ("      if (read_req) begin\n        read_pending <= 1'b1;\n"
                     "      end else if (read_issued) begin\n        read_pending <= 1'b0;\n      end\n",
                     "      if (read_req) begin\n        read_pending_state <= 1'b1;\n"
                     "      end else if (read_issued) begin\n        read_pending_state <= 1'b0;\n"
                     "      end else begin\n        read_pending_state <= read_pending;\n      end\n")],
        "engine": "smtbmc yices",
        "options": "depth 8",
        "script": ["setundef -zero -init"],
        "expect": "pass",
    },
    # a mutant that does change the ports: every read takes the neighbouring word
    # The clearing sweep is cut to four words in both copies, because no read can come before it ends
    # and a bounded check through 256 sweep cycles of this miter does not finish.
    "noise_floor_read_neighbour": {
        "miter": "formal/mutants/noise_floor_port_miter.sv",
        "top": "noise_floor_port_miter",
        "sources": ["rtl/top/sme_log2.sv", "rtl/top/sme_leakage.sv"],
        "cuts": ["formal/mutants/spram_cut.v"],
        "module": ("rtl/top/sme_noise_floor.sv", "sme_noise_floor"),
        "both": [("      if (sweep_addr == 8'd255) begin\n", "      if (sweep_addr == 8'd3) begin\n")],
        "replace": [("    ram_addr = read_addr_q;\n", "    ram_addr = read_addr_q ^ 8'd1;\n")],
        "engine": "smtbmc yices",
        "options": "depth 20",
        "script": ["setundef -zero -init"],
        "expect": "fail",
    },
    # the first antenna reads too (sign-off survivor 106 of sme_partition), which is not equivalent at
    # the accumulator's ports and is left out of make mutant-proofs
    "accumulator_first_antenna_reads": {
        "miter": "formal/mutants/accumulator_miter.sv",
        "top": "accumulator_miter",
        "sources": ["rtl/partition/sme_block_fifo.sv"],
        "cuts": ["formal/mutants/regfile_cut.v"],
        # The Verilog cut has no parameter that the SystemVerilog reader sees, so the wrapper's
        # DATA_WIDTH override is dropped. The cut is 64 bits wide, as the wrapper is set.
        "read_options": " -Wno-undefined-param-override",
        "module": ("rtl/partition/sme_accumulator.sv", "sme_accumulator"),
        "replace": [("      port_read_q <= read_active_q || (write_tap && !first_antenna);\n",
                     "      port_read_q <= read_active_q || (write_tap && 1'b1);\n")],
        "engine": "smtbmc yices",
        "options": "depth 12",
        "script": ["setundef -zero -init"],
        "expect": "fail",
        "open": True,
    },
}

SBY = """[options]
mode {mode}
timeout 1800
{options}

[engines]
{engine}

[script]
{cuts}read_slang {files} --top {top}{parameters}
prep -top {top}
{script}
[files]
{copies}
"""


def edit(text, module, replace):
    for old, new in replace:
        if text.count(old) != 1:
            raise SystemExit("%s: replaced text found %d times: %r" % (module, text.count(old), old))
        text = text.replace(old, new)
    return text


def mutate(text, module, replace):
    header = re.compile(r"\bmodule %s(?=[\s(#])" % re.escape(module))
    if len(header.findall(text)) != 1:
        raise SystemExit("%s: module header not found once" % module)
    return edit(header.sub("module %s_mutant" % module, text), module, replace)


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
        text = handle.read()
    original_file = os.path.join(ROOT, source)
    # a change to both copies, for a bounded check that must reach deeper than it can from reset
    if proof.get("both"):
        original_file = os.path.join(folder, module + ".sv")
        text = edit(text, module, proof["both"])
        with open(original_file, "w") as handle:
            handle.write(text)
    mutated = mutate(text, module, proof["replace"])
    mutant_file = os.path.join(folder, module + "_mutant.sv")
    with open(mutant_file, "w") as handle:
        handle.write(mutated)
    files = [os.path.join(ROOT, "rtl/sme_pkg.sv")] + [os.path.join(ROOT, s) for s in proof["sources"]]
    files += [original_file, mutant_file, os.path.join(ROOT, proof["miter"])]
    # macro cuts go through the Verilog frontend, which makes $anyseq a free value in each instance
    cuts = [os.path.join(ROOT, c) for c in proof.get("cuts", [])]
    with open(os.path.join(folder, name + ".sby"), "w") as handle:
        handle.write(SBY.format(mode="prove" if proof["expect"] == "pass" else "bmc", options=proof.get("options", ""), engine=proof.get("engine", "abc pdr"),
                                cuts="".join("read_verilog -formal %s\n" % os.path.basename(c) for c in cuts),
                                files=" ".join(os.path.basename(f) for f in files), top=proof["top"],
                                parameters="".join(" -G %s=%d" % item for item in proof.get("parameters", {}).items()) + proof.get("read_options", ""), script="".join(line + "\n" for line in proof.get("script", [])),
                                copies="\n".join(cuts + files)))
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
