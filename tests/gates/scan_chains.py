#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 12
LENGTH_SPREAD = 0.05


class NetlistError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]|\S")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}          # port bit -> direction
        self.instances = {}      # instance -> (cell, {pin: [nets]}, (start, end))
        self.alias = {}
        self.parse()

    def parse(self):
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), self.text)
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: " " * len(match.group()), text, flags=re.S)
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
        modules = [index for index, (token, _) in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise NetlistError("expected one flat module, found %d" % len(modules))
        position = modules[0]
        while tokens[position][0] != ";":
            position += 1
        position += 1
        while position < len(tokens) and tokens[position][0] != "endmodule":
            end = position
            while tokens[end][0] != ";":
                end += 1
            statement = tokens[position:end]
            self.statement(statement, tokens[position][1], tokens[end][1] + 1)
            position = end + 1

    def statement(self, statement, start, end):
        words = [token for token, _ in statement]
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            names = words[1:]
            bits = [None]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(low, high), max(low, high) + 1)
                names = names[5:]
            for name in [unescape(name) for name in names if name != ","]:
                for bit in bits:
                    self.ports[name if bit is None else "%s[%d]" % (name, bit)] = keyword
        elif keyword in ("wire", "supply0", "supply1", "reg", "tri"):
            pass
        elif keyword == "assign":
            equal = words.index("=")
            left = self.nets(words[1:equal])
            right = self.nets(words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: %s" % " ".join(words))
            for target, source in zip(left, right):
                self.alias[target] = source
        else:
            cell = unescape(keyword)
            name = unescape(words[1])
            if words[2] != "(":
                raise NetlistError("cannot read statement '%s'" % " ".join(words[:6]))
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise NetlistError("%s: connections must be by name" % name)
                pin = words[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = self.nets(words[index + 3:close])
                index = close + 1
            self.instances[name] = (cell, pins, (start, end))

    def nets(self, words):
        # One entry per bit, most significant first; constants become '0' or '1'.
        if not words:
            return [None]
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.nets(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(word, 0)
                part.append(word)
            return result + self.nets(part)
        if re.match(r"\d+'", words[0]):
            width, value = re.match(r"(\d+)'[bB]([01xXzZ_]+)", words[0]).groups()
            value = value.replace("_", "").rjust(int(width), "0")
            return ["1" if bit == "1" else "0" for bit in value[-int(width):]]
        name = unescape(words[0])
        if len(words) == 4 and words[1] == "[":
            return ["%s[%s]" % (name, words[2])]
        if len(words) != 1:
            raise NetlistError("cannot read connection '%s'" % " ".join(words))
        return [name]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# BOOLEAN FUNCTIONS OF THE LIBERTY
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+&|^']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value ^= term()
            else:
                value |= term()
        return value

    return expression()


class Cells:
    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)

    def direction(self, cell, pin):
        return self.cells.get(cell, {}).get("directions", {}).get(pin)

    def buffer(self, cell):
        # (input, output, inverting) of a one-input, one-output combinational cell, else None
        description = self.cells.get(cell)
        if not description or description["kind"] != "combinational":
            return None
        inputs = [pin for pin in description["pins"] if description["directions"][pin] == "input"]
        outputs = [pin for pin in description["pins"] if description["directions"][pin] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = description["functions"][outputs[0]]
        low = evaluate(function, {inputs[0]: 0})
        high = evaluate(function, {inputs[0]: 1})
        if low == high:
            return None
        return inputs[0], outputs[0], low == 1

    def scan_flop(self, cell):
        # (output, inverting) of a flop with SI and SE, seen from SI in shift
        description = self.cells.get(cell)
        if not description or description["kind"] != "flop" or "SI" not in description["pins"]:
            return None
        state = description["state"]
        outputs = [pin for pin in description["pins"] if description["directions"][pin] == "output"]
        if len(outputs) != 1:
            raise NetlistError("%s: scan flop with %d outputs" % (cell, len(outputs)))
        results = []
        for value in (0, 1):
            inputs = {pin: 0 for pin in description["pins"]}
            inputs.update({"SE": 1, "SI": value})
            stored = evaluate(state["next_state"], inputs)
            variables = {state["variables"][0]: stored, state["variables"][1]: 1 - stored}
            results.append(evaluate(description["functions"][outputs[0]], variables))
        if results[0] == results[1]:
            raise NetlistError("%s: output does not follow SI" % cell)
        return outputs[0], results[0] == 1

    def latch(self, cell):
        # (data pin, enable pin, output, inverting) of a latch with one data input and one output
        description = self.cells.get(cell)
        if not description or description["kind"] != "latch":
            return None
        state = description["state"]
        data = state["data_in"].strip()
        outputs = [pin for pin in description["pins"] if description["directions"][pin] == "output"]
        if not re.fullmatch(r"[A-Za-z_]\w*", data) or len(outputs) != 1:
            raise NetlistError("%s: latch form not handled" % cell)
        enable = re.findall(r"[A-Za-z_]\w*", state["enable"])[0]
        variables = {state["variables"][0]: 1, state["variables"][1]: 0}
        return data, enable, outputs[0], evaluate(description["functions"][outputs[0]], variables) == 0

    def clock_gate(self, cell):
        return bool(self.cells.get(cell, {}).get("clock_gate"))


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (cell, pins, _) in netlist.instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0] in (None, "0", "1"):
                    continue
                net = netlist.resolve(bits[0])
                direction = cells.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            return None
        return self.netlist.resolve(bits[0])

    def clock_root(self, instance, pin="CLK"):
        net = self.net(instance, pin)
        for _ in range(256):
            if net is None or net not in self.driver:
                break
            source, source_pin = self.driver[net]
            if source == "port":
                return source_pin
            cell = self.netlist.instances[source][0]
            buffer = self.cells.buffer(cell)
            if buffer:
                net = self.net(source, buffer[0])
            elif self.cells.clock_gate(cell):
                net = self.net(source, "CLK")
            else:
                break
        raise NetlistError("cannot trace the clock of %s to a port" % instance)

    def successors(self, net):
        # Scan endpoints reached from a net through buffers and inverters, each with the inverters passed.
        found = []
        stack = [(net, 0, 0)]
        while stack:
            net, inverters, depth = stack.pop()
            if depth > 64:
                raise NetlistError("buffer path from %s is too deep" % net)
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverters))
                    continue
                cell = self.netlist.instances[load][0]
                buffer = self.cells.buffer(cell)
                if buffer and pin == buffer[0]:
                    output = self.net(load, buffer[1])
                    if output is not None:
                        stack.append((output, inverters + int(buffer[2]), depth + 1))
                elif pin == "SI" and self.cells.scan_flop(cell):
                    found.append((load, pin, inverters))
                elif self.cells.latch(cell) and pin == self.cells.latch(cell)[0]:
                    found.append((load, pin, inverters))
        return found


