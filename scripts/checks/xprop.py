#!/usr/bin/env python3
"""Four-state reset check of one level in Icarus: compile the bench with the RTL, run it, read its verdict."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def run(command, log, limit):
    """Run a command with its output in a log; a non-zero exit or a time-out is an error."""
    # iverilog runs its compiler as a grandchild, so the whole process group goes at the time-out
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} did not finish within {limit} s; see {log}")
    text = log.read_text(errors="replace")
    if process.returncode:
        shown = [line for line in text.splitlines() if "sorry: ifnone" not in line][-10:]
        raise CheckError(f"{command[0]} exited with {process.returncode}; see {log}\n" + "\n".join(shown))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--library", action="append", default=[], type=Path, help="cell models, read with -l")
    parser.add_argument("--timeout", type=int, default=180, help="seconds for each of compile and run")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE, a define of the block's build")
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not installed")
    missing = [str(path) for path in [*args.sources, args.bench, *args.library] if not path.is_file()]
    if missing:
        raise CheckError(f"missing input files: {', '.join(missing)}")

    args.work.mkdir(parents=True, exist_ok=True)
    bench = args.bench.stem
    image = args.work / f"{bench}.vvp"
    image.unlink(missing_ok=True)
    libraries = [argument for path in args.library for argument in ("-l", str(path))]
    defines = [f"-D{define}" for define in args.define]
    run(["iverilog", "-g2012", *defines, "-s", bench, "-o", str(image), *map(str, args.sources), str(args.bench), *libraries],
        args.work / f"{bench}.compile.log", args.timeout)
    output = run(["vvp", "-n", str(image)], args.work / f"{bench}.log", args.timeout)

    for line in output.splitlines():
        if line.startswith("xprop "):
            print(line)
    verdicts = re.findall(rf"^XPROP {re.escape(args.level)} (PASS|FAIL): (.*)$", output, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"the bench gave {len(verdicts)} verdicts for {args.level}; see {args.work / f'{bench}.log'}")
    verdict, text = verdicts[0]
    print(f"{verdict} {args.level}: {text}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
