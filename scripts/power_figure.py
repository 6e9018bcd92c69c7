#!/usr/bin/env python3
"""Self-test power of the block from the sign-off power check of each level."""

import argparse
import json
import re
import sys

TILES = 8
VOLTS = 0.7



def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power_figure: {path} does not read: {error}")
    power = report.get("checks", {}).get("power", {})
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    figures.update({name: value for name, value in report.get("figures", {}).items() if name.startswith("bench_selftest")})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "workload_ns",
              "bench_selftest_start_ns", "bench_selftest_end_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power_figure: {path} has no {', '.join(missing)}; a whole sign-off run writes them")
    window = figures["bench_selftest_end_ns"] - figures["bench_selftest_start_ns"]
    if abs(figures["workload_ns"] - window) > 1.0:
        sys.exit(f"power_figure: {path} averages over {figures['workload_ns']:.0f} ns, not over the self-test window "
                 f"of {window:.0f} ns")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0]) if total else None
    if not match:
        sys.exit(f"power_figure: {path} does not say which run, mode and corner its power comes from")
    return report.get("verdict", "none"), figures, match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--tile-name", required=True, help="the tile's cell name")
    parser.add_argument("--top-name", required=True, help="the top's cell name")
    parser.add_argument("--bumps", required=True, help="the bump feed points that the top's power stage wrote")
    args = parser.parse_args()

    # Bumps of each rail, from the header that the power stage writes
    try:
        with open(args.bumps) as handle:
            header = handle.read(4096)
    except OSError as error:
        sys.exit(f"power_figure: {args.bumps} does not read: {error}")
    match = re.search(r"(\d+) VDD and (\d+) VSS", header)
    if not match or match.group(1) != match.group(2):
        sys.exit(f"power_figure: {args.bumps} does not give the same number of VDD and VSS bumps")
    bumps_per_rail = int(match.group(1))

    tile_verdict, tile, tile_run = load(args.tile)
    top_verdict, top, top_run = load(args.top)
    own = top["internal_power_mw"] + top["switching_power_mw"] + top["leakage_power_mw"]

    # The top counts each tile at the power of the tile run that its macro entry points to
    if abs(top["macro_power_mw"] - TILES * tile["power_mw"]) > 0.005 * top["macro_power_mw"]:
        sys.exit(f"power_figure: the top counts {top['macro_power_mw']:.2f} mW for its tiles, not {TILES} x "
                 f"{tile['power_mw']:.2f} mW, so the two runs do not belong together")

    rows = [
        (args.tile_name, tile_verdict, tile_run, tile, tile["power_mw"]),
        (f"{args.top_name} own cells", top_verdict, top_run, top, own),
    ]
    print("Self-test power from the sign-off power check of each level")
    print()
    print(f"{'level':<20}{'verdict':<9}{'workload':<24}{'window':>9}  {'self-test window':<21}{'power':>10}")
    for name, verdict, (run, mode, corner), figures, power in rows:
        window = f"{figures['bench_selftest_start_ns']:.1f} to {figures['bench_selftest_end_ns']:.1f} ns"
        print(f"{name:<20}{verdict:<9}{' '.join((run, mode, corner)):<24}{figures['workload_ns']:>6.0f} ns  "
              f"{window:<21}{power:>7.2f} mW")
    print(f"{'block, ' + str(TILES) + ' tiles and the top':<85}{top['power_mw']:>7.2f} mW")
    print(f"{'1.25 times the block':<85}{1.25 * top['power_mw']:>7.2f} mW")
    current = 1.25 * top["power_mw"] / VOLTS
    print(f"{'current at ' + str(VOLTS) + ' V, 1.25 times the block':<85}{current:>7.1f} mA")
    print(f"{'current a bump, ' + str(bumps_per_rail) + ' bumps a rail':<85}{current / bumps_per_rail:>7.2f} mA")
    print()
    print("Each power is the average over the self-test window shown, which the workload run prints.")
    print(f"Reports: {args.tile}, {args.top}")

if __name__ == "__main__":
    main()
