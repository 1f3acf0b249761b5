import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True, help="KLayout technology file that holds the LEF/DEF layer map")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
failures = 0


def verdict(ok, text):
    global failures
    lines.append(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def finish():
    lines.append("ABSTRACT CHECK FAIL" if failures else "ABSTRACT CHECK PASS")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


for path in (arguments.lef, arguments.gds, arguments.tech_lef, arguments.layer_map):
    verdict(Path(path).is_file(), "%s exists" % path)
if failures:
    finish()


# TECHNOLOGY
routing_layers = []
layer_name = None
for text in Path(arguments.tech_lef).read_text().splitlines():
    match = re.match(r"LAYER\s+(\S+)\s*$", text)
    if match:
        layer_name = match.group(1)
    elif layer_name and re.match(r"\s+TYPE\s+ROUTING\s*;", text):
        if layer_name not in routing_layers:
            routing_layers.append(layer_name)
verdict(len(routing_layers) > 0, "tech LEF routing layers: %s" % ", ".join(routing_layers))

# The lefdef section of the technology file maps LEF layers to GDS layer/datatype pairs.
layer_map = {}
match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", Path(arguments.layer_map).read_text(), re.S)
if match:
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        name, _, number = entry.partition(":")
        pair = re.fullmatch(r"\s*(\d+)/(\d+)\s*", number)
        if not pair:
            verdict(False, "layer map entry not understood: %s" % entry)
            continue
        layer_map[name.strip()] = (int(pair.group(1)), int(pair.group(2)))
verdict(len(layer_map) > 0, "%d entries in the layer map of %s" % (len(layer_map), Path(arguments.layer_map).name))
if failures:
    finish()


# ABSTRACT
# A strict reader for what the abstract writer gives. Any other line is a failure, so that nothing is passed over.
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
macro = None
units = None
origin = (0.0, 0.0)
size = None
pins = {}
obstructions = {}
unparsed = []
state = "top"
pin = None
layer = None

for number, text in enumerate(Path(arguments.lef).read_text().splitlines(), 1):
    statement = text.strip()
    if not statement or statement.startswith("#"):
        continue
    words = statement.split()
    rectangle = re.fullmatch(r"RECT\s+%s\s+%s\s+%s\s+%s\s*;" % (NUMBER, NUMBER, NUMBER, NUMBER), statement)
    layer_line = re.fullmatch(r"LAYER\s+(\S+)\s*;", statement)
    understood = True
    if state == "top":
        if re.fullmatch(r"(VERSION\s+\S+|BUSBITCHARS\s+\"..\"|DIVIDERCHAR\s+\".\")\s*;", statement):
            pass
        elif statement == "UNITS":
            state = "units"
        elif len(words) == 2 and words[0] == "MACRO" and macro is None:
            macro = words[1]
            state = "macro"
        elif statement == "END LIBRARY":
            state = "done"
        else:
            understood = False
    elif state == "units":
        found = re.fullmatch(r"DATABASE\s+MICRONS\s+(\d+)\s*;", statement)
        if found:
            units = int(found.group(1))
        elif statement == "END UNITS":
            state = "top"
        else:
            understood = False
    elif state == "macro":
        found_origin = re.fullmatch(r"ORIGIN\s+%s\s+%s\s*;" % (NUMBER, NUMBER), statement)
        found_size = re.fullmatch(r"SIZE\s+%s\s+BY\s+%s\s*;" % (NUMBER, NUMBER), statement)
        if found_origin:
            origin = (float(found_origin.group(1)), float(found_origin.group(2)))
        elif found_size:
            size = (float(found_size.group(1)), float(found_size.group(2)))
        elif re.fullmatch(r"(FOREIGN\s+\S+(\s+%s\s+%s)?|CLASS\s+BLOCK|SYMMETRY(\s+(X|Y|R90))+)\s*;" % (NUMBER, NUMBER),
                          statement):
            pass
        elif len(words) == 2 and words[0] == "PIN" and words[1] not in pins:
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
            state = "pin"
        elif statement == "OBS":
            layer = None
            state = "obs"
        elif statement == "END %s" % macro:
            state = "top"
        else:
            understood = False
    elif state == "pin":
        found_use = re.fullmatch(r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG)\s*;", statement)
        if found_use:
            pins[pin]["use"] = found_use.group(1)
        elif re.fullmatch(r"(DIRECTION\s+(INPUT|OUTPUT|INOUT)|SHAPE\s+\S+)\s*;", statement):
            pass
        elif statement == "PORT":
            layer = None
            state = "port"
        elif statement == "END %s" % pin:
            state = "macro"
        else:
            understood = False
    elif state in ("port", "obs"):
        if layer_line:
            layer = layer_line.group(1)
        elif rectangle and layer is not None:
            corners = tuple(float(value) for value in rectangle.groups())
            if state == "port":
                pins[pin]["shapes"].append((layer, corners))
            else:
                obstructions.setdefault(layer, []).append(corners)
        elif statement == "END":
            state = "pin" if state == "port" else "macro"
        else:
            understood = False
    else:
        understood = False
    if not understood:
        unparsed.append("line %d: %s" % (number, statement))

verdict(not unparsed, "every line of %s parsed (%d unparsed)" % (Path(arguments.lef).name, len(unparsed)))
for text in unparsed[:10]:
    verdict(False, "  unparsed %s" % text)
verdict(state == "done", "abstract ends with END LIBRARY")
verdict(macro is not None and size is not None and units is not None,
        "abstract holds MACRO %s with SIZE %s and DATABASE MICRONS %s" % (macro, size, units))
if failures:
    finish()


# LAYOUT
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [macro], "GDS top cell %s is the abstract's macro %s" % (", ".join(tops), macro))
if failures:
    finish()
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    scaled = value / dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise ValueError("%g um is off the GDS grid of %g um" % (value, dbu))
    return int(round(scaled))


