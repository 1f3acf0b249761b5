#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "always", "initial", "begin", "end", "genvar", "generate"}


class LibertyError(Exception):
    pass


# LIBERTY READING
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\']+|[{}():;,]')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # the lookup tables are most of the text and never needed here
    text = re.sub(r"\b(?:values|index_1|index_2|index_3)\s*\([^)]*\)\s*;", " ", text)
    return TOKEN.findall(text)


def parse_group_body(tokens, position):
    # Returns the statements of a group up to its closing brace: (kind, name, args, value or children).
    statements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return statements, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise LibertyError("unexpected end after %s" % name)
        if tokens[position] == ":":
            # one token or string; some cells end the line without a semicolon
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append(("attr", name, None, unquote(value)))
        elif tokens[position] == "(":
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                children, position = parse_group_body(tokens, position + 1)
                statements.append(("group", name, args, children))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                statements.append(("complex", name, args, None))
        else:
            raise LibertyError("cannot read statement at '%s %s'" % (name, tokens[position]))
    raise LibertyError("group not closed")


def unquote(value):
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def cell_bodies(text):
    # Finds each cell group and the span of its body without reading the timing tables.
    marks = re.compile(r'\\.|"|\{|\}', re.S)
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        depth = 1
        in_string = False
        for mark in marks.finditer(text, match.end()):
            symbol = mark.group()
            if symbol == '"':
                in_string = not in_string
            elif in_string or len(symbol) > 1:
                continue
            elif symbol == "{":
                depth += 1
            else:
                depth -= 1
                if depth == 0:
                    break
        if depth:
            raise LibertyError("cell %s is not closed" % match.group(1))
        yield match.group(1), match.end(), mark.start()


def attributes(statements):
    return {name: value for kind, name, args, value in statements if kind == "attr"}


def groups(statements, group_name):
    return [(args, children) for kind, name, args, children in statements if kind == "group" and name == group_name]


