#!/usr/bin/env python3
"""Insertion and skew of each clock from the flat timing runs' clock arrival tables.

Insertion is the latest arrival at a clock pin; skew is the spread of the pins' midpoints between
their early and late arrivals. A lane's own clocks (lane<k>_*) are taken lane by lane, and the
worst of the eight is given. Prints one line a clock and corner.
"""
import argparse
import collections
import csv
import sys


def summarize(path):
    groups = collections.defaultdict(list)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"pin", "lane", "clock", "early_ps", "late_ps"}
        if not needed <= set(reader.fieldnames or []):
            raise ValueError(f"{path}: columns {sorted(needed)} expected")
        for row in reader:
            clock = row["clock"]
            if clock.startswith("lane") and "_" in clock:
                key = ("lane<k>_" + clock.split("_", 1)[1], clock.split("_", 1)[0])
            else:
                key = (clock, "all")
            groups[key].append((float(row["early_ps"]), float(row["late_ps"])))
    if not groups:
        raise ValueError(f"{path}: no clock arrival")
    result = {}
    for (clock, _), arrivals in groups.items():
        insertion = max(late for _, late in arrivals)
        middles = [(early + late) / 2 for early, late in arrivals]
        skew = max(middles) - min(middles)
        old = result.get(clock, (0.0, 0.0))
        result[clock] = (max(old[0], insertion), max(old[1], skew))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=clock_arrival.csv, such as func_SS=build/checks/flat/func_SS/clock_arrival.csv")
    args = parser.parse_args()
    status = 0
    for item in args.runs:
        name, _, path = item.partition("=")
        try:
            for clock, (insertion, skew) in sorted(summarize(path).items()):
                print(f"clock summary {name}: {clock} insertion {insertion:.1f} ps, skew {skew:.1f} ps")
        except (OSError, ValueError, KeyError) as error:
            print(f"clock summary {name}: FAIL {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
