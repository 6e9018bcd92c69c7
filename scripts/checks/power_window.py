#!/usr/bin/env python3
"""Power window of a level's workload run: the tiles are in the self-test, toggling and full, over all of it."""

import argparse
import json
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
        raise CheckError(f"{command[0]} exited with {process.returncode}; see {log}\n" + "\n".join(text.splitlines()[-10:]))
    return text


def figure(output, name):
    values = re.findall(rf"^FIGURE {name} (\S+)$", output, re.M)
    if len(values) != 1:
        raise CheckError(f"the workload run printed {len(values)} values of {name}")
    return float(values[0])


def self_test_runs(output):
    """Intervals of edges at which every tile is in the self-test, with the toggling and first beat in each."""
    runs = []
    current = None
    for line in output.splitlines():
        if not line.startswith("WINDOW "):
            continue
        match = re.fullmatch(r"WINDOW edge (\S+) (?:testing ([01]+) toggling ([01]+)|(first_beat))", line)
        if not match:
            raise CheckError(f"unread monitor line: {line}")
        edge = float(match[1])
        if match[4]:
            if current is None:
                raise CheckError(f"a first beat at {edge} ns outside a self-test")
            current["first_beat"] = edge if current["first_beat"] is None else current["first_beat"]
            continue
        testing, toggling = match[2], match[3]
        if current is not None and current["end"] is None:
            current["toggles"].append((edge, set(toggling) == {"1"}))
            if set(testing) != {"1"}:
                current["end"] = edge
                runs.append(current)
                current = None
        if set(testing) == {"1"} and current is None:
            current = {"start": edge, "end": None, "first_beat": None, "toggles": [(edge, set(toggling) == {"1"})]}
        elif "1" in testing and set(testing) != {"1"}:
            raise CheckError(f"at {edge} ns only some tiles are in the self-test: {testing}")
    if current is not None:
        raise CheckError(f"the self-test from {current['start']} ns never ended")
    return runs


def toggling_throughout(run, start, end):
    state = False
    for edge, toggling in run["toggles"]:
        if edge > start:
            break
        state = toggling
    if not state:
        return False
    return all(toggling for edge, toggling in run["toggles"] if start < edge <= end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="the level's design.json")
    parser.add_argument("--monitor", required=True, type=Path)
    parser.add_argument("--model", action="append", default=[], type=Path, help="models of kit cells in the RTL")
    parser.add_argument("--library", action="append", default=[], type=Path, help="cell libraries, read with -v")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--pair-cycles", required=True, type=int)
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE, a define of the block's build")
    args = parser.parse_args()

    if not shutil.which("verilator"):
        raise CheckError("verilator is not installed")
    if not args.design.is_file():
        raise CheckError(f"no design file {args.design}")
    design = json.loads(args.design.read_text())
    if sorted(design.get("defines", [])) != sorted(args.define):
        raise CheckError(f"{args.design} gives the defines {design.get('defines', [])}, the build {args.define}")
    sources = [Path(name) for name in design["files"] + design["bench"]["files"]] + args.model + [args.monitor]
    missing = [str(path) for path in sources + args.library if not path.is_file()]
    if missing:
        raise CheckError(f"missing input files: {', '.join(missing)}")

    level = design["top"]
    work = args.work / level
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", design["bench"]["top"],
         "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1", "--Mdir", str(work / "obj"), "-o", "bench", "-Irtl", "-Itb",
         *[f"-D{define}" for define in args.define], *map(str, sources),
         *[argument for path in args.library for argument in ("-v", str(path))]],
        work / "build.log", args.timeout)
    output = run([str(work / "obj" / "bench"), "+test=workload", f"+period_ns={args.period_ns:g}"], work / "run.log",
                 args.timeout)
    if not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"BENCH FAIL", output):
        raise CheckError(f"the workload run did not pass; see {work / 'run.log'}")

    start = figure(output, "selftest_start_ns")
    end = figure(output, "selftest_end_ns")
    runs = self_test_runs(output)
    holding = [run for run in runs if run["start"] <= start < run["end"]]
    print(f"{level}: window {start:.1f} to {end:.1f} ns, {len(runs)} self-test runs in the workload")
    if not holding:
        raise CheckError(f"{level}: the window opens at {start:.1f} ns, outside every self-test run")
    selftest = holding[0]
    last_pair = selftest["end"] - args.pair_cycles * args.period_ns
    print(f"{level}: self-test edges {selftest['start']:.1f} to {selftest['end'] - args.period_ns:.1f} ns, "
          f"first beat at {selftest['first_beat']} ns, last pair from {last_pair:.1f} ns")

    failures = []
    if end <= start:
        failures.append("the window is empty")
    if selftest["first_beat"] is None or selftest["first_beat"] > start:
        failures.append(f"the window opens before the first beat ({selftest['first_beat']} ns)")
    if end > last_pair:
        failures.append(f"the window ends at {end:.1f} ns, inside the last pair, which starts at {last_pair:.1f} ns")
    if not toggling_throughout(selftest, start, end):
        failures.append("the weights do not toggle in every tile over the whole window")
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {level}: {end - start:.0f} ns of self-test with every pipeline full, ending "
          f"{last_pair - end:.1f} ns before the last pair")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