# BOOLEAN FUNCTIONS
def verilog_expression(function, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!*+&|^']", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise LibertyError("cannot read function '%s'" % function)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        # two operands side by side mean AND
        if operand_start and previous is not None and (previous == ")" or previous == "'"
                                                       or re.match(r"[A-Za-z_01]", previous)):
            output.append("&")
        if token == "'":
            output.append("__POSTFIX_NOT__")
        elif token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif token in ("(", ")"):
            output.append(token)
        else:
            if token not in names:
                raise LibertyError("function '%s' names unknown pin %s" % (function, token))
            output.append(token)
        previous = token
    return apply_postfix(output)


def apply_postfix(output):
    # A trailing quote negates the operand before it (a name or a bracketed group).
    result = []
    for token in output:
        if token != "__POSTFIX_NOT__":
            result.append(token)
            continue
        if result[-1] == ")":
            depth = 0
            for index in range(len(result) - 1, -1, -1):
                if result[index] == ")":
                    depth += 1
                elif result[index] == "(":
                    depth -= 1
                    if depth == 0:
                        break
            result[index:] = ["~("] + result[index + 1:]
        else:
            result[-1:] = ["~" + result[-1]]
    return "(" + " ".join(result) + ")"


# CELL MODELS
def read_cell(name, statements):
    cell = {"name": name, "pins": [], "directions": {}, "functions": {}, "kind": "combinational"}
    for args, children in groups(statements, "pin"):
        pin = args[0]
        values = attributes(children)
        direction = values.get("direction", "")
        if direction == "internal":
            cell.setdefault("internal", []).append(pin)
            continue
        cell["pins"].append(pin)
        cell["directions"][pin] = direction
        if "function" in values:
            cell["functions"][pin] = values["function"]
        if "state_function" in values:
            cell["functions"][pin] = values["state_function"]
        if values.get("clock") == "true":
            cell.setdefault("clocks", []).append(pin)
    if groups(statements, "bus") or groups(statements, "bundle"):
        cell["bus"] = True
    for args, children in groups(statements, "ff"):
        cell["kind"] = "flop"
        cell["state"] = {"variables": args, **attributes(children)}
    for args, children in groups(statements, "latch"):
        cell["kind"] = "latch"
        cell["state"] = {"variables": args, **attributes(children)}
    for kind, group_name, args, children in statements:
        if kind == "group" and group_name == "statetable":
            values = attributes(children)
            cell["kind"] = "statetable"
            cell["state"] = {"inputs": args[0].split(), "variables": args[1].split(), "table": values["table"]}
    cell_attributes = attributes(statements)
    if "clock_gating_integrated_cell" in cell_attributes:
        cell["clock_gate"] = cell_attributes["clock_gating_integrated_cell"]
    return cell


def port_list(cell):
    lines = ["module %s (%s);" % (cell["name"], ", ".join(cell["pins"]))]
    for pin in cell["pins"]:
        direction = cell["directions"][pin]
        if direction not in ("input", "output", "inout"):
            raise LibertyError("%s: pin %s has direction '%s'" % (cell["name"], pin, direction))
        lines.append("  %s %s;" % (direction, pin))
    return lines


def flop_model(cell, names):
    state = cell["state"]
    # The block has no asynchronous clear, and the release of one of two held controls cannot be modelled with
    # edge events alone, so such flops are refused.
    if state.get("clear") or state.get("preset"):
        raise LibertyError("%s: flop with asynchronous clear or preset is not modelled" % cell["name"])
    first, second = state["variables"]
    names = names | {first, second}
    next_state = verilog_expression(state["next_state"], names)
    lines = ["  reg %s;" % first]

    clocked_on = state["clocked_on"].strip()
    if re.fullmatch(r"[A-Za-z_]\w*", clocked_on):
        event = "posedge %s" % clocked_on
    elif re.fullmatch(r"!\s*[A-Za-z_]\w*", clocked_on):
        event = "negedge %s" % clocked_on[1:].strip()
    else:
        lines.append("  wire clock_edge = %s;" % verilog_expression(clocked_on, names))
        event = "posedge clock_edge"
    lines.append("  always @(%s)" % event)
    lines.append("    %s <= %s;" % (first, next_state))

    # the second variable is kept only when an output reads it
    used = " ".join(cell["functions"].values())
    if re.search(r"\b%s\b" % re.escape(second), used):
        lines.append("  wire %s = ~%s;" % (second, first))
    return lines, names


def latch_model(cell, names):
    state = cell["state"]
    first, second = state["variables"]
    names = names | {first, second}
    enable = verilog_expression(state["enable"], names)
    data = verilog_expression(state["data_in"], names)
    if state.get("clear") or state.get("preset"):
        raise LibertyError("%s: latch with clear or preset is not modelled" % cell["name"])
    lines = ["  reg %s;" % first,
             "  wire %s = ~%s;" % (second, first),
             "  always @* begin",
             "    if (%s)" % enable,
             "      %s = %s;" % (first, data),
             "  end"]
    return lines, names


def statetable_model(cell, names):
    # Level-sensitive tables only: each row gives the state for an input pattern, and N keeps it.
    state = cell["state"]
    inputs = state["inputs"]
    if len(state["variables"]) != 1:
        raise LibertyError("%s: statetable with several state variables" % cell["name"])
    variable = state["variables"][0]
    names = names | {variable}
    hold_terms = []
    high_terms = []
    low_terms = []
    for row in [row.strip() for row in state["table"].split(",") if row.strip()]:
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(inputs) or parts[1] != ["-"] or len(parts[2]) != 1:
            raise LibertyError("%s: statetable row '%s' is not a level-sensitive row" % (cell["name"], row))
        literals = []
        for pin, level in zip(inputs, parts[0]):
            if level == "H":
                literals.append(pin)
            elif level == "L":
                literals.append("~" + pin)
            elif level != "-":
                raise LibertyError("%s: statetable level '%s'" % (cell["name"], level))
        term = "(" + (" & ".join(literals) if literals else "1'b1") + ")"
        target = {"N": hold_terms, "H": high_terms, "L": low_terms}.get(parts[2][0])
        if target is None:
            raise LibertyError("%s: statetable result '%s'" % (cell["name"], parts[2][0]))
        target.append(term)
    hold = " | ".join(hold_terms) if hold_terms else "1'b0"
    high = " | ".join(high_terms) if high_terms else "1'b0"
    lines = ["  reg %s;" % variable,
             "  always @* begin",
             "    if (!(%s))" % hold,
             "      %s = %s;" % (variable, high),
             "  end"]
    return lines, names


def cell_model(cell):
    if cell.get("bus"):
        raise LibertyError("%s: bus pins are not modelled" % cell["name"])
    lines = port_list(cell)
    names = set(cell["pins"]) | set(cell.get("internal", []))
    if cell["kind"] == "flop":
        body, names = flop_model(cell, names)
    elif cell["kind"] == "latch":
        body, names = latch_model(cell, names)
    elif cell["kind"] == "statetable":
        body, names = statetable_model(cell, names)
    else:
        body = []
    lines += body
    for pin in cell["pins"]:
        if cell["directions"][pin] != "output":
            continue
        if pin not in cell["functions"]:
            raise LibertyError("%s: output %s has no function" % (cell["name"], pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(cell["functions"][pin], names)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def physical_model(name, pins):
    lines = ["module %s (%s);" % (name, ", ".join(pins))]
    for pin in pins:
        lines.append("  input %s;" % pin)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLIST
def netlist_cells(path):
    # Cell names instantiated in a netlist that it does not define, with the pins used on each.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    name = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    defined = set(re.findall(r"\bmodule\s+" + name, text))
    used = {}
    instance = re.compile(r"^\s*(?:endmodule\s+)?" + name + r"\s+(?:#\s*\(.*?\)\s*)?" + name +
                          r"\s*(?:\[[^\]]*\]\s*)?\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = used.setdefault(match.group(1), set())
        pins.update(re.findall(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(", match.group(3)))
    return {cell: pins for cell, pins in used.items() if cell not in defined}


def library_files(lib_dir, corner):
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (family, threshold,
                                                                                                 corner))))
            if not found:
                raise LibertyError("no %s %s %s library in %s" % (family, threshold, corner, lib_dir))
            # the newest release of a family when several are installed
            files.append(found[-1])
    return files


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the ASAP7 cells that netlists use")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True, help="Verilog file of the models")
    parser.add_argument("--cells", help="JSON description of the modelled cells, for netlist tools")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro with its own model")
    arguments = parser.parse_args()

    root = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    output = os.path.realpath(arguments.out)
    inside = output == root or output.startswith(root + os.sep)
    if inside and not output.startswith(os.path.join(root, "build") + os.sep):
        raise SystemExit("liberty_models: the models go to a build folder, not into the repository")

    wanted = {}
    for netlist in arguments.netlist:
        for cell, pins in netlist_cells(netlist).items():
            wanted.setdefault(cell, set()).update(pins)
    macros = set(arguments.macro)

    cells = {}
    for path in library_files(arguments.lib_dir, arguments.corner):
        text = read_text(path)
        for name, start, end in cell_bodies(text):
            if name in wanted and name not in cells:
                statements, _ = parse_group_body(tokenize(text[start:end]) + ["}"], 0)
                cells[name] = read_cell(name, statements)

    models = []
    missing = []
    description = {}
    for name in sorted(wanted):
        if name in macros:
            continue
        if name in cells:
            cell = cells[name]
            unknown = wanted[name] - set(cell["pins"])
            if unknown:
                missing.append("%s (pins %s not in the library)" % (name, ", ".join(sorted(unknown))))
                continue
            models.append(cell_model(cell))
            description[name] = {key: cell[key] for key in ("pins", "directions", "functions", "kind")}
            description[name]["clock_gate"] = cell.get("clock_gate")
            if "state" in cell:
                description[name]["state"] = cell["state"]
        elif PHYSICAL.match(name):
            models.append(physical_model(name, sorted(wanted[name])))
            description[name] = {"pins": sorted(wanted[name]), "directions": {}, "functions": {}, "kind": "physical"}
        else:
            missing.append(name)
    if missing:
        raise SystemExit("liberty_models: no model for %s" % ", ".join(missing))

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("".join(models))
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            json.dump(description, handle, indent=1, sort_keys=True)
    kinds = {}
    for cell in description.values():
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    print("liberty_models: %d cells modelled (%s) in %s" % (len(description), ", ".join(
        "%d %s" % (count, kind) for kind, count in sorted(kinds.items())), arguments.out))


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        raise SystemExit("liberty_models: %s" % error)
