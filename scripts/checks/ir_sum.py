#!/usr/bin/env python3
"""Static IR drop of the block: the top's drop at each tile's supply pins plus the tile's own drop."""

import argparse
import csv
import re
import sys
from pathlib import Path

# 3% at 1.25 times the self-test power is 2.4% at 1.0 times, on the 0.7 V supply of the typical corner
SUPPLY_V = 0.7
LIMIT_PCT = 2.4
RAILS = {"VDD": "power", "VSS": "ground"}
TILES = 8
SHOWN = 5


class CheckError(Exception):
    pass


def read_drops(path):
    """Rows of (instance, x, y, drop in volts) from a voltage file of analyze_power_grid."""
    if not path.is_file():
        raise CheckError(f"{path} is missing; signoff's ir check writes it")
    rail = RAILS[path.name.split(".")[0]]
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise CheckError(f"{path}: header {reader.fieldnames} lacks {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number} does not parse: {row}")
            drop = SUPPLY_V - volts if rail == "power" else volts
            rows.append((row["Instance"].replace("\\", ""), x, y, drop))
    if not rows:
        raise CheckError(f"{path} holds no voltage")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, required=True, help="the tile's ir folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder")
    args = parser.parse_args()

    limit_mv = 1e3 * SUPPLY_V * LIMIT_PCT / 100
    failures = 0
    for net in RAILS:
        tile_rows = sorted(read_drops(args.tile / f"{net}.voltage.csv"), key=lambda row: -row[3])
        top_rows = read_drops(args.top / f"{net}.voltage.csv")
        tile_worst = tile_rows[0][3]

        at_pins = {}
        for name, x, y, drop in top_rows:
            match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", name)
            if match and (int(match[1]) not in at_pins or drop > at_pins[int(match[1])][2]):
                at_pins[int(match[1])] = (x, y, drop)
        missing = [tile for tile in range(TILES) if tile not in at_pins]
        if missing:
            raise CheckError(f"{args.top / f'{net}.voltage.csv'} has no voltage at the pins of tiles {missing}")

        print(f"{net}: limit {limit_mv:.1f} mV ({LIMIT_PCT}% of {SUPPLY_V} V)")
        print(f"  {'tile':<6} {'top at pins':>12} {'at (x, y) um':>20} {'tile own':>10} {'sum':>8}")
        for tile in range(TILES):
            x, y, drop = at_pins[tile]
            total = 1e3 * (drop + tile_worst)
            verdict = "PASS" if total <= limit_mv else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {tile:<6} {1e3 * drop:9.2f} mV {f'({x:.1f}, {y:.1f})':>20} {1e3 * tile_worst:7.2f} mV {total:5.2f} mV  {verdict}")

        print(f"  worst in the tile, from its own pins:")
        for name, x, y, drop in tile_rows[:SHOWN]:
            print(f"    {1e3 * drop:6.2f} mV  {name} ({x:.2f}, {y:.2f})")
        print(f"  worst in the top, from the bumps:")
        for name, x, y, drop in sorted(top_rows, key=lambda row: -row[3])[:SHOWN]:
            print(f"    {1e3 * drop:6.2f} mV  {name} ({x:.2f}, {y:.2f})")

    if failures:
        raise CheckError(f"{failures} tile and rail sums over {limit_mv:.1f} mV")
    print(f"PASS every tile within {limit_mv:.1f} mV on VDD and VSS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
