#!/usr/bin/env python3
"""ECO timing set-up against sign-off's figures."""

import argparse
import json
import os
import re
import sys

STEMS = {"SS", "FF", "TT"}


def say(text):
    print(f"eco timing agreement: {text}", flush=True)


def read_figures(path):
    """Slacks, worst slews and scan enable slews of the session, or a message that says why not."""
    if not os.path.isfile(path):
        return None, f"no figures file {path}"
    design = None
    slacks = {}
    worst = {}
    tree = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "design" and len(fields) == 2 and design is None:
                design = fields[1]
            elif fields[0] == "slack" and len(fields) == 5 and fields[3] in ("setup", "hold"):
                slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "worst_slew" and len(fields) == 4:
                worst[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "slew" and len(fields) == 5:
                tree.setdefault(fields[1], {})[fields[3]] = (fields[2], float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            return None, f"cannot read line {number} of {path}: {line}"
    if design is None or not slacks:
        return None, f"{path} names no design or holds no slack"
    return (design, slacks, worst, tree), None


def read_signoff(path):
    """Worst slacks by mode and corner, and worst slew pins by mode and corner, in ps."""
    if not os.path.isfile(path):
        return None, f"no sign-off report {path}"
    try:
        report = json.load(open(path))
        design = report["top"]
        figures = report["figures"]
        items = report["checks"]["electrical"]["items"]
        slacks = {}
        for key, value in figures.items():
            found = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns", key)
            if found and found.group(3) in STEMS:
                number = value["value"] if isinstance(value, dict) else value
                slacks[(found.group(2), found.group(3), found.group(1))] = float(number) * 1000.0
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as problem:
        return None, f"cannot read {path}: {problem}"
    slews = {}
    for item in items:
        if not isinstance(item, dict):
            return None, f"cannot read the electrical items of {path}"
        found = re.fullmatch(r"slew/([a-z]+)/([A-Z]+)", item.get("name", ""))
        if not found:
            continue
        text = item.get("text", "")
        worst = re.search(r"worst (\S+) ([0-9.]+) ns", text)
        if not worst:
            return None, f"cannot read the item {item['name']} of {path}: {text}"
        slews[(found.group(1), found.group(2))] = (worst.group(1), float(worst.group(2)) * 1000.0)
    if not slacks or not slews:
        return None, f"{path} gives no slack or no slew figure by mode and corner"
    return (design, slacks, slews), None


def main():
    parser = argparse.ArgumentParser(description="Compares the worst slacks and slews of an ECO session, as "
                                     "flow/eco_parasitics.tcl writes them, with those of sign-off's report "
                                     "on the same database.")
    parser.add_argument("--figures", required=True, help="figures written by eco_write_agreement")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the start database")
    parser.add_argument("--corners", default="SS,FF", help="corners that the session must time")
    parser.add_argument("--slack-tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--slew-tolerance", type=float, default=2.0, help="ps, or --slew-share if larger")
    parser.add_argument("--slew-share", type=float, default=0.01, help="share of sign-off's slew")
    arguments = parser.parse_args()

    session, problem = read_figures(arguments.figures)
    if problem:
        say(f"FAIL, {problem}")
        return 1
    signoff, problem = read_signoff(arguments.signoff)
    if problem:
        say(f"FAIL, {problem}")
        return 1
    design, slacks, worst, tree = session
    signoff_design, signoff_slacks, signoff_slews = signoff
    if design != signoff_design:
        say(f"FAIL, the session timed {design} and sign-off's report is of {signoff_design}")
        return 1
    corners = [corner for corner in arguments.corners.split(",") if corner]
    modes = sorted({mode for mode, _, _ in signoff_slacks})
    compared = 0
    failed = 0

    # Compare the worst setup and hold slack of each mode and corner
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                key = (mode, corner, side)
                if key not in signoff_slacks:
                    say(f"FAIL {mode} {corner} {side}: no sign-off figure")
                    failed += 1
                    continue
                if key not in slacks:
                    say(f"FAIL {mode} {corner} {side}: not timed by the session")
                    failed += 1
                    continue
                compared += 1
                difference = slacks[key] - signoff_slacks[key]
                line = (f"{mode} {corner} {side} {slacks[key]:.2f} ps against sign-off's {signoff_slacks[key]:.2f} ps "
                        f"({difference:+.2f}, tolerance {arguments.slack_tolerance:.1f})")
                if abs(difference) > arguments.slack_tolerance:
                    say(f"FAIL {line}")
                    failed += 1
                else:
                    say(line)

    # Compare the worst slew of each corner, and the session's slew at sign-off's worst pin
    for corner in corners:
        if corner not in worst or corner not in tree:
            say(f"FAIL {corner}: the session gives no worst slew or no scan enable slews")
            failed += 1
            continue
        pins = {pin: slew for pin, (_, slew) in tree[corner].items()}
        pins[worst[corner][0]] = worst[corner][1]
        for mode in modes:
            if (mode, corner) not in signoff_slews:
                say(f"FAIL {mode} {corner}: no sign-off slew figure")
                failed += 1
                continue
            pin, expected = signoff_slews[(mode, corner)]
            tolerance = max(arguments.slew_tolerance, arguments.slew_share * expected)
            for label, found in ((f"slew at {pin}", pins.get(pin)), (f"worst slew ({worst[corner][0]})", worst[corner][1])):
                if found is None:
                    say(f"FAIL {mode} {corner} {label}: no session figure at that pin")
                    failed += 1
                    continue
                compared += 1
                difference = found - expected
                line = (f"{mode} {corner} {label} {found:.1f} ps against sign-off's {expected:.1f} ps "
                        f"({difference:+.1f}, tolerance {tolerance:.1f})")
                if abs(difference) > tolerance:
                    say(f"FAIL {line}")
                    failed += 1
                else:
                    say(line)
        net, pin = max(((net, pin) for pin, (net, _) in tree[corner].items()), key=lambda entry: pins[entry[1]])
        say(f"{corner} scan enable tree: {len(tree[corner])} nets, worst {pins[pin]:.1f} ps at {pin} ({net})")

    left_out = sorted({corner for _, corner, _ in signoff_slacks} - set(corners))
    if left_out:
        say(f"note: sign-off's corners {', '.join(left_out)} are not compared")
    if failed:
        say(f"FAIL, {failed} of {compared + failed} figures beyond tolerance or missing")
        return 1
    say(f"PASS, {compared} figures within tolerance of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
