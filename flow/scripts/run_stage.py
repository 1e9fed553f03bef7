#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged.

The digest of the input files and settings is kept beside the stage's result.
A stage runs again when that digest differs or a result is missing, and the
digest is written only after the command succeeds. A lock beside the digest
lets two make runs in one build folder share a stage: the second waits for
the first and then finds the stage done.
"""
import argparse
import fcntl
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, settings):
    summary = hashlib.sha256()
    for setting in settings:
        summary.update(b"setting\0" + setting.encode() + b"\0")
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"run_stage: input {name} does not exist")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        summary.update(f"file\0{name}\0{content}\0".encode())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True, type=Path)
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--setting", nargs="*", default=[])
    parser.add_argument("--output", nargs="+", required=True, type=Path)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("run_stage: no command given")

    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.stamp.with_name(arguments.stamp.name + ".lock"), "w") as lock:
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"{arguments.name}: another run of this stage is going on, waiting for it", flush=True)
            fcntl.flock(lock, fcntl.LOCK_EX)
        return run(arguments, command)


def run(arguments, command):
    current = digest(arguments.input, arguments.setting + [" ".join(command)])
    outputs_present = all(path.is_file() for path in arguments.output)
    if outputs_present and arguments.stamp.is_file() and arguments.stamp.read_text().strip() == current:
        print(f"{arguments.name}: inputs unchanged, kept")
        return 0

    arguments.stamp.unlink(missing_ok=True)
    print(f"{arguments.name}: running")
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{arguments.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [str(path) for path in arguments.output if not path.is_file()]
    if missing:
        print(f"{arguments.name}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
