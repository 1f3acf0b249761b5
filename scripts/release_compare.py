# Before-and-after tables of two full builds, in reStructuredText, for a release record.
#
#   python3 scripts/release_compare.py BEFORE_BUILD AFTER_BUILD [--names "release 1.1" "release 1.2"]
#       [--cells-before LOG] [--cells-after LOG]
#
# Each BUILD is a build folder of `make signoff` or `make release`: it reads signoff/yawl_srsce/report.json (sign-off's
# figures), own_checks/power.log (the power run's table), flow/reports/asap7/yawl_srsce/base/6_check_{slow,fast}.rpt
# (the own clock targets), the flow's and the views' logs (time and peak memory of each step, as
# scripts/stage_times.py reads them), and a log of scripts/cell_breakdown.py on the build's 6_final.odb
# (own_checks/size_goals.log unless --cells-* names another). Every figure must be found: a missing file, section or
# line stops the script with exit status 1, so that no table is written with a gap.
import argparse
import json
import os
import re
import subprocess
import sys

PLAN_GROUPS = [
    ("SRS input and correlator", ["correlator"], 4000),
    ("transform pipeline (feed, transform, derotation, averaging)", ["feed", "transform", "derotation", "averaging"],
     13500),
    ("section type 6", ["st6"], 2500),
    ("bank interface", ["banks"], 5000),
    ("MAC array, one lane", ["lane"], 7000),
    ("LDL solver", ["solver"], 6000),
    ("weight output", ["weight_output"], 1500),
    ("sequencer, power controller, gates, weights-phase control", ["sequencer", "weight_control"], 1500),
    ("AXI4-Lite and register file", ["axil"], 2500),
]
SUMMARY_CLASSES = ["registers", "inverters at register outputs", "logic", "clock gates",
                   "clock tree buffers and inverters", "timing and slew repair buffers", "port buffers", "tie cells",
                   "hold buffers", "tap cells", "macros"]
