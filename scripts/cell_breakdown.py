import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--cells-max", type=int, help="most placed cells, taps, end caps, fill and macros left out")
parser.add_argument("--hold-max", type=int, help="most hold buffers")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print("FAIL: no database at %s" % arguments.database)
    sys.exit(2)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
chip = database.getChip()
block = chip.getBlock() if chip is not None else None
if block is None:
    print("FAIL: no block in %s" % arguments.database)
    sys.exit(2)
micron = block.getDbUnitsPerMicron()

# UNITS
# The longest matching instance path wins, so u_front/u_average/u_derotate is the derotation and the rest of
# u_front/u_average is subband averaging. The window compare sits in the segment feed and is counted there.
UNITS = [
    ("correlator", "correlator with Zadoff-Chu generator, SRS input buffer",
     ["u_front.u_correlator", "u_srs_input"]),
    ("feed", "segment feed and window", ["u_front.u_feed"]),
    ("transform", "transform pipeline, delay buffers, front control",
     ["u_front.u_transform", "u_front.u_buffer0", "u_front.u_buffer1", "u_front"]),
    ("derotation", "cyclic-shift derotation", ["u_front.u_average.u_derotate"]),
    ("averaging", "subband averaging and estimate writes", ["u_front.u_average"]),
    ("st6", "section type 6", ["u_st6"]),
    ("banks", "bank interface", ["u_bank_array", "u_bank_gate"]),
    ("lane", "MAC lane", ["u_weight_engine.lanes"]),
    ("weight_control", "weights phase control, weight engine level", ["u_weight_engine.u_control", "u_weight_engine"]),
    ("solver", "LDL solver with reciprocal", ["u_weight_engine.u_solver"]),
    ("weight_output", "weight output", ["u_weight_engine.u_output"]),
    ("sequencer", "sequencer, power controller, root and unit gates, core reset",
     ["u_sequencer", "u_power", "u_root_gate", "u_front_gate", "u_st6_gate", "u_core_reset"]),
    ("axil", "AXI4-Lite and register file", ["u_regs", "u_fabric_reset"]),
]
UNIT_OF_PATH = {}
for unit, title, paths in UNITS:
    for path in paths:
        UNIT_OF_PATH[path] = unit
UNIT_TITLES = {unit: title for unit, title, paths in UNITS}
UNIT_ORDER = [unit for unit, title, paths in UNITS] + ["unattributed", "taps"]

# output ports as endpoints
PORT_PATHS = [("srs_", "u_srs_input"), ("st6_", "u_st6"), ("wgt_", "u_weight_engine.u_output"),
              ("axil_", "u_regs"), ("irq", "u_regs")]


def dotted(name):
    # An escaped slash belongs to the name (clkbuf_0_u_front\/...), an unescaped one separates the levels.
    return ".".join(re.split(r"(?<!\\)/", name)).replace("\\", "")


def leaf_of(name):
    return re.split(r"(?<!\\)/", name)[-1].replace("\\", "")


def top_of(name):
    levels = re.split(r"(?<!\\)/", name)
    return levels[0] if len(levels) > 1 else None


def part_of(name):
    # Generate indices are folded, except the lane index.
    levels = dotted(name).split(".")[:-1][:4]
    folded = [level if level.startswith("lanes[") else re.sub(r"\[\d+\]", "[*]", level) for level in levels]
    return ".".join(folded)


def unit_of(part):
    levels = part.split(".") if part else []
    for depth in range(len(levels), 0, -1):
        prefix = ".".join(levels[:depth])
        if prefix in UNIT_OF_PATH:
            return UNIT_OF_PATH[prefix]
        if depth == 2 and levels[1].startswith("lanes["):
            return "lane"
    return None


def port_part(name):
    for prefix, path in PORT_PATHS:
        if name.startswith(prefix):
            return path
    return None


def area(master):
    return master.getWidth() * master.getHeight() / float(micron * micron)


# CELL KINDS
def is_register(master):
    return master.isSequential() and not master.getName().startswith("ICG")


def is_clock_pin(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "clk")


