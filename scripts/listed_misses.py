#!/usr/bin/env python3
"""Judge a project check's log against the misses listed for it.

Usage: listed_misses.py CHECK BLOCK STATUS LOG

The check's own verdict stands in its log. This passes when the check ended with exactly the FAIL
lines that scripts/listed_misses.txt lists for CHECK and BLOCK, and with the error that counts them,
or passed with none listed. A listed miss that no longer fails, a FAIL line that is not listed, a
count that disagrees or a log that ends any other way fails.
"""

import re
import sys
from pathlib import Path

LIST = Path(__file__).with_name("listed_misses.txt")
COUNT = {"check-floorplan": re.compile(r"\[ERROR FLW-0051\] (\d+) floorplan checks failed")}
CLEAN = {"check-floorplan": "[INFO FLW-0052] every floorplan check passed"}


def listed(check, block):
    lines = []
    for number, text in enumerate(LIST.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 4 or not all(fields):
            sys.exit(f"{LIST.name}:{number}: expected 'check | block | FAIL line | reason'")
        if fields[0] == check and fields[1] == block:
            lines.append(fields[2])
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    check, block, status, log = sys.argv[1:]
    if check not in COUNT:
        sys.exit(f"no rule to read the log of {check}")
    expected = listed(check, block)
    text = Path(log).read_text(errors="replace").splitlines()
    failed = [line.strip() for line in text if line.startswith("FAIL ")]
    counts = [int(match.group(1)) for line in text if (match := COUNT[check].search(line))]
    problems = []
    if status == "0":
        if not any(CLEAN[check] in line for line in text):
            problems.append("the check returned 0 without its closing line")
    elif counts != [len(failed)]:
        problems.append(f"the check ended with status {status} and {len(failed)} FAIL lines, counted {counts}")
    for line in failed:
        if line not in expected:
            problems.append(f"not listed: {line}")
    for line in expected:
        if line not in failed:
            problems.append(f"listed but not failing, so the list is out of date: {line}")
    for line in expected:
        print(f"listed miss: {line}")
    if problems:
        for problem in problems:
            print(f"FAIL {check} {block}: {problem}")
        sys.exit(1)
    print(f"PASS {check} {block}: {len(failed)} FAIL lines, each a listed miss")


if __name__ == "__main__":
    main()