def lef_box(corners):
    return db.Box(*(to_dbu(value) for value in corners))


def show(box):
    return "(%.3f, %.3f) to (%.3f, %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def gds_layer(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


def top_boxes(name):
    index = gds_layer(name)
    if index is None:
        return []
    boxes = []
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        polygon = shape.polygon
        if not polygon.is_box():
            raise ValueError("a %s shape of %s is not a rectangle: %s" % (name, macro, polygon))
        boxes.append(polygon.bbox())
    return boxes


def top_labels(name):
    index = gds_layer(name)
    if index is None:
        return []
    return [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)]


# OUTLINE
outline = lef_box((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
marked = [(name, box) for name in ("DIEAREA", "BOUNDARY") for box in top_boxes(name)]
verdict(len(marked) > 0, "GDS marks its outline on %s" % ", ".join(sorted(set(name for name, box in marked))))
for name, box in marked:
    verdict(box == outline, "GDS %s %s against LEF ORIGIN and SIZE %s" % (name, show(box), show(outline)))
verdict(top.bbox().inside(outline), "every GDS shape lies in the outline (top cell %s)" % show(top.bbox()))


# PINS
# A pin shape takes the name of the label that it holds. A supply strap without a label takes its net's name through
# the vias and straps of the layers below, as far as the grid joins it to a labelled strap.
gds_pins = {}
unnamed = []
for name in layer_map:
    if not name.endswith(".PIN"):
        continue
    metal = name[:-4]
    labels = top_labels(metal + ".LABEL")
    boxes = top_boxes(name)
    for text, point in labels:
        if not any(box.contains(point) for box in boxes):
            verdict(False, "GDS %s label %s at (%.3f, %.3f) lies on no pin shape" % (metal, text, point.x * dbu,
                                                                                    point.y * dbu))
    for box in boxes:
        names = sorted(set(text for text, point in labels if box.contains(point)))
        if len(names) > 1:
            verdict(False, "GDS %s pin shape %s holds labels %s" % (metal, show(box), ", ".join(names)))
        elif names:
            gds_pins.setdefault(names[0], set()).add((metal, box))
        else:
            unnamed.append((metal, box))


if unnamed:
    # Extracted on the pin layer, the metal below and the cuts between them, with the pin layer's labels.
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    probed = {}
    for metal in sorted(set(metal for metal, box in unnamed)):
        below = "M%d" % (int(metal[1:]) - 1)
        cut = "V%d" % (int(metal[1:]) - 1)
        layers = {}
        for name in (metal, cut, below):
            index = gds_layer(name)
            verdict(index is not None, "GDS layer %s for the supply straps on %s" % (name, metal))
            if index is not None:
                layers[name] = extraction.make_layer(index, name)
        label_index = gds_layer(metal + ".LABEL")
        if len(layers) < 3 or label_index is None:
            continue
        label = extraction.make_text_layer(label_index, metal + "_label")
        for name in layers:
            extraction.connect(layers[name])
        extraction.connect(layers[below], layers[cut])
        extraction.connect(layers[cut], layers[metal])
        extraction.connect(layers[metal], label)
        probed[metal] = layers[metal]
    extraction.extract_netlist()
    for metal, box in unnamed:
        net = extraction.probe_net(probed[metal], box.center()) if metal in probed else None
        if net is not None and net.name:
            gds_pins.setdefault(net.name, set()).add((metal, box))
        else:
            verdict(False, "GDS %s pin shape %s joins no label" % (metal, show(box)))

lef_pins = {}
for name, pin_data in pins.items():
    for layer_name, corners in pin_data["shapes"]:
        lef_pins.setdefault(name, set()).add((layer_name, lef_box(corners)))
    if not pin_data["shapes"]:
        verdict(False, "pin %s has no shape in the abstract" % name)


def describe(shapes):
    return "; ".join("%s %s" % (metal, show(box)) for metal, box in sorted(shapes, key=lambda shape: (shape[0],
                     shape[1].left, shape[1].bottom))) or "none"


matched = {"signal": 0, "supply": 0}
supply_shapes = 0
for name in sorted(set(lef_pins) | set(gds_pins)):
    lef_shapes = lef_pins.get(name, set())
    gds_shapes = gds_pins.get(name, set())
    if name not in pins:
        verdict(False, "pin %s is in the GDS but not in the abstract: %s" % (name, describe(gds_shapes)))
    elif lef_shapes == gds_shapes:
        kind = "supply" if pins[name]["use"] in ("POWER", "GROUND") else "signal"
        matched[kind] += 1
        if kind == "supply":
            supply_shapes += len(lef_shapes)
    else:
        verdict(False, "pin %s: LEF %s, GDS %s" % (name, describe(lef_shapes - gds_shapes),
                                                   describe(gds_shapes - lef_shapes)))
signal_count = sum(1 for data in pins.values() if data["use"] not in ("POWER", "GROUND"))
supply_count = len(pins) - signal_count
verdict(matched["signal"] == signal_count and signal_count > 0,
        "%d of %d signal pins match the GDS pin shapes and labels in layer, shape and position"
        % (matched["signal"], signal_count))
verdict(matched["supply"] == supply_count and supply_count > 0,
        "%d of %d supply pins (%d shapes) match the GDS pin shapes and labels in layer, shape and position"
        % (matched["supply"], supply_count, supply_shapes))


# OBSTRUCTIONS
# Every routing layer with a shape anywhere in the layout must be obstructed over the whole outline, less the pins.
for name in routing_layers:
    index = gds_layer(name)
    if name not in layer_map:
        lines.append("note  %s has no GDS layer in %s, so the GDS cannot use it"
                     % (name, Path(arguments.layer_map).name))
        continue
    used = index is not None and not top.begin_shapes_rec(index).at_end()
    if not used:
        lines.append("note  %s: no shape in the GDS%s"
                     % (name, ", obstructed all the same" if name in obstructions else ""))
        continue
    covered = db.Region()
    for corners in obstructions.get(name, []):
        covered.insert(lef_box(corners))
    for shapes in lef_pins.values():
        for metal, box in shapes:
            if metal == name:
                covered.insert(box)
    uncovered = (db.Region(outline) - covered).merged()
    area = uncovered.area() * dbu * dbu
    verdict(uncovered.is_empty(), "%s: obstructions and pins cover the outline (%d uncovered areas, %.3f um2)"
            % (name, uncovered.count(), area))
    for polygon in list(uncovered.each())[:20]:
        remark = "" if polygon.is_box() else " (bounding box)"
        verdict(False, "  %s uncovered %s%s" % (name, show(polygon.bbox()), remark))

finish()