SYNTHESIS_NAME = re.compile(r"^_\d+_(_\d+)?$")
REPAIR_NAME = re.compile(r"^(place|rebuffer|fanout|load_slew|max_length|wire|split|clone|gate_clone)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|port_buffer_.*)$")
HOLD_NAME = re.compile(r"^(hold\d+|hold_mend_\d+)$")
FUNCTIONS = [
    ("adder cells (XOR, XNOR, MAJ, FA, HA)", re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")),
    ("AND-OR and OR-AND cells (AO, OA, AOI, OAI)", re.compile(r"^(AO|OA|MUX)")),
    ("simple gates (AND, OR, NAND, NOR)", re.compile(r"^(AND|OR|NAND|NOR)\d")),
    ("inverters, other", re.compile(r"^INV")),
    ("buffers from synthesis", re.compile(r"^BUF")),
]

instances = [instance for instance in block.getInsts() if instance.getMaster().getType() != "CORE_SPACER"]
spacers = len(block.getInsts()) - len(instances)
if not instances:
    print("FAIL: no cells in %s" % arguments.database)
    sys.exit(2)
by_id = {instance.getId(): instance for instance in instances}


def output_nets(instance):
    return [iterm.getNet() for iterm in instance.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def input_nets(instance):
    return [iterm.getNet() for iterm in instance.getITerms()
            if iterm.isInputSignal() and iterm.getNet() and iterm.getNet().getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CLOCK NETWORK
# A buffer or inverter belongs to the clock network when it drives a clock pin, directly or through other such
# cells. Delay buffers that the tree stage left driving nothing hang off the network and are counted with it.
clock_cells = set()
pending = []
for instance in instances:
    if is_register(instance.getMaster()) or instance.getMaster().getName().startswith("ICG") or \
            instance.getMaster().isBlock():
        for iterm in instance.getITerms():
            if iterm.isInputSignal() and is_clock_pin(iterm) and iterm.getNet():
                pending.append(iterm.getNet())

while pending:
    net = pending.pop()
    source = driver(net)
    if source is None or source.getInst().getId() in clock_cells:
        continue
    cell = source.getInst()
    name = cell.getMaster().getName()
    if name.startswith(("BUF", "INV", "CKINV")):
        clock_cells.add(cell.getId())
        pending.extend(input_nets(cell))


dangling_cache = {}


def dangling(instance):
    # A buffer chain that ends without a load.
    if instance.getId() not in dangling_cache:
        dangling_cache[instance.getId()] = False
        loads = []
        ends = True
        for net in output_nets(instance):
            ends = ends and not net.getBTerms()
            loads += [iterm.getInst() for iterm in net.getITerms() if not iterm.isOutputSignal()]
        dangling_cache[instance.getId()] = ends and instance.getMaster().getName().startswith(("BUF", "INV")) and \
            all(dangling(load) for load in loads)
    return dangling_cache[instance.getId()]


pending = list(clock_cells)
while pending:
    cell = pending.pop()
    for net in output_nets(by_id[cell]):
        for iterm in net.getITerms():
            load = iterm.getInst()
            if not iterm.isOutputSignal() and load.getId() not in clock_cells and dangling(load):
                clock_cells.add(load.getId())
                pending.append(load.getId())


# HOLD BUFFER PATH CLASSES
# Same tracing as flow/scripts/hold_classes.tcl, which matches hold* on the full name and so misses the hold
# buffers that the resizer names inside a unit (u_srs_input/hold7935).
def hold_buffer(instance):
    name = instance.getName()
    return name.startswith("hold") or (instance.getMaster().getName().startswith("BUF") and not name.startswith("clk"))


def first_net(instance, output):
    for iterm in instance.getITerms():
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            return iterm.getNet()
    return None


def clock_net(instance):
    iterm = instance.findITerm("CLK") or instance.findITerm("clk")
    return iterm.getNet() if iterm else None


gate_cache = {}


def gate_of(instance):
    net = clock_net(instance)
    steps = 0
    walked = []
    result = ""
    while net is not None and steps < 40:
        if net.getId() in gate_cache:
            result = gate_cache[net.getId()]
            break
        walked.append(net.getId())
        source = driver(net)
        if source is None:
            result = "port:" + net.getBTerms()[0].getName() if net.getBTerms() else ""
            break
        if source.getInst().getMaster().getName().startswith("ICG"):
            result = source.getInst().getName()
            break
        net = first_net(source.getInst(), False)
        steps += 1
    for net_id in walked:
        gate_cache[net_id] = result
    return result


def endpoint(instance):
    return instance.getMaster().isBlock() or instance.getMaster().isSequential()


def through_logic(start, forward):
    # Breadth first through combinational cells to the first register, gate, macro or port reached.
    queue = [start]
    seen = {start.getId()}
    while queue and len(seen) < 5000:
        cell = queue.pop(0)
        nets = output_nets(cell) if forward else input_nets(cell)
        for net in nets:
            if forward:
                if net.getBTerms():
                    return "port"
                pins = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
            else:
                source = driver(net)
                if source is None:
                    if net.getBTerms():
                        return "port"
                    continue
                pins = [source]
            for iterm in pins:
                load = iterm.getInst()
                if endpoint(load):
                    return iterm if forward else load
                if load.getId() not in seen:
                    seen.add(load.getId())
                    queue.append(load)
    return "none"


def hold_class(instance):
    net = first_net(instance, False)
    source = None
    for step in range(200):
        if net is None:
            source = "none"
            break
        launch = driver(net)
        if launch is None:
            source = "port" if net.getBTerms() else "none"
            break
        if hold_buffer(launch.getInst()):
            net = first_net(launch.getInst(), False)
            continue
        source = launch.getInst()
        break
    sinks = []
    nets = [first_net(instance, True)]
    seen = 0
    while nets and seen < 500:
        net = nets.pop(0)
        seen += 1
        if net is None:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            if hold_buffer(iterm.getInst()):
                nets.append(first_net(iterm.getInst(), True))
            else:
                sinks.append(iterm)
        if net.getBTerms():
            sinks.append("port")
    if not sinks:
        return "no sink"
    sink = sinks[0]

    # Where an end of the path is a logic cell rather than a register, the class is taken from the register,
    # macro or port that the logic leads to, and marked as such.
    through = ""
    if sink != "port" and not endpoint(sink.getInst()):
        sink = through_logic(sink.getInst(), True)
        through = ", through logic"
    if not isinstance(source, str) and not endpoint(source):
        source = through_logic(source, False)
        through = ", through logic"
    if sink == "none":
        return "no sink"
    if sink == "port":
        return "output port" + through
    load = sink.getInst()
    pin = sink.getMTerm().getName()
    if load.getMaster().isBlock():
        return "bank (macro) inputs" + through
    if source == "port":
        return "input ports, to %s" % pin
    if source == "none":
        return "undriven" + through
    kind = "shift" if pin == "SI" else "functional"
    if source.getMaster().isBlock():
        return "macro output to %s" % pin
    source_gate = gate_of(source)
    load_gate = gate_of(load)
    if source_gate.startswith("port:") and load_gate.startswith("port:") and source_gate != load_gate:
        return "crossing" + through
    if source.getName().startswith("scan_lockup"):
        return "%s, from lockup latch%s" % (kind, through)
    source_leaf = clock_net(source)
    load_leaf = clock_net(load)
    if source_leaf is not None and load_leaf is not None and source_leaf.getId() == load_leaf.getId():
        return "%s, one leaf%s" % (kind, through)
    if source_gate == load_gate:
        return "%s, two leaves of one gate%s" % (kind, through)
    return "%s, two gates%s" % (kind, through)


def hold_group(path_class):
    if path_class.startswith("input ports"):
        return "input ports, to scan pins" if path_class.endswith(("SI", "SE")) else "input ports, functional"
    return path_class


# CLASSES
def register_output_inverter(instance):
    # The ASAP7 scan flop has a QN output only, so a true output costs an inverter.
    if not instance.getMaster().getName().startswith("INV"):
        return None
    net = first_net(instance, False)
    source = driver(net) if net else None
    if source is None or not is_register(source.getInst().getMaster()):
        return None
    loads = []
    for net_out in output_nets(instance):
        loads += [iterm for iterm in net_out.getITerms() if not iterm.isOutputSignal()]
        if net_out.getBTerms():
            return "other loads"
    if loads and all(is_register(iterm.getInst().getMaster()) and iterm.getMTerm().getName() == "D"
                     for iterm in loads):
        return "only register D pins"
    return "other loads"


def classify(instance):
    master = instance.getMaster()
    master_name = master.getName()
    name = instance.getName()
    leaf_name = leaf_of(name)
    if master.isBlock():
        return "macros", master_name
    if master.getType() == "CORE_WELLTAP":
        return "tap cells", "end caps" if name.startswith("PHY_EDGE_ROW") else "tap cells"
    if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells", ""
    if master_name.startswith("ICG"):
        return "clock gates", ""
    if is_register(master):
        if master_name.startswith("SDF"):
            return "registers", "scan flops"
        if master_name.startswith("DLL"):
            return "registers", "scan lockup latches"
        return "registers", "reset synchronizer flops"
    if HOLD_NAME.match(leaf_name):
        return "hold buffers", hold_group(hold_class(instance))
    if instance.getId() in clock_cells:
        prefix = re.match(r"^(clkbuf_leaf|clkbuf|delaybuf|clock_split|fabric_balance|port_delay)", leaf_name)
        return "clock tree buffers and inverters", prefix.group(1) if prefix else "other"
    if PORT_BUFFER_NAME.match(name):
        return "port buffers", ""
    if master_name.startswith("BUF") and REPAIR_NAME.match(leaf_name):
        return "timing and slew repair buffers", re.sub(r"\d+$", "", leaf_name)
    inverter = register_output_inverter(instance)
    if inverter:
        return "inverters at register outputs", inverter
    if master.getType() != "CORE":
        return None, None
    for function, pattern in FUNCTIONS:
        if pattern.match(master_name):
            if not SYNTHESIS_NAME.match(leaf_name):
                return "logic", function + ", repair"
            return "logic", function
    return None, None


classes = {}
unknown = []
for instance in instances:
    group, detail = classify(instance)
    if group is None:
        unknown.append(instance)
    classes[instance.getId()] = (group, detail)

# UNIT ATTRIBUTION
# Registers, clock gates and macros carry their whole path in their name, but the flow keeps only the top's
# units as levels, so logic cells carry the top unit alone. A logic cell's share of each part is the mean over
# its load pins, where a register, gate, macro or output port counts wholly for its own part, and the largest
# share wins. Cells whose fan-out reaches no named part take the part of their drivers.
named = {}
for instance in instances:
    master = instance.getMaster()
    if is_register(master) or master.getName().startswith("ICG") or master.isBlock():
        part = part_of(instance.getName())
        if unit_of(part) is None and instance.getName().startswith("scan_lockup"):
            part = None
        named[instance.getId()] = part

shares = {}


def loads_of(instance):
    loads = []
    for net in output_nets(instance):
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                loads.append(iterm.getInst().getId())
        for bterm in net.getBTerms():
            loads.append(("port", port_part(bterm.getName())))
    return loads


for instance in instances:
    start = instance.getId()
    if start in named or start in shares or instance.getMaster().getType() == "CORE_WELLTAP":
        continue
    stack = [(start, False)]
    while stack:
        cell, expanded = stack.pop()
        if not expanded and cell in shares:
            continue
        loads = loads_of(by_id[cell])
        if not expanded:
            shares[cell] = None
            stack.append((cell, True))
            for load in loads:
                if isinstance(load, int) and load not in named and load not in shares:
                    stack.append((load, False))
            continue
        total = collections.Counter()
        counted = 0
        for load in loads:
            if isinstance(load, tuple):
                if load[1] is not None:
                    total[load[1]] += 1.0
                    counted += 1
            elif load in named:
                if named[load] is not None:
                    total[named[load]] += 1.0
                    counted += 1
            elif shares.get(load):
                for part, weight in shares[load].items():
                    total[part] += weight
                counted += 1
        shares[cell] = {part: weight / counted for part, weight in total.items()} if counted else {}

# A cell whose name carries a top unit was synthesized inside that unit and stays in it: its fan-out only picks
# the part within the unit, and the unit's own level when none of its fan-out lies there (the banks' read muxes
# feed the lane's operand registers, yet they are bank interface logic).
part_of_cell = {}
kept_in_unit = 0
for cell, part in named.items():
    part_of_cell[cell] = part
for cell, share in shares.items():
    top = top_of(by_id[cell].getName())
    if not share:
        part_of_cell[cell] = None
        continue
    largest = max(share.items(), key=lambda item: (item[1], item[0]))[0]
    if top is None:
        part_of_cell[cell] = largest
        continue
    own = {part: weight for part, weight in share.items() if part == top or part.startswith(top + ".")}
    part_of_cell[cell] = max(own.items(), key=lambda item: (item[1], item[0]))[0] if own else top
    if unit_of(part_of_cell[cell]) != unit_of(largest):
        kept_in_unit += 1

# Fall back on the drivers, round after round, for cells whose fan-out names no part.
for round_number in range(50):
    changed = 0
    for cell, part in list(part_of_cell.items()):
        if part is not None or cell in named:
            continue
        votes = collections.Counter()
        for net in input_nets(by_id[cell]):
            source = driver(net)
            if source is not None and part_of_cell.get(source.getInst().getId()) is not None:
                votes[part_of_cell[source.getInst().getId()]] += 1
            for bterm in net.getBTerms():
                if port_part(bterm.getName()):
                    votes[port_part(bterm.getName())] += 1
        if votes:
            part_of_cell[cell] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            changed += 1
    if not changed:
        break


def unit_of_cell(instance):
    if instance.getMaster().getType() == "CORE_WELLTAP":
        return "taps"
    part = part_of_cell.get(instance.getId())
    unit = unit_of(part) if part is not None else None
    return unit or "unattributed"


# TABLES
unit_cells = collections.Counter()
unit_area = collections.Counter()
class_cells = collections.Counter()
class_area = collections.Counter()
detail_cells = collections.Counter()
detail_area = collections.Counter()
cross = collections.Counter()
part_cells = collections.Counter()
part_registers = collections.Counter()
CROSS_CLASSES = ["registers", "inverters at register outputs", "logic", "hold buffers"]
for instance in instances:
    group, detail = classes[instance.getId()]
    if group is None:
        continue
    unit = unit_of_cell(instance)
    size = area(instance.getMaster())
    unit_cells[unit] += 1
    unit_area[unit] += size
    class_cells[group] += 1
    class_area[group] += size
    detail_cells[(group, detail)] += 1
    detail_area[(group, detail)] += size
    column = group if group in CROSS_CLASSES else "other"
    cross[(unit, column)] += 1
    part = part_of_cell.get(instance.getId())
    if part is not None:
        part_cells[part] += 1
        if group == "registers":
            part_registers[part] += 1

total_cells = sum(unit_cells.values())
total_area = sum(unit_area.values())
print("DATABASE %s" % arguments.database)
print("TOTAL cells %d area %.1f um2 (fill and decap cells left out: %d)" % (total_cells, total_area, spacers))
print("NOTE %d cells stay in the unit that their name carries although most of their fan-out lies in another" %
      kept_in_unit)
print("NOTE %d hold buffers are named inside a unit" % sum(
    1 for instance in instances
    if classes[instance.getId()][0] == "hold buffers" and top_of(instance.getName()) is not None))

print()
print("UNIT %-15s %8s %10s %10s %10s %10s %10s %10s  %s" % (
    "unit", "cells", "area_um2", "registers", "inv_at_q", "logic", "hold", "other", "contents"))
for unit in UNIT_ORDER:
    print("UNIT %-15s %8d %10.1f %10d %10d %10d %10d %10d  %s" % (
        unit, unit_cells[unit], unit_area[unit], cross[(unit, "registers")],
        cross[(unit, "inverters at register outputs")], cross[(unit, "logic")], cross[(unit, "hold buffers")],
        cross[(unit, "other")],
        UNIT_TITLES.get(unit, "cells without a unit" if unit == "unattributed" else "tap cells and end caps")))

print()
CLASS_ORDER = ["registers", "clock gates", "clock tree buffers and inverters", "tap cells", "tie cells",
               "hold buffers", "timing and slew repair buffers", "port buffers", "inverters at register outputs",
               "logic", "macros"]
print("CLASS %-52s %8s %10s" % ("class", "cells", "area_um2"))
for group in CLASS_ORDER:
    print("CLASS %-52s %8d %10.1f" % (group, class_cells[group], class_area[group]))
    details = sorted((detail for detail_group, detail in detail_cells if detail_group == group and detail),
                     key=lambda detail: -detail_cells[(group, detail)])
    for detail in details:
        print("CLASS   %-50s %8d %10.1f" % (detail, detail_cells[(group, detail)], detail_area[(group, detail)]))

print()
print("PART %-48s %8s %10s" % ("instance path", "cells", "registers"))
for part, count in sorted(part_cells.items(), key=lambda item: -item[1]):
    if count >= 200:
        print("PART %-48s %8d %10d" % (part or "(top)", count, part_registers[part]))

# DELAY LINES
# Registers loaded straight from another register's output inverter, with nothing else in between.
print()
copies = collections.Counter()
copy_inverters = collections.defaultdict(set)
for instance in instances:
    if not is_register(instance.getMaster()):
        continue
    data = instance.findITerm("D")
    source = driver(data.getNet()) if data is not None and data.getNet() is not None else None
    if source is None or not source.getInst().getMaster().getName().startswith("INV"):
        continue
    upstream = driver(first_net(source.getInst(), False)) if first_net(source.getInst(), False) else None
    if upstream is not None and is_register(upstream.getInst().getMaster()):
        part = part_of_cell.get(instance.getId())
        copies[part] += 1
        copy_inverters[part].add(source.getInst().getId())
print("DELAY %-48s %8s %10s" % ("instance path", "registers", "inverters"))
for part, count in sorted(copies.items(), key=lambda item: -item[1]):
    if count >= 50:
        print("DELAY %-48s %8d %10d" % (part, count, len(copy_inverters[part])))
print("DELAY %-48s %8d %10d" % ("all", sum(copies.values()), sum(len(cells) for cells in copy_inverters.values())))

# MULTIPLIER STAGES
# Registers of each multiplier instance by register name, bits counted from the netlist.
print()
stage_pattern = re.compile(r"^(.*\.(u_multiplier|u_w0|u_w1))\.([A-Za-z_0-9]+?)(\[\d+\])?\$")
stages = collections.Counter()
for instance in instances:
    if not is_register(instance.getMaster()):
        continue
    match = stage_pattern.match(dotted(instance.getName()))
    if match:
        stages[(match.group(1), match.group(3))] += 1
for (path, register), count in sorted(stages.items()):
    print("STAGE %-45s %-14s %5d" % (path, register, count))

if unknown:
    for instance in unknown[:20]:
        print("UNCLASSIFIED %s %s" % (instance.getName(), instance.getMaster().getName()))
    print("FAIL: %d cells fit no class" % len(unknown))
    sys.exit(1)
print()
print("CELL BREAKDOWN DONE: %d cells, %d of them without a unit (%d tap cells)" % (
    total_cells, unit_cells["unattributed"], unit_cells["taps"]))

# SIZE GOALS
# Placed cells leave out taps, end caps, fill and macros, which gives release 1.1's 131,805.
if arguments.cells_max is None and arguments.hold_max is None:
    sys.exit(0)
verdicts = []
if arguments.cells_max is not None:
    placed = total_cells - class_cells["tap cells"] - class_cells["macros"]
    verdicts.append(placed <= arguments.cells_max)
    print("%s  placed cells %d (at most %d)" % ("pass" if verdicts[-1] else "FAIL", placed, arguments.cells_max))
if arguments.hold_max is not None:
    hold = class_cells["hold buffers"]
    details = sorted((detail for detail_group, detail in detail_cells if detail_group == "hold buffers"),
                     key=lambda detail: (-detail_cells[("hold buffers", detail)], detail))
    by_class = ", ".join("%d (%s)" % (detail_cells[("hold buffers", detail)], detail) for detail in details)
    verdicts.append(hold <= arguments.hold_max)
    print("%s  hold buffers %d (at most %d), by class: %s" % ("pass" if verdicts[-1] else "FAIL", hold,
                                                            arguments.hold_max, by_class or "none"))
print("SIZE GOALS %s" % ("PASS" if all(verdicts) else "FAIL"))
sys.exit(0 if all(verdicts) else 1)
