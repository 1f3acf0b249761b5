#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import srsce_model as model  # noqa: E402

LATENCY = 8        # issue to the first cycle in which a written slot can be read
EXPO_LATENCY = 9   # the common exponents are written one stage after write-back

# REGISTER FILE SLOTS
LOWER = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def lo(i, j):
    return LOWER.index((i, j))


def dg(j):
    return 6 + j


def ex(i, j):
    return 10 + LOWER.index((i, j))


def yy(j):
    return 16 + j


F = 20
U = 21
NMIN = 22          # pseudo slots for the interlock
EXP_A = 23
EXP_S = 24
MX = 25            # order only
C1 = 28
C20 = 29
C23 = 30

KIND = {"mul": 1, "load": 2, "prep": 3, "expo": 4, "wait": 5, "end": 6}
FIN = {None: 0, "rf": 1, "im": 2, "max": 3}
SHIFT = {0: 0, 20: 1, 22: 2, 23: 3, "n2": 4, "nq": 5, "s2": 6, "ea": 7}


def instr(kind, a=0, b=0, conj=0, first=0, neg=0, fin=None, shift=0, sat25=0, real=0, dest=0, col=0,
          release=0):
    return dict(kind=kind, a=a, b=b, conj=conj, first=first, neg=neg, fin=fin, shift=shift, sat25=sat25,
                real=real, dest=dest, col=col, release=release, half=0)


REAL_SOURCES = {6, 7, 8, 9, 16, 17, 18, 19, 20, 21, 28, 29, 30}


def split_complex(groups):
    # The multiplier takes a real second operand, so a complex one is applied in two halves: b_re, then j b_im.
    for group in groups:
        body = []
        for ins in group["body"]:
            if ins["kind"] == "mul" and ins["b"] not in REAL_SOURCES:
                body.append(dict(ins, fin=None, half=0))
                body.append(dict(ins, first=0, half=1))
            else:
                body.append(ins)
        group["body"] = body
    return groups


def reads(ins):
    r = set()
    if ins["kind"] == "mul":
        for s in (ins["a"], ins["b"]):
            if s < 22:
                r.add(s)
    if ins["kind"] == "prep":
        r.add(ins["a"])
    if ins["shift"] == "nq":
        r.add(NMIN)
    if ins["shift"] == "s2":
        r.add(EXP_S)
    if ins["shift"] == "ea":
        r.add(EXP_A)
    if ins["kind"] == "expo":
        r.add(MX)
    return r


def writes(ins):
    w = set()
    if ins["fin"] == "rf":
        w.add(ins["dest"])
    if ins["kind"] == "prep":
        w |= {F, yy(ins["col"]), NMIN}
    if ins["kind"] == "expo":
        w |= {EXP_S if ins["dest"] else EXP_A, MX}
    if ins["fin"] == "max":
        w.add(MX)
    return w