def trace_chains(graph):
    netlist = graph.netlist
    cells = graph.cells
    chains = []
    problems = []
    for index in range(CHAINS):
        port = "scan_in[%d]" % index
        if port not in netlist.ports:
            raise NetlistError("port %s missing" % port)
        net = netlist.resolve(port)
        elements = []
        inverted = False
        inversions = 0
        visited = set()
        while True:
            ahead = graph.successors(net)
            latches_ahead = [item for item in ahead if item[0] != "port" and cells.latch(netlist.instances[item[0]][0])
                             and item[1] == cells.latch(netlist.instances[item[0]][0])[0]]
            flops_ahead = [item for item in ahead if item[1] == "SI"]
            ports_ahead = [item for item in ahead if item[0] == "port"]
            if len(ahead) != 1:
                problems.append("chain %d: %d scan endpoints after %s (%s)" % (
                    index, len(ahead), elements[-1]["name"] if elements else port,
                    ", ".join("%s/%s" % (item[0], item[1]) for item in ahead[:4]) or "none"))
                break
            element, pin, inverters = ahead[0]
            inverted = inverted != (inverters % 2 == 1)
            inversions += inverters
            if ports_ahead:
                if element != "port" or pin != "scan_out[%d]" % index:
                    problems.append("chain %d ends at %s" % (index, pin))
                break
            if element in visited:
                problems.append("chain %d loops at %s" % (index, element))
                break
            visited.add(element)
            cell = netlist.instances[element][0]
            if flops_ahead:
                output, flop_inversion = cells.scan_flop(cell)
                kind = "flop"
            else:
                _, _, output, flop_inversion = cells.latch(cell)
                kind = "latch"
            inverted = inverted != flop_inversion
            inversions += int(flop_inversion)
            elements.append({"name": element, "kind": kind, "domain": graph.clock_root(element)})
            net = graph.net(element, output)
            if net is None:
                problems.append("chain %d: output of %s is not connected" % (index, element))
                break
        chains.append({"index": index, "elements": elements, "inverting": inverted, "inversions": inversions})
    return chains, problems


