#!/usr/bin/env python3
"""Self-test of the project checks on bad inputs."""

import argparse
import csv
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent


def run(command, environment=None):
    merged = dict(os.environ, **(environment or {}))
    result = subprocess.run(command, capture_output=True, text=True, env=merged)
    return result.returncode, result.stdout + result.stderr


def read_case(path):
    """Description, expected failure and edits of a case file."""
    lines = [line.strip() for line in path.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    description = lines[0]
    expect = None
    edits = []
    for line in lines[1:]:
        if line.startswith("expect:"):
            expect = line.split(":", 1)[1].strip()
        else:
            edits.append(line.split())
    if expect is None:
        raise SystemExit(f"selftest: {path} names no expected failure")
    return description, expect, edits


def judge(name, description, expect, status, output, outcomes):
    """A case passes when its check fails with the expected message."""
    seen = [line for line in output.splitlines() if "FAIL" in line or "miss " in line]
    if status != 0 and re.search(expect, output):
        outcomes.append(True)
        print(f"selftest: {name}: refused as expected ({description})")
    else:
        outcomes.append(False)
        verdict = "accepted" if status == 0 else "refused for another reason"
        print(f"selftest: {name}: {verdict}, expected /{expect}/ ({description})")
    for line in seen[:3]:
        print(f"    {line}")


# Lane sheet: a passing set of reports, doctored by each case

def write_rows(path, header, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def write_reports(root):
    """A small report set within every target, shaped as the flat timing writes it."""
    for corner, scale in (("SS", 1.0), ("FF", 0.6)):
        for mode in ("func", "shift"):
            folder = root / f"{mode}_{corner}"
            clock = "core_clk" if mode == "func" else "scan_clk"
            arrivals = []
            for index in range(20):
                arrivals.append([f"u_sram{index}/clk", "top", "sram", clock, "rise", 480 * scale, 500 * scale])
            arrivals.append(["u_top_flop/CLK", "top", "flop", clock, "rise", 470 * scale, 490 * scale])
            for lane in range(8):
                arrivals.append([f"u_lane{lane}/u_core_flop/CLK", lane, "flop", clock, "rise", 430 * scale, 460 * scale])
                if mode == "func":
                    arrivals.append([f"u_lane{lane}/u_rx_flop/CLK", lane, "flop", f"lane{lane}_rx_fclk", "rise",
                                     120 * scale, 135 * scale])
                    arrivals.append([f"u_lane{lane}/u_tx_flop/CLK", lane, "flop", f"lane{lane}_tx_clk", "rise",
                                     140 * scale, 150 * scale])
            write_rows(folder / "clock_arrival.csv", ["pin", "lane", "kind", "clock", "edge", "early_ps", "late_ps"],
                       arrivals)
            clocks = [[clock, "setup", 5000 if mode == "shift" else 40, "u_top_flop/D"],
                      [clock, "hold", 15, "u_top_flop/D"]]
            write_rows(folder / "slack_clock.csv", ["clock", "check", "slack_ps", "endpoint"], clocks)
            slacks = []
            for lane in range(8):
                slacks.append([lane, "setup", 5000 if mode == "shift" else 35, f"u_lane{lane}/u_core_flop/D"])
                slacks.append([lane, "hold", 12, f"u_lane{lane}/u_core_flop/D"])
            write_rows(folder / "slack_lane.csv", ["lane", "check", "slack_ps", "endpoint"], slacks)
            if mode == "func":
                capture = []
                ports = []
                gray = []
                for lane in range(8):
                    for bit in range(64):
                        capture.append([lane, f"lane{lane}_rx_data[{bit}]", f"u_lane{lane}/u_capture{bit}",
                                        f"lane{lane}_rx_fclk", (125 + bit % 5) * scale, (135 + bit % 5) * scale])
                        for transition in ("rise", "fall"):
                            ports.append([lane, f"lane{lane}_tx_data[{bit}]", "data", transition, f"lane{lane}_tx_clk",
                                          "rise", (280 + bit % 3) * scale, (298 + bit % 3) * scale])
                    ports.append([lane, f"u_lane{lane}/tx_branch/Y", "common", "rise", f"lane{lane}_tx_clk", "rise",
                                  60 * scale, 75 * scale])
                    for transition, source_edge, late in (("rise", "fall", 380), ("fall", "rise", 300)):
                        ports.append([lane, f"lane{lane}_tx_fclk", "clock", transition, f"lane{lane}_tx_fclk",
                                      source_edge, 285 * scale, late * scale])
                    for bus, launch, capture_clock in (("u_rx.u_fifo.u_wr_gray_sync", f"lane{lane}_rx_fclk", "core_clk"),
                                                       ("u_rx.u_fifo.u_rd_gray_sync", "core_clk", f"lane{lane}_rx_fclk"),
                                                       ("u_tx.u_fifo.u_wr_gray_sync", "core_clk", f"lane{lane}_tx_clk"),
                                                       ("u_tx.u_fifo.u_rd_gray_sync", f"lane{lane}_tx_clk", "core_clk")):
                        for bit in range(6):
                            gray.append([lane, bus, f"u_lane{lane}/{bus}/stage1[{bit}]", f"u_lane{lane}/pointer[{bit}]",
                                         launch, 440 * scale, 460 * scale, (600 + 4 * bit) * scale,
                                         (640 + 4 * bit) * scale, capture_clock, 120 * scale, 130 * scale])
                write_rows(folder / "rx_capture.csv", ["lane", "port", "instance", "clock", "early_ps", "late_ps"], capture)
                write_rows(folder / "tx_ports.csv", ["lane", "port", "kind", "transition", "clock", "source_edge",
                                                       "early_ps", "late_ps"], ports)
                write_rows(folder / "gray.csv", ["lane", "bus", "bit", "launch", "launch_clock", "launch_early_ps",
                                                 "launch_late_ps", "data_early_ps", "data_late_ps", "capture_clock",
                                                 "capture_early_ps", "capture_late_ps"], gray)
            else:
                trees = []
                for lane in range(8):
                    for tree in ("rx", "tx", "ring"):
                        trees.append([lane, "core", tree, 30, 0, f"u_lane{lane}/u_core_flop/CLK", f"u_lane{lane}/u_{tree}_flop/D"])
                        trees.append([lane, tree, "core", 25, 0, f"u_lane{lane}/u_{tree}_flop/CLK", f"u_lane{lane}/u_core_flop/D"])
                write_rows(folder / "tree_hold.csv", ["lane", "from_tree", "to_tree", "slack_ps", "failing_ends",
                                                      "startpoint", "endpoint"], trees)
            (folder / "complete.txt").write_text(f"mode {mode}\ncorner {corner}\n")


def parse_pairs(text):
    return dict(pair.split("=", 1) for pair in text.split(","))


def apply_edit(root, edit, case):
    """Edits: set FILE where COL=VAL[,..] to COL=VAL[,..]; drop FILE where ...; delete FILE; truncate FILE."""
    action, name = edit[0], edit[1]
    path = root / name
    if action == "delete":
        path.unlink()
        return
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        header = reader.fieldnames
        rows = list(reader)
    if action == "truncate":
        rows = []
    else:
        where = parse_pairs(edit[3])
        matched = [row for row in rows if all(row[key] == value for key, value in where.items())]
        if not matched:
            raise SystemExit(f"selftest: {case}: no row of {name} matches {edit[3]}")
        if action == "set":
            for row in matched:
                row.update(parse_pairs(edit[5]))
        elif action == "drop":
            rows = [row for row in rows if row not in matched]
        else:
            raise SystemExit(f"selftest: {case}: unknown edit {action}")
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=header)
        writer.writeheader()
        writer.writerows(rows)


def lane_sheet_cases(cases, work, outcomes):
    base = work / "lane_sheet" / "base"
    shutil.rmtree(work / "lane_sheet", ignore_errors=True)
    write_reports(base)

    # Check that the undoctored reports pass, so that each case fails on its own edit
    status, output = run([sys.executable, str(HERE / "lane_sheet.py"), "--reports", str(base),
                          "--rst", str(work / "lane_sheet" / "base.rst"), "--csv", str(work / "lane_sheet" / "base.csv")])
    outcomes.append(status == 0)
    print(f"selftest: lane_sheet/base: {'passes' if status == 0 else 'FAILS'} on reports within every target")
    if status != 0:
        print(output)

    for path in sorted((cases / "lane_sheet").glob("*.txt")):
        description, expect, edits = read_case(path)
        folder = work / "lane_sheet" / path.stem
        shutil.copytree(base, folder)
        for edit in edits:
            apply_edit(folder, edit, path.name)
        status, output = run([sys.executable, str(HERE / "lane_sheet.py"), "--reports", str(folder),
                              "--rst", str(folder / "sheet.rst"), "--csv", str(folder / "sheet.csv")])
        judge(f"lane_sheet/{path.stem}", description, expect, status, output, outcomes)


# Cell mix and flat timing: a folder of inputs, with one file replaced or removed by each case

def overlay(common, case_folder, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(common, target)
    for path in case_folder.iterdir():
        if path.name != "case.txt":
            shutil.copy(path, target / path.name)
    return read_case(case_folder / "case.txt")


def removals(edits):
    return [edit[1] for edit in edits if edit[0] == "remove"]


def cell_mix_cases(cases, work, lefs, outcomes):
    def check(folder):
        command = [sys.executable, str(HERE / "cell_mix.py"),
                   "--lane-netlist", str(folder / "lane.v"), "--top-netlist", str(folder / "top.v"),
                   "--lane-floorplan-def", str(folder / "lane_floorplan.def"), "--lane-def", str(folder / "lane.def"),
                   "--top-def", str(folder / "top.def"), "--report", str(folder / "cell_mix.csv")]
        for lef in lefs + [str(folder / "lane.lef")]:
            command += ["--lef", lef]
        return run(command)

    common = cases / "cell_mix" / "common"
    base = work / "cell_mix" / "base"
    shutil.rmtree(work / "cell_mix", ignore_errors=True)
    shutil.copytree(common, base)
    status, output = check(base)
    outcomes.append(status == 0)
    print(f"selftest: cell_mix/base: {'passes' if status == 0 else 'FAILS'} on inputs within every target")
    if status != 0:
        print(output)

    for case_folder in sorted(path for path in (cases / "cell_mix").iterdir() if path.name != "common"):
        folder = work / "cell_mix" / case_folder.name
        description, expect, edits = overlay(common, case_folder, folder)
        for name in removals(edits):
            (folder / name).unlink()
        status, output = check(folder)
        judge(f"cell_mix/{case_folder.name}", description, expect, status, output, outcomes)


def flat_timing_cases(cases, work, libs, outcomes):
    common = cases / "flat_timing" / "common"
    shutil.rmtree(work / "flat_timing", ignore_errors=True)
    for case_folder in sorted(path for path in (cases / "flat_timing").iterdir() if path.name != "common"):
        folder = work / "flat_timing" / case_folder.name
        description, expect, edits = overlay(common, case_folder, folder)
        for name in removals(edits):
            (folder / name).unlink()
        dropped = [edit[1] for edit in edits if edit[0] == "drop_libs"]
        case_libs = [lib for lib in libs if not any(word in pathlib.Path(lib).name for word in dropped)]
        environment = {
            "CHECKS_MODE": "func", "CHECKS_CORNER": "SS", "CHECKS_OUT": str(folder / "reports"),
            "CHECKS_LIBS": " ".join(case_libs),
            "CHECKS_TOP_NETLIST": str(folder / "top.v"), "CHECKS_LANE_NETLIST": str(folder / "lane.v"),
            "CHECKS_TOP_SPEF": str(folder / "top.spef"), "CHECKS_LANE_SPEF": str(folder / "lane.spef"),
            "CHECKS_SDC": "constraints/lnk_top.func.sdc",
        }
        status, output = run(["sta", "-no_splash", "-threads", "1", "-exit", str(HERE / "flat_timing.tcl")], environment)
        judge(f"flat_timing/{case_folder.name}", description, expect, status, output, outcomes)


# Spare check: small layouts from the case generator, each with one fault

def spare_check_cases(cases, work, lefs, outcomes):
    folder = work / "spare_check"
    shutil.rmtree(folder, ignore_errors=True)
    status, output = run([sys.executable, str(cases / "spare_check" / "make_cases.py"), "--out", str(folder)])
    if status != 0:
        outcomes.append(False)
        print(f"selftest: spare_check: FAIL the case generator stopped\n{output}")
        return

    for case_folder in sorted(path for path in folder.iterdir() if path.is_dir()):
        description, expect, edits = read_case(case_folder / "case.txt")
        command = [sys.executable, str(HERE / "spare_check.py"), "--def", str(case_folder / "final.def"),
                   "--start", str(case_folder / "start.def"), "--mix", str(cases / "spare_check" / "mix.json"),
                   "--json", str(case_folder / "spares.json")]
        for lef in lefs + [str(folder / "block.lef")]:
            command += ["--lef", lef]
        for edit in edits:
            if edit[0] == "option":
                command += edit[1:]
        status, output = run(command)
        name = f"spare_check/{case_folder.name}"
        if expect != "PASS":
            judge(name, description, expect, status, output, outcomes)
            continue
        accepted = status == 0 and output.rstrip().splitlines()[-1].startswith("spare check: PASS")
        outcomes.append(accepted)
        print(f"selftest: {name}: {'passes' if accepted else 'FAILS'} ({description})")
        if not accepted:
            print(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--libs", required=True, help="timing views of the slow corner")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM views")
    arguments = parser.parse_args()
    arguments.work = arguments.work.resolve()
    outcomes = []

    lane_sheet_cases(arguments.cases, arguments.work, outcomes)
    cell_mix_cases(arguments.cases, arguments.work, arguments.lef, outcomes)
    spare_check_cases(arguments.cases, arguments.work, arguments.lef, outcomes)
    flat_timing_cases(arguments.cases, arguments.work, arguments.libs.split(), outcomes)

    failed = outcomes.count(False)
    if failed:
        print(f"selftest: FAIL {failed} of {len(outcomes)} cases")
        return 1
    print(f"selftest: PASS, {len(outcomes)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
