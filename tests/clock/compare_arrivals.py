#!/usr/bin/env python3
"""Clock arrivals of one tree read two ways, compared at the latest register."""

import argparse
import csv
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["pin", "x_um", "y_um", "net", "late_ps"]:
            sys.exit(f"compare_arrivals: FAIL, {path} has columns {rows.fieldnames}")
        for row in rows:
            try:
                late = float(row["late_ps"])
            except (TypeError, ValueError):
                sys.exit(f"compare_arrivals: FAIL, unparsed line in {path}: {row}")
            if row["pin"].endswith("/CLK"):
                arrivals[row["pin"]] = late
    if not arrivals:
        sys.exit(f"compare_arrivals: FAIL, no register clock pin in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="arrivals on the estimate (make clock-tree CLOCK_ARRIVALS=...)")
    parser.add_argument("extracted", help="arrivals on the extracted database")
    parser.add_argument("--limit", type=float, default=20.0, help="largest difference in ps")
    arguments = parser.parse_args()
    estimate = read_arrivals(arguments.estimate)
    extracted = read_arrivals(arguments.extracted)

    common = sorted(set(estimate) & set(extracted))
    missing = len(extracted) - len(common)
    if missing > 0.01 * len(extracted):
        sys.exit(f"compare_arrivals: FAIL, {missing} of {len(extracted)} registers have no estimate")

    latest = max(common, key=lambda pin: extracted[pin])
    at_latest = extracted[latest] - estimate[latest]
    insertion = max(extracted.values()) - max(estimate.values())
    differences = sorted(extracted[pin] - estimate[pin] for pin in common)
    median = differences[len(differences) // 2]
    print(f"compare_arrivals: {len(common)} registers, {missing} without an estimate")
    print(f"latest register {latest}: estimate {estimate[latest]:.1f} ps, extracted {extracted[latest]:.1f} ps, "
          f"difference {at_latest:+.1f} ps")
    print(f"insertion: estimate {max(estimate.values()):.1f} ps, extracted {max(extracted.values()):.1f} ps, "
          f"difference {insertion:+.1f} ps")
    print(f"difference over all registers: {differences[0]:+.1f} to {differences[-1]:+.1f} ps, "
          f"median {median:+.1f} ps")
    if abs(at_latest) > arguments.limit or abs(insertion) > arguments.limit:
        print(f"compare_arrivals: FAIL, more than {arguments.limit:.0f} ps apart")
        return 1
    print(f"compare_arrivals: PASS, within {arguments.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