STAGES = [
    ("synthesis", ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]),
    ("floorplan", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("global placement", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"]),
    ("resizing and detailed placement", ["3_4_place_resized", "3_5_place_dp"]),
    ("clock tree with its repair", ["4_1_cts"]),
    ("global routing with repair", ["5_1_grt"]),
    ("detailed routing", ["5_2_route"]),
    ("fill, GDS", ["5_3_fillcell", "6_1_fill", "6_1_merge"]),
    ("final report (extraction)", ["6_report"]),
]


def fail(message):
    sys.exit("release_compare: " + message)


def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as handle:
        return handle.read()


def figures(build):
    report = json.loads(read(os.path.join(build, "signoff/yawl_srsce/report.json")))
    return report["verdict"], report.get("release", False), report["figures"]


def figure(figs, key):
    if key not in figs:
        fail("sign-off figure %s is missing" % key)
    return figs[key]


def power(build):
    rows = {}
    for line in read(os.path.join(build, "own_checks/power.log")).splitlines():
        m = re.match(r"(full|partial|idle)\s+\d+-\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+%$",
                     line)
        if m:
            rows[m.group(1)] = dict(zip(["total", "cells", "clock", "macros", "leak"], map(float, m.groups()[1:])))
    for run in ("full", "partial", "idle"):
        if run not in rows:
            fail("the power log of %s has no %s row" % (build, run))
    return rows


def clock_check(build):
    result = {}
    for corner in ("slow", "fast"):
        text = read(os.path.join(build, "flow/reports/asap7/yawl_srsce/base/6_check_%s.rpt" % corner))
        m = re.search(r"clk insertion delay: latest register ([\d.]+) ps", text)
        u = re.search(r"utilization ([\d.]+)% of the free core", text)
        if not m or not u:
            fail("the %s clock check of %s has no insertion or utilization line" % (corner, build))
        result[corner] = float(m.group(1))
        result["utilization"] = float(u.group(1))
    return result


def cells(path):
    units, classes, hold = {}, {}, {}
    current = None
    text = read(path)
    for line in text.splitlines():
        m = re.match(r"UNIT (\S+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s", line)
        if m:
            c, a, r, i, l, h, o = m.groups()[1:]
            units[m.group(1)] = dict(cells=int(c), area=float(a), logic=int(r) + int(i) + int(l), hold=int(h))
            continue
        if line.startswith("CLASS class "):
            continue
        m = re.match(r"CLASS( +)(\S.*?)\s+(\d+)\s+([\d.]+)$", line)
        if m:
            name = m.group(2)
            if len(m.group(1)) > 1:
                if current is None:
                    fail("a sub-class line before any class in %s: %s" % (path, line))
                if current == "hold buffers":
                    hold[name] = int(m.group(3))
            else:
                current = name
                classes[name] = (int(m.group(3)), float(m.group(4)))
        elif line.startswith("CLASS"):
            fail("unread class line in %s: %s" % (path, line))
    if "CELL BREAKDOWN DONE" not in text or not units or not classes:
        fail("%s is no complete log of scripts/cell_breakdown.py" % path)
    return units, classes, hold


def stage_times(build):
    logs = [os.path.join(build, "flow/logs/asap7/yawl_srsce/base")]
    out = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "stage_times.py")] + logs,
                         capture_output=True, text=True)
    if out.returncode != 0:
        fail("stage_times.py failed on %s: %s" % (build, out.stderr.strip()))
    steps = {}
    for line in out.stdout.splitlines():
        m = re.match(r"(\S+)\s+(\d+):(\d+)\s+([\d.]+)$", line)
        if m:
            steps[m.group(1)] = (int(m.group(2)) * 60 + int(m.group(3)), float(m.group(4)))
    result = []
    for title, names in STAGES:
        missing = [name for name in names if name not in steps]
        if missing:
            fail("no time of %s in %s" % (", ".join(missing), logs[0]))
        seconds = sum(steps[name][0] for name in names)
        peak = max(steps[name][1] for name in names)
        result.append((title, seconds, peak))
    return result


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def ps(value):
    return "%+.1f ps" % (1000.0 * value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--cells-before")
    parser.add_argument("--cells-after")
    args = parser.parse_args()
    builds = [args.before, args.after]
    cell_logs = [args.cells_before or os.path.join(args.before, "own_checks/size_goals.log"),
                 args.cells_after or os.path.join(args.after, "own_checks/size_goals.log")]
    sides = []
    for build, log in zip(builds, cell_logs):
        verdict, release, figs = figures(build)
        sides.append(dict(verdict=verdict, release=release, figs=figs, power=power(build), clock=clock_check(build),
                          cells=cells(log), stages=stage_times(build)))
    names = args.names
    out = []

    out.append("Units against the plan (logic: registers, inverters at register outputs and synthesized logic)\n")
    rows = []
    totals = [0, 0, 0, 0, 0]
    for title, units, plan in PLAN_GROUPS:
        row = [title, "{:,}".format(plan)]
        for index, side in enumerate(sides):
            u = side["cells"][0]
            for unit in units:
                if unit not in u:
                    fail("unit %s missing in %s" % (unit, cell_logs[index]))
            logic = sum(u[unit]["logic"] for unit in units)
            allc = sum(u[unit]["cells"] for unit in units)
            row += ["{:,}".format(logic), "{:,}".format(allc)]
            totals[1 + 2 * index] += logic
            totals[2 + 2 * index] += allc
        totals[0] += plan
        rows.append(row)
    rows.append(["total", "{:,}".format(totals[0])] + ["{:,}".format(t) for t in totals[1:]])
    out.append(table(["plan's unit", "planned", names[0] + ", logic", names[0] + ", all cells",
                      names[1] + ", logic", names[1] + ", all cells"], rows))

    out.append("\nCells and area by unit (all cells, standard cells and macros)\n")
    rows = []
    order = list(sides[1]["cells"][0].keys())
    for unit in order:
        b = sides[0]["cells"][0].get(unit)
        a = sides[1]["cells"][0][unit]
        if b is None:
            fail("unit %s missing in %s" % (unit, cell_logs[0]))
        rows.append([unit, "{:,}".format(b["cells"]), "%.1f" % b["area"], "{:,}".format(a["cells"]), "%.1f" % a["area"]])
    out.append(table(["unit", names[0] + ", cells", "area, um2", names[1] + ", cells", "area, um2"], rows))

    out.append("\nCells and area by class\n")
    rows = []
    for name in SUMMARY_CLASSES:
        row = [name]
        for index, side in enumerate(sides):
            if name not in side["cells"][1]:
                fail("class %s missing in %s" % (name, cell_logs[index]))
            count, area = side["cells"][1][name]
            row += ["{:,}".format(count), "%.1f" % area]
        rows.append(row)
    out.append(table(["class", names[0] + ", cells", "area, um2", names[1] + ", cells", "area, um2"], rows))

    out.append("\nHold buffers by path class\n")
    rows = []
    keys = sorted(set(sides[0]["cells"][2]) | set(sides[1]["cells"][2]),
                  key=lambda k: -sides[1]["cells"][2].get(k, 0))
    for key in keys:
        rows.append([key, "{:,}".format(sides[0]["cells"][2].get(key, 0)),
                     "{:,}".format(sides[1]["cells"][2].get(key, 0))])
    rows.append(["total", "{:,}".format(sides[0]["cells"][1]["hold buffers"][0]),
                 "{:,}".format(sides[1]["cells"][1]["hold buffers"][0])])
    out.append(table(["class", names[0], names[1]], rows))

    out.append("\nSign-off, power and clock figures\n")
    rows = []

    def add(title, func):
        rows.append([title] + [func(side) for side in sides])

    add("sign-off verdict", lambda s: "%s%s" % (s["verdict"], ", release bars" if s["release"] else ""))
    add("placed cells, logic cells, registers", lambda s: "{:,}, {:,}, {:,}".format(
        int(figure(s["figs"], "placed_cells")), int(figure(s["figs"], "logic_cells")), int(figure(s["figs"], "registers"))))
    add("synthesized cells", lambda s: "{:,}".format(int(figure(s["figs"], "synth_cells"))))
    add("standard-cell area, macro area", lambda s: "{:,.0f} um2, {:,.0f} um2".format(
        figure(s["figs"], "cell_area_um2"), figure(s["figs"], "macro_area_um2")))
    add("die (width x height), core utilization", lambda s: "{:,.0f} um2 ({} x {} um), {:.1f}%".format(
        figure(s["figs"], "die_area_um2"), figure(s["figs"], "die_width_um"), figure(s["figs"], "die_height_um"),
        figure(s["figs"], "utilisation_pct")))
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            add("worst %s, %s mode (SS, TT, FF)" % (kind, "functional" if mode == "func" else "shift"),
                lambda s, m=mode, k=kind: ", ".join(
                    ps(figure(s["figs"], "%s_slack_%s_%s_ns" % (k, m, c))) for c in ("SS", "TT", "FF")))
    add("power at full load, own check at TT (total, standard cells, clock, macros)", lambda s: "%.3f, %.3f, %.3f, %.3f mW" % (
        s["power"]["full"]["total"], s["power"]["full"]["cells"], s["power"]["full"]["clock"], s["power"]["full"]["macros"]))
    add("partial load (total, share of full load)", lambda s: "%.3f mW, %.1f%%" % (
        s["power"]["partial"]["total"], 100.0 * s["power"]["partial"]["total"] / s["power"]["full"]["total"]))
    add("idle (standard cells, share of full load's standard cells)", lambda s: "%.3f mW, %.1f%%" % (
        s["power"]["idle"]["cells"], 100.0 * s["power"]["idle"]["cells"] / s["power"]["full"]["cells"]))
    add("sign-off power on its workload, of it clock", lambda s: "%.2f mW, %.2f mW" % (
        figure(s["figs"], "power_mw"), figure(s["figs"], "clock_power_mw")))
    add("static IR drop, worst rail", lambda s: "%.2f%% (%.1f mV)" % (figure(s["figs"], "ir_drop_pct"),
                                                                       figure(s["figs"], "ir_drop_mv")))
    add("port registers from the mean, sign-off (worst corner)", lambda s: "%.1f ps" % (1000 * figure(s["figs"], "port_skew_ns")))
    add("insertion, latest clk register, own check (SS, FF)", lambda s: "%.1f ps, %.1f ps" % (
        s["clock"]["slow"], s["clock"]["fast"]))
    add("clock slew at TT, sign-off", lambda s: "%.1f ps" % figure(s["figs"], "clock_slew_ps"))
    add("wire length, vias", lambda s: "{:,.0f} um, {:,}".format(figure(s["figs"], "wire_length_um"), int(figure(s["figs"], "vias"))))
    add("router violations, DRC violations", lambda s: "%d, %d" % (figure(s["figs"], "router_violations"),
                                                                    figure(s["figs"], "drc_violations")))
    add("line and branch coverage", lambda s: "%.2f%%, %.2f%%" % (figure(s["figs"], "lines_percent"),
                                                                   figure(s["figs"], "branches_percent")))
    out.append(table(["figure", names[0], names[1]], rows))

    out.append("\nTime and peak memory by flow step (GNU time of each ORFS step)\n")
    rows = []
    for (title, b_s, b_m), (_, a_s, a_m) in zip(sides[0]["stages"], sides[1]["stages"]):
        rows.append([title, "%d:%02d, %.1f GiB" % (b_s // 60, b_s % 60, b_m), "%d:%02d, %.1f GiB" % (a_s // 60, a_s % 60, a_m)])
    out.append(table(["step", names[0], names[1]], rows))

    print("\n".join(out))


if __name__ == "__main__":
    main()
