#!/usr/bin/env python3
import argparse
import json
import os
import sys

IDLE_LIMIT = 0.12
PARTIAL_LIMIT = 0.40
COVERAGE_MIN = 0.90
RUNS = ["full", "partial", "idle"]


def read_run(folder):
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(folder, "macros.json")) as handle:
        macros = json.load(handle)
    counts = {}
    with open(os.path.join(folder, "annotation.txt")) as handle:
        for line in handle:
            key, value = line.split()
            counts[key] = int(value)
    with open(os.path.join(folder, "window.txt")) as handle:
        start_ns, end_ns = [float(value) for value in handle.read().split()]
    total = design["Total"]["total"]
    macro = design["Macro"]["total"]
    return {"total": total, "macro": macro, "cells": total - macro, "clock": design["Clock"]["total"],
            "sequential": design["Sequential"]["total"], "combinational": design["Combinational"]["total"],
            "leakage": design["Total"]["leakage"], "macros": {item["name"]: item["total"] for item in macros},
            "coverage": counts["annotated"] / counts["pins"], "annotated": counts["annotated"],
            "pins": counts["pins"], "start_ns": start_ns, "end_ns": end_ns}


def update_pending(path, key, row):
    # Only this script's own key is added, replaced or removed; every other row stays as it is.
    lines = []
    if os.path.exists(path):
        with open(path) as handle:
            lines = handle.read().splitlines()
    kept = [line for line in lines if not line.split() or line.split()[0] != key]
    if row:
        kept.append(row)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in kept))


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description="Power ratios from the three activity runs")
    parser.add_argument("build")
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--symbol-cycles", type=int, required=True)
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--pending", help="pending list that takes a row for each missed ratio")
    parser.add_argument("--cells-full-max-mw", type=float,
                        help="most standard-cell power at full load, in mW, clock tree included")
    parser.add_argument("--report", help="report file, by default power_report.txt in the build folder")
    arguments = parser.parse_args()

    runs = {name: read_run(os.path.join(arguments.build, name)) for name in RUNS}
    full = runs["full"]
    idle_ratio = runs["idle"]["cells"] / full["cells"]
    partial_ratio = runs["partial"]["total"] / full["total"]
    partial_cells_ratio = runs["partial"]["cells"] / full["cells"]
    partial_cycles = (runs["partial"]["end_ns"] - runs["partial"]["start_ns"]) / arguments.period_ns

    estimate = arguments.parasitics == "estimate"
    lines = []
    lines.append("Power at TT (0.7 V, 25 C) from bench activity on %s" % arguments.database)
    lines.append("Parasitics: %s" % {"extract": "extracted (OpenRCX)", "spef": "extracted (OpenRCX)",
                                     "estimate": "estimated from placement, not extracted"}[arguments.parasitics])
    lines.append("SRAM power comes from the typical-only fakeram Liberty and is an estimate.")
    lines.append("")
    lines.append("%-8s %12s %12s %10s %10s %10s %10s %10s %9s" % (
        "run", "window ns", "length ns", "total mW", "cells mW", "clock mW", "macros mW", "leak mW", "coverage"))
    for name in RUNS:
        run = runs[name]
        lines.append("%-8s %12s %12.0f %10s %10s %10s %10s %10s %8.1f%%" % (
            name, "%.0f-%.0f" % (run["start_ns"], run["end_ns"]), run["end_ns"] - run["start_ns"],
            milliwatts(run["total"]), milliwatts(run["cells"]), milliwatts(run["clock"]),
            milliwatts(run["macro"]), milliwatts(run["leakage"]), 100 * run["coverage"]))
    lines.append("")
    lines.append("partial window %.0f cycles, full-load symbol %d cycles" % (partial_cycles, arguments.symbol_cycles))
    lines.append("idle standard-cell power    %5.1f%% of full load (limit %.0f%%)" % (100 * idle_ratio,
                                                                                   100 * IDLE_LIMIT))
    lines.append("partial-load power          %5.1f%% of full load (limit %.0f%%)" % (100 * partial_ratio,
                                                                                   100 * PARTIAL_LIMIT))
    lines.append("partial standard-cell power %5.1f%% of full load" % (100 * partial_cells_ratio))
    # Standard-cell power is the full run's total less its macros, so the clock tree is in it, as it is in release
    # 1.1's 26.495 mW.
    goal = arguments.cells_full_max_mw
    if goal is not None:
        lines.append("full-load standard-cell power %.3f mW (limit %.3f mW), %s" % (
            1e3 * full["cells"], goal, "met" if 1e3 * full["cells"] <= goal else "missed"))
        lines.append("SRAM power is not in it, and the typical-only SRAM views enter it only through their pin loads "
                     "and output slews.")
    lines.append("")
    lines.append("%-40s %10s %10s %10s" % ("SRAM instance, mW", "full", "partial", "idle"))
    for name in sorted(full["macros"]):
        lines.append("%-40s %10s %10s %10s" % (name, milliwatts(full["macros"][name]),
                                              milliwatts(runs["partial"]["macros"].get(name, float("nan"))),
                                              milliwatts(runs["idle"]["macros"].get(name, float("nan")))))

    problems = []
    for name in RUNS:
        if runs[name]["coverage"] < COVERAGE_MIN:
            problems.append("%s activity covers %.1f%% of pins, under %.0f%%" % (
                name, 100 * runs[name]["coverage"], 100 * COVERAGE_MIN))
    if abs(partial_cycles - arguments.symbol_cycles) > 2:
        problems.append("partial window of %.0f cycles differs from the symbol's %d" % (partial_cycles,
                                                                                      arguments.symbol_cycles))
    if len(full["macros"]) != 10:
        problems.append("%d SRAM instances reported, expected 10" % len(full["macros"]))

    misses = []
    source = "tests/power/run.sh on %s%s" % (os.path.basename(arguments.database),
                                            ", estimated parasitics" if estimate else "")
    rows = {"power_idle_ratio": None, "power_partial_ratio": None}
    if goal is not None:
        rows["power_full_goal"] = None
    if idle_ratio > IDLE_LIMIT:
        rows["power_idle_ratio"] = "power_idle_ratio  idle standard-cell power %.1f%% of full load (limit %.0f%%), %s" % (
            100 * idle_ratio, 100 * IDLE_LIMIT, source)
        misses.append("idle ratio")
    if partial_ratio > PARTIAL_LIMIT:
        rows["power_partial_ratio"] = "power_partial_ratio  partial load %.1f%% of full load (limit %.0f%%), %s" % (
            100 * partial_ratio, 100 * PARTIAL_LIMIT, source)
        misses.append("partial ratio")
    if goal is not None and 1e3 * full["cells"] > goal:
        rows["power_full_goal"] = "power_full_goal  full-load standard-cell power %.3f mW (at most %.3f mW), %s" % (
            1e3 * full["cells"], goal, source)
        misses.append("full-load standard-cell power")

    report = "\n".join(lines) + "\n"
    with open(arguments.report or os.path.join(arguments.build, "power_report.txt"), "w") as handle:
        handle.write(report)
    print(report)
    if problems:
        for problem in problems:
            print("problem: %s" % problem)
        print("POWER FAIL")
        return 1
    if arguments.pending and not estimate:
        for key, row in rows.items():
            update_pending(arguments.pending, key, row)
    if misses and arguments.pending and not estimate:
        print("POWER OPEN %s over the limit, written to %s" % (" and ".join(misses), arguments.pending))
        return 0
    if misses:
        print("POWER FAIL %s over the limit" % " and ".join(misses))
        return 1
    full_cells = ", full-load standard cells %.3f mW" % (1e3 * full["cells"]) if goal is not None else ""
    print("POWER PASS idle %.1f%%, partial %.1f%% of full load%s" % (100 * idle_ratio, 100 * partial_ratio,
                                                                     full_cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
