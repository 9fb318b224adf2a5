#!/usr/bin/env python3
"""Top abstract against flat timing, port by port."""

import argparse
import csv
import pathlib
import sys

CORNERS = ("SS", "FF")
MODELS = ("abstract", "flat")


def fail(text):
    print(f"abstract compare: FAIL {text}")
    sys.exit(1)


def read_reports(folder, abstract_folder):
    """Figures of both models at both corners, keyed by corner, port and check."""
    figures = {}
    order = []
    for model in MODELS:
        for corner in CORNERS:
            path = folder / (abstract_folder if model == "abstract" else model) / f"ports_{corner}.csv"
            if not path.is_file():
                fail(f"no report {path}")
            with open(path) as handle:
                rows = list(csv.DictReader(handle))
            if not rows:
                fail(f"{path} is empty")
            for row in rows:
                if row.get("model") != model or row.get("corner") != corner:
                    fail(f"{path}: row of {row.get('model')} {row.get('corner')}")
                try:
                    value = float(row["value_ps"])
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: unparsed row {row}")
                key = (corner, row["port"], row["check"])
                if model == "abstract" and corner == CORNERS[0]:
                    order.append((row["class"], row["port"], row["clock"], row["check"]))
                if (model, key) in figures:
                    fail(f"{path}: {row['port']} {row['check']} twice")
                figures[(model, key)] = value
    return figures, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--abstract", default="abstract", help="folder of the abstract's reports")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    figures, order = read_reports(args.reports, args.abstract)

    # Pair each abstract figure with the flat one
    rows = []
    for class_name, port, clock, check in order:
        row = [class_name, port, clock, check]
        for corner in CORNERS:
            key = (corner, port, check)
            for model in MODELS:
                if (model, key) not in figures:
                    fail(f"no {model} figure for {port} {check} at {corner}")
            abstract = figures[("abstract", key)]
            flat = figures[("flat", key)]
            row += [abstract, flat, abstract - flat]
        rows.append(row)
    expected = {key for model, key in figures}
    if len(expected) != len(rows) * len(CORNERS):
        fail(f"{len(expected)} figures in the reports, {len(rows) * len(CORNERS)} paired")

    # Write the table
    header = ["class", "port", "clock", "check"]
    for corner in CORNERS:
        header += [f"abstract_{corner}_ps", f"flat_{corner}_ps", f"difference_{corner}_ps"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in rows:
            writer.writerow(row[:4] + [f"{value:.1f}" for value in row[4:]])

    titles = ["Class", "Port", "Check"]
    for corner in CORNERS:
        titles += [f"{corner} abstract", f"{corner} flat", f"{corner} diff"]
    cells = [[row[0], row[1], row[3]] + [f"{value:.1f}" for value in row[4:]] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(titles, *cells)]
    rule = "  ".join("=" * width for width in widths)
    with open(args.rst, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in cells:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")

    # Report the differences over the tolerance
    over = 0
    for row in rows:
        for index, corner in enumerate(CORNERS):
            difference = row[6 + 3 * index]
            if abs(difference) > args.tolerance:
                over += 1
                print(f"abstract compare: miss {corner} {row[1]} {row[3]}: abstract {row[4 + 3 * index]:.1f} ps, "
                      f"flat {row[5 + 3 * index]:.1f} ps, difference {difference:+.1f} ps")
    worst = max(abs(row[6 + 3 * index]) for row in rows for index in range(len(CORNERS)))
    print(f"abstract compare: {len(rows)} port figures at {len(CORNERS)} corners, largest difference "
          f"{worst:.1f} ps, {over} over {args.tolerance} ps; table in {args.rst}")
    if over:
        print(f"abstract compare: FAIL {over} differences over {args.tolerance} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
