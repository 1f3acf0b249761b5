#!/usr/bin/env python3
import argparse
import re
import sys

# OpenSTA looks an instance up by its name in the database, escapes included, and takes a quoted name as it
# stands. Verilator writes the netlist's name, which is the database name without its escapes. Net names are
# matched only against pins, so names of internal nets are left out.
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")


def quoted(name):
    return '"%s" instance' % name.replace("\\", "\\\\").replace('"', '\\"')


def main():
    parser = argparse.ArgumentParser(description="Cut the design's scope out of a Verilator SAIF for OpenSTA")
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--instances", required=True, help="instance names of the database, one a line")
    parser.add_argument("--scope", required=True, help="instance path of the design, e.g. power_top/tb/dut")
    parser.add_argument("--design", required=True, help="name of the top instance in the output")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--clock", default="clk", help="clock port whose toggles are checked")
    parser.add_argument("--period-ps", type=float, default=941.0)
    arguments = parser.parse_args()

    database_names = {}
    with open(arguments.instances) as handle:
        for line in handle:
            name = line.rstrip("\n")
            if name:
                database_names[name.replace("\\", "")] = name
    unmatched = []

    target = arguments.scope.split("/")
    duration = arguments.end_ps - arguments.start_ps
    if duration <= 0:
        sys.exit("saif_scope: empty window")

    stack = []                  # open groups: ("INSTANCE", name) or ("NET", None)
    inside = 0                  # depth of the design's instance in the stack, 0 when outside
    found = False
    timescale = None
    written_duration = None
    nets = 0
    instances = 0
    clock_toggles = None
    lines = []
    with open(arguments.saif) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(TIMESCALE"):
                timescale = text
                continue
            if text.startswith("(DURATION"):
                written_duration = int(text.split()[1].rstrip(")"))
                continue
            if text.startswith("(INSTANCE "):
                name = text[len("(INSTANCE "):].strip()
                stack.append(("INSTANCE", name))
                path = [entry[1] for entry in stack if entry[0] == "INSTANCE"]
                if inside:
                    if len(stack) == inside + 1 and name in database_names:
                        lines.append("(INSTANCE %s" % quoted(database_names[name]))
                    else:
                        lines.append("(INSTANCE %s" % quoted(name))
                        unmatched.append(name)
                    instances += 1
                elif path[-len(target):] == target:
                    inside = len(stack)
                    found = True
                    lines.append("(INSTANCE %s" % arguments.design)
                continue
            if text == "(NET":
                stack.append(("NET", None))
                if inside:
                    lines.append("(NET")
                continue
            if text == ")":
                if not stack:
                    continue
                kind, _ = stack.pop()
                if inside:
                    lines.append(")")
                    if len(stack) < inside:
                        inside = 0
                continue
            if inside and stack and stack[-1][0] == "NET":
                match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) (.*)\)$", text)
                if not match:
                    sys.exit("saif_scope: cannot read line '%s'" % text)
                name, _, high, rest = match.groups()
                if not PLAIN.fullmatch(name):
                    continue
                lines.append("(%s (T0 %d) (T1 %s) %s)" % (name, duration - int(high), high, rest))
                nets += 1
                if len(stack) == inside + 1 and name == arguments.clock:
                    clock_toggles = int(re.search(r"\(TC (\d+)\)", rest).group(1))

    if not found:
        sys.exit("saif_scope: scope %s not found" % arguments.scope)
    if timescale != "(TIMESCALE 1ps)" or written_duration != arguments.end_ps:
        sys.exit("saif_scope: expected a 1 ps SAIF closed at %d ps, found %s and %s" % (
            arguments.end_ps, timescale, written_duration))

    # The clock port shows whether every change was traced; each period gives two.
    expected = 2 * duration / arguments.period_ps
    if clock_toggles is None or abs(clock_toggles - expected) > 0.01 * expected + 2:
        sys.exit("saif_scope: %s toggles %s times, expected about %.0f" % (arguments.clock, clock_toggles, expected))

    # Verilator counts the duration from time zero; the window is what the counts cover.
    with open(arguments.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "%s")\n(DIVIDER / )\n'
                     "(TIMESCALE 1 ps)\n(DURATION %d)\n" % (arguments.design, duration))
        handle.write("\n".join(lines))
        handle.write("\n)\n")
    print("saif_scope: %d instances and %d nets over %d ps, %d instances not in the database%s" % (
        instances, nets, duration, len(unmatched), " (first %s)" % unmatched[0] if unmatched else ""))


if __name__ == "__main__":
    main()