# PROGRAM IN STEP ORDER
def build():
    groups = []

    def group(name, body, barrier=False):
        groups.append(dict(name=name, body=body, barrier=barrier))

    entries = [(u, u) for u in range(4)] + [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    for e in range(10):
        group("max_a%d" % e, [dict(instr("load", first=1, fin="max"), entry=e)])
    group("expo_a", [instr("expo", dest=0)])
    for e, (u, v) in enumerate(entries):
        slot = dg(u) if u == v else lo(v, u)
        group("load%d" % e, [dict(instr("load", dest=slot, first=1, fin="rf", shift="ea"), entry=e)])

    for j in range(4):
        if j > 0:
            body = [instr("mul", a=dg(j), b=C20, first=1)]
            body += [instr("mul", a=lo(j, k), conj=1, b=ex(j, k), neg=1) for k in range(j)]
            body[-1].update(fin="rf", dest=dg(j), shift=20, real=1)
            group("d%d" % j, body)
        group("prep%d" % j, [instr("prep", a=dg(j), col=j, first=1)])
        for step in range(2):
            group("newton%d%du" % (j, step), [instr("mul", a=C23, b=C23, first=1),
                                              instr("mul", a=F, b=yy(j), neg=1, fin="rf", dest=U, shift=22,
                                                    sat25=1)])
            group("newton%d%dy" % (j, step), [instr("mul", a=yy(j), b=U, first=1, fin="rf", dest=yy(j), shift=23,
                                                    sat25=1)])
        for i in range(j + 1, 4):
            if j > 0:
                body = [instr("mul", a=lo(i, j), b=C20, first=1)]
                body += [instr("mul", a=lo(j, k), conj=1, b=ex(i, k), neg=1) for k in range(j)]
                body[-1].update(fin="rf", dest=lo(i, j), shift=20)
                group("v%d%d" % (i, j), body)
            group("l%d%d" % (i, j), [instr("mul", a=lo(i, j), b=yy(j), first=1, fin="rf", dest=lo(i, j),
                                           shift="n2", col=j)])
        for i in range(j + 1, 4):
            group("e%d%d" % (i, j), [instr("mul", a=lo(i, j), b=dg(j), first=1, fin="rf", dest=ex(i, j),
                                           shift=20)])

    for j in range(4):
        for i in range(j + 1, 4):
            body = [instr("mul", a=lo(i, j), b=C20, first=1, neg=1)]
            body += [instr("mul", a=lo(i, k), b=ex(k, j), neg=1) for k in range(j + 1, i)]
            body[-1].update(fin="rf", dest=ex(i, j), shift=20)
            group("x%d%d" % (i, j), body)

    for j in range(4):
        group("q%d" % j, [instr("mul", a=yy(j), b=C1, first=1, fin="rf", dest=yy(j), shift="nq", col=j,
                                sat25=1)])
        group("td%d" % j, [instr("mul", a=yy(j), b=C20, first=1, fin="rf", dest=dg(j), shift=23, real=1)])
    for j in range(4):
        for k in range(j + 1, 4):
            group("t%d%d" % (k, j), [instr("mul", a=ex(k, j), b=yy(k), first=1, fin="rf", dest=lo(k, j),
                                           shift=23)])

    def s_chain(i, j, fin):
        body = []
        for k in range(max(i, j), 4):
            a = C20 if k == i else ex(k, i)
            b = dg(j) if k == j else lo(k, j)
            body.append(instr("mul", a=a, conj=1, b=b))
        body[0]["first"] = 1
        if fin == "max":
            body[-1].update(fin="max", dest=4 * i + j)
        else:
            body[-1].update(fin="im", dest=4 * i + j, shift="s2")
        return body

    for i in range(4):
        for j in range(4):
            group("s%d%d" % (i, j), s_chain(i, j, "max"))
    group("expo_s", [instr("expo", dest=1)])
    group("wait", [instr("wait")], barrier=True)
    for i in range(4):
        for j in range(4):
            group("im%d%d" % (i, j), s_chain(i, j, "im"))
    group("end", [instr("end")], barrier=True)
    return groups


# DEPENDENCIES AND LIST SCHEDULING
def schedule(groups):
    count = len(groups)
    preds = [dict() for _ in range(count)]    # predecessor -> needs latency
    for b in range(count):
        rb = set().union(*[reads(x) for x in groups[b]["body"]])
        wb = set().union(*[writes(x) for x in groups[b]["body"]])
        for a in range(b):
            ra = set().union(*[reads(x) for x in groups[a]["body"]])
            wa = set().union(*[writes(x) for x in groups[a]["body"]])
            raw = (wa & rb) - {MX}
            if raw:
                preds[b][a] = True
            elif (wa & wb) or (ra & wb) or (MX in wa and MX in rb):
                preds[b].setdefault(a, False)
            if groups[a]["barrier"] or groups[b]["barrier"]:
                preds[b].setdefault(a, False)
    # longest path to the end, for priority
    height = [0] * count
    for a in reversed(range(count)):
        succ = [b for b in range(a + 1, count) if a in preds[b]]
        height[a] = len(groups[a]["body"]) + max([height[b] + (LATENCY if preds[b][a] else 0) for b in succ],
                                                 default=0)
    ready_time = {}       # slot -> cycle from which it may be read
    order = []
    done = set()
    cycle = 0

    def start_time(g, now):
        t = now
        for ins in groups[g]["body"]:
            need = max([ready_time.get(s, 0) for s in reads(ins)], default=0)
            t = max(t, need)
            t += 1
        return t - len(groups[g]["body"])

    while len(done) < count:
        candidates = [g for g in range(count) if g not in done and all(p in done for p in preds[g])]
        best = min(candidates, key=lambda g: (start_time(g, cycle), -height[g], g))
        for ins in groups[best]["body"]:
            need = max([ready_time.get(s, 0) for s in reads(ins)], default=0)
            cycle = max(cycle, need)
            for s in writes(ins):
                ready_time[s] = cycle + (EXPO_LATENCY if s in (EXP_A, EXP_S) else LATENCY)
            order.append(dict(ins, group=groups[best]["name"]))
            cycle += 1
        done.add(best)
    releases = [n for n, x in enumerate(order) if x["kind"] == "load" and x["fin"] == "rf"]
    order[releases[-1]]["release"] = 1
    return order, cycle


# ISSUE CYCLES
# The solver's interlock holds an instruction while an older writer of one of its sources is between issue and
# write-back, which is the rule of schedule() with one exception. The running maximum is not interlocked, because
# EXPO takes it at its own write-back, after every older FIN_MAX instruction has written back. schedule() still
# holds an EXPO until LATENCY cycles after the last of them, which at both EXPO instructions (10 and 165) is 7
# cycles more than the hardware waits, so END issues at cycle 380 in the hardware and at 394 in schedule()'s plan.
# The replay below follows the hardware, with WAIT taken as not waiting.
def issue_cycles(order):
    ready_time = {}
    cycles = []
    cycle = 0
    for ins in order:
        cycle = max([cycle] + [ready_time.get(s, 0) for s in reads(ins) - {MX}])
        for s in writes(ins) - {MX}:
            ready_time[s] = cycle + (EXPO_LATENCY if s in (EXP_A, EXP_S) else LATENCY)
        cycles.append(cycle)
        cycle += 1
    return cycles


def emit_schedule(cycles, path):
    lines = ["// Solver issue cycles, generated by scripts/gen_solver_program.py; do not edit.",
             "localparam int SOLVER_END_ISSUE = %d;   // cycles from the first issue to END's" % cycles[-1],
             ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# FUNCTIONAL MODEL OF THE PROGRAM
def bitlength_exponent(value):
    return value.bit_length() - 23 if value else 0


def run(order, lane_gram, noise_var, ues):
    rf = [(0, 0)] * 22
    n = [0] * 4
    state = dict(nmin=0, mx=0, ea=0, s2=0)
    im = [[(0, 0)] * 4 for _ in range(4)]
    acc = (0, 0)
    entries = [(u, u) for u in range(4)] + [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

    def source(s):
        return {C1: (1, 0), C20: (1 << 20, 0), C23: (1 << 23, 0)}.get(s) or rf[s]

    def shift_of(ins):
        sh = ins["shift"]
        if sh == "n2":
            return n[ins["col"]] + 2
        if sh == "nq":
            return max(n[ins["col"]] - state["nmin"], 0)
        if sh == "s2":
            return state["s2"]
        if sh == "ea":
            return state["ea"] + 23 if state["ea"] < 0 else state["ea"]
        return sh

    for ins in order:
        kind = ins["kind"]
        if kind in ("mul", "load"):
            if kind == "mul":
                a = source(ins["a"])
                b = source(ins["b"])
                if ins["conj"]:
                    a = (a[0], -a[1])
                prod = model.cmul(a, (0, b[1]) if ins["half"] else (b[0], 0))
            else:
                u, v = entries[ins["entry"]]
                active = u < ues and v < ues
                g = lane_gram[u][v] if active else (0, 0)
                if u == v:
                    g = (model.sat(g[0] + noise_var, 40) if active else 0, 0)
                else:
                    g = (g[0], -g[1])
                if ins["shift"] == "ea" and state["ea"] < 0:
                    g = (g[0] << 23, g[1] << 23)
                prod = g
            if ins["neg"]:
                prod = (-prod[0], -prod[1])
            acc = prod if ins["first"] else model.cadd(acc, prod)
            if ins["fin"] is None:
                continue
            sh = shift_of(ins) if ins["fin"] != "max" else 0
            value = (model.rhe(acc[0], sh), model.rhe(acc[1], sh))
            if ins["fin"] == "max":
                i, j = divmod(ins["dest"], 4)
                if kind == "load" or (i < ues and j < ues):
                    state["mx"] |= abs(value[0]) | abs(value[1])
            elif ins["fin"] == "im":
                i, j = divmod(ins["dest"], 4)
                im[i][j] = (model.sat(value[0], 24), model.sat(value[1], 24)) if i < ues and j < ues else (0, 0)
            else:
                bits = 25 if ins["sat25"] else 24
                value = (model.sat(value[0], bits), 0 if ins["real"] else model.sat(value[1], bits))
                rf[ins["dest"]] = value
        elif kind == "prep":
            j = ins["col"]
            dp = max(rf[ins["a"]][0], 1)
            n[j] = dp.bit_length()
            f = dp << (23 - n[j])
            rf[F] = (f, 0)
            rf[yy(j)] = (model.SEED[(f >> 16) & 63], 0)
            if j == 0:
                state["nmin"] = n[j]
            elif j < ues:
                state["nmin"] = min(state["nmin"], n[j])
        elif kind == "expo":
            state["s2" if ins["dest"] else "ea"] = bitlength_exponent(state["mx"])
            state["mx"] = 0
    e = state["nmin"] + state["ea"] - state["s2"] - 3
    return im, state["s2"] - 39 - state["nmin"] - state["ea"], e


def random_gram(rng, ues, antennas, power, absent):
    h = []
    for _ in range(antennas):
        row = []
        for u in range(4):
            if u >= ues or u == absent:
                row.append((0, 0))
            else:
                row.append((rng.randint(-power, power), rng.randint(-power, power)))
        h.append(row)
    est = [[row] for row in h]
    return model.gram(est, 0, 4), est


def check(order, trials):
    rng = random.Random(1)
    for trial in range(trials):
        ues = rng.randint(1, 4)
        antennas = rng.choice([1, 2, 4, 8, 32])
        power = rng.choice([0, 1, 3, 100, 2000, 32767])
        noise = rng.choice([0, 1, 1000, 1 << 20, (1 << 32) - 1])
        absent = rng.choice([-1, -1, rng.randint(0, 3)])
        G, est = random_gram(rng, ues, antennas, power, absent)
        Im, eI, _ = run(order, G, noise, ues)
        ref_im, ref_ei = model.solve(model.gram(est, 0, ues), noise, ues)
        if Im != [list(r) for r in ref_im] or eI != ref_ei:
            print("mismatch in trial %d: ues %d antennas %d power %d noise %d" % (trial, ues, antennas, power,
                                                                                   noise))
            print(Im, eI)
            print(ref_im, ref_ei)
            return False
    return True


# VERILOG
def encode(ins):
    word = KIND[ins["kind"]]
    word |= (ins["a"] & 31) << 3
    word |= (ins["b"] & 31) << 8
    word |= ins["conj"] << 13
    word |= ins["first"] << 14
    word |= ins["neg"] << 15
    word |= FIN[ins["fin"]] << 16
    word |= SHIFT[ins["shift"]] << 18
    word |= ins["sat25"] << 21
    word |= ins["real"] << 22
    word |= (ins["dest"] & 31) << 23
    word |= ins.get("entry", 0) << 28
    word |= ins["col"] << 32
    word |= ins["release"] << 34
    word |= ins["half"] << 35
    return word


def emit(order, path):
    lines = ["// LDL solver microprogram, generated by scripts/gen_solver_program.py; do not edit.",
             "module srsce_solver_program (",
             "  input  wire [7:0]  address,",
             "  output reg  [35:0] word",
             ");",
             "",
             "  always @(*) begin",
             "    case (address)"]
    for n, ins in enumerate(order):
        lines.append("      8'd%d: word = 36'h%09x;   // %s" % (n, encode(ins), ins["group"]))
    lines += ["      default: word = 36'h%09x;" % KIND["end"],
              "    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Schedule the LDL solver microprogram, check it against the "
                                                 "reference model and write its ROM.")
    parser.add_argument("--output", default=os.path.join(HERE, "..", "rtl", "srsce_solver_program.v"))
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--schedule", help="also write the issue cycles as a SystemVerilog include for the "
                                           "testbench")
    arguments = parser.parse_args()
    order, cycles = schedule(split_complex(build()))
    if not check(order, arguments.trials):
        sys.exit(1)
    emit(order, arguments.output)
    print("%d instructions, about %d cycles without waiting" % (len(order), cycles))
    if arguments.schedule:
        issued = issue_cycles(order)
        emit_schedule(issued, arguments.schedule)
        print("END issues at cycle %d under the interlock" % issued[-1])


if __name__ == "__main__":
    main()