def check_chains(graph, chains, problems):
    cells = graph.cells
    scan_flops = {name for name, (cell, _, _) in graph.netlist.instances.items() if cells.scan_flop(cell)}
    on_chains = {}
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        chain["flops"] = len(flops)
        chain["latches"] = len(latches)
        chain["domains"] = sorted({element["domain"] for element in flops})
        chain["domain_flops"] = {domain: sum(1 for element in flops if element["domain"] == domain)
                                 for domain in chain["domains"]}
        for element in flops:
            if element["name"] in on_chains:
                problems.append("%s is on chains %d and %d" % (element["name"], on_chains[element["name"]],
                                                               chain["index"]))
            on_chains[element["name"]] = chain["index"]

        # a change of clock between neighbours needs a lockup latch on the launching clock
        previous = None
        latch_between = None
        for element in chain["elements"]:
            if element["kind"] == "latch":
                latch_between = element
                continue
            if previous and previous["domain"] != element["domain"]:
                if latch_between is None:
                    problems.append("chain %d: %s (%s) to %s (%s) without a lockup latch" % (
                        chain["index"], previous["name"], previous["domain"], element["name"], element["domain"]))
                elif latch_between["domain"] != previous["domain"]:
                    problems.append("chain %d: lockup latch %s is not on the launching clock %s" % (
                        chain["index"], latch_between["name"], previous["domain"]))
            previous = element
            latch_between = None

    missing = sorted(scan_flops - set(on_chains))
    if missing:
        problems.append("%d scan flops on no chain (first %s)" % (len(missing), missing[0]))
    lengths = [chain["flops"] for chain in chains]
    if lengths and min(lengths) > 0 and max(lengths) > (1 + LENGTH_SPREAD) * min(lengths):
        problems.append("chain lengths %d to %d differ by more than %d%%" % (
            min(lengths), max(lengths), round(100 * LENGTH_SPREAD)))
    if lengths and min(lengths) == 0:
        problems.append("a chain has no flops")
    return len(scan_flops)


# BROKEN COPY
def write_broken(netlist, chains, path):
    # The middle flop of chain 0 takes its scan input from the net ahead of its neighbour, so one flop
    # drops out of the chain and the chain becomes one shorter with the other polarity.
    elements = [element for element in chains[0]["elements"] if element["kind"] == "flop"]
    if len(elements) < 4:
        raise NetlistError("chain 0 is too short to break")
    target = elements[len(elements) // 2]["name"]
    skipped = elements[len(elements) // 2 - 1]["name"]
    start, end = netlist.instances[skipped][2]
    source = re.search(r"\.SI\s*\((.*?)\)\s*[,)]", netlist.text[start:end], re.S)
    if not source:
        raise NetlistError("cannot find the scan input of %s" % skipped)
    start, end = netlist.instances[target][2]
    statement = netlist.text[start:end]
    changed, count = re.subn(r"\.SI\s*\((.*?)\)(\s*[,)])", lambda match: ".SI(%s)%s" % (source.group(1),
                                                                                          match.group(2)),
                             statement, count=1, flags=re.S)
    if count != 1:
        raise NetlistError("cannot rewire %s" % target)
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + changed + netlist.text[end:])
    return target, skipped


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="cell description written by scripts/liberty_models.py")
    parser.add_argument("--json", help="chains with their elements")
    parser.add_argument("--plusargs", help="chain lengths and polarities for the shift bench")
    parser.add_argument("--break-copy", help="write a copy with one chain link broken")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, Cells(arguments.cells))
    chains, problems = trace_chains(graph)
    scan_flop_count = check_chains(graph, chains, problems)

    for chain in chains:
        print("chain %2d  flops %5d  lockup latches %d  inversions %5d (%s)  clocks %s" % (
            chain["index"], chain["flops"], chain["latches"], chain["inversions"],
            "inverting" if chain["inverting"] else "upright",
            " ".join("%s %d" % (domain, chain["domain_flops"][domain]) for domain in chain["domains"])))
    print("scan flops %d, on chains %d" % (scan_flop_count, sum(chain["flops"] for chain in chains)))

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain in chains:
                handle.write("+length%d=%d +invert%d=%d\n" % (chain["index"], chain["flops"], chain["index"],
                                                              int(chain["inverting"])))
    if arguments.break_copy:
        target, skipped = write_broken(netlist, chains, arguments.break_copy)
        print("broken copy: %s takes the scan input of %s" % (target, skipped))

    if problems:
        for problem in problems:
            print("problem: %s" % problem)
        print("CHAINS FAIL %d problems" % len(problems))
        return 1
    print("CHAINS PASS %d chains, %d to %d flops" % (len(chains), min(chain["flops"] for chain in chains),
                                                    max(chain["flops"] for chain in chains)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print("CHAINS FAIL %s" % error)
        sys.exit(1)
