# Lists every output port of the block with the cell that drives it, looking back through buffers and
# inverters, and says whether that cell is a register. The library's flops have only an inverted output (QN),
# so a register output reaches its port through one inverter, which the row counts. A port whose driver is not a register is reported as LOGIC.
# Usage: openroad -python -exit scripts/port_drivers.py DATABASE [CSV] [--require-registers]
# With --require-registers the script exits with status 1 if a port driven by logic is not matched by a pattern of
# the list given by --allow=FILE (one port pattern per line, # starts a comment).
import fnmatch
import sys

import odb

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
database_file = arguments[0]
csv_file = arguments[1] if len(arguments) > 1 else None
allow_file = None
for index, argument in enumerate(sys.argv):
    if argument.startswith("--allow="):
        allow_file = argument.split("=", 1)[1]
require = "--require-registers" in sys.argv

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()


def is_buffer(master):
    name = master.getName()
    return name.startswith("BUFx") or name.startswith("HB")


def is_inverter(master):
    return master.getName().startswith("INVx")


def is_register(master):
    name = master.getName()
    return name.startswith("DFF") or name.startswith("SDF") or name.startswith("ASYNC_DFF") or name.startswith("DHL") or name.startswith("DLL")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


rows = []
for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
    if bterm.getIoType() != "OUTPUT" or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    buffers = 0
    inverters = 0
    kind = "UNDRIVEN"
    cell = ""
    master = ""
    while net is not None:
        iterm = driver_of(net)
        if iterm is None:
            # a port fed straight from an input port or from nothing
            kind = "PORT" if any(b.getIoType() == "INPUT" for b in net.getBTerms()) else "UNDRIVEN"
            break
        instance = iterm.getInst()
        cell = instance.getName()
        master = instance.getMaster().getName()
        if is_buffer(instance.getMaster()) or is_inverter(instance.getMaster()):
            if is_inverter(instance.getMaster()):
                inverters += 1
            else:
                buffers += 1
            inputs = [i for i in instance.getITerms() if i.isInputSignal() and i.getNet() is not None]
            if len(inputs) != 1:
                kind = "LOGIC"
                break
            net = inputs[0].getNet()
            continue
        if is_register(instance.getMaster()):
            kind = "REGISTER"
        elif master.startswith("TIE"):
            kind = "TIE"
        else:
            kind = "LOGIC"
        break
    rows.append((bterm.getName(), kind, master, cell, buffers, inverters))

allowed = []
if allow_file:
    with open(allow_file) as handle:
        allowed = [line.split("#", 1)[0].strip() for line in handle]
        allowed = [pattern for pattern in allowed if pattern]

lines = ["port,kind,master,cell,buffers,inverters"]
failures = 0
for port, kind, master, cell, buffers, inverters in rows:
    lines.append(f"{port},{kind},{master},{cell},{buffers},{inverters}")
    if kind != "REGISTER" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in allowed):
        failures += 1
if csv_file:
    with open(csv_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
counts = {}
for row in rows:
    counts[row[1]] = counts.get(row[1], 0) + 1
print("output ports:", len(rows), " ".join(f"{k}={v}" for k, v in sorted(counts.items())))
for port, kind, master, cell, buffers, inverters in rows:
    if kind != "REGISTER":
        print(f"{kind:8s} {port:20s} {master:24s} {cell} (buffers {buffers}, inverters {inverters})")
if require:
    if not rows:
        print("PORT DRIVERS FAIL: no output port found")
        sys.exit(1)
    print(f"ports behind logic not in the allowed list: {failures}")
    print("PORT DRIVERS FAIL" if failures else "PORT DRIVERS PASS")
    sys.exit(1 if failures else 0)
