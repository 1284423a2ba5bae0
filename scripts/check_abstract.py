import argparse
import os
import re
import sys

import klayout.db as kdb
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()

# A routed shape may reach past the obstruction by one database unit of the
# LEF, which writes microns to three places.
TOLERANCE_UM = 0.001
SHOWN = 10
failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def finish():
    print(f"check-abstract: {'FAIL, ' + str(failures) + ' items failed' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def show(box):
    return "(" + ", ".join(f"{value / units:.3f}" for value in box) + ")"


def edge_of(box):
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    gaps = {"South": y - die[1], "North": die[3] - y, "West": x - die[0], "East": die[2] - x}
    edge = min(gaps, key=gaps.get)
    along = x if edge in ("South", "North") else y
    return edge, along


def touches(edge, box):
    return {"South": box[1] == die[1], "North": box[3] == die[3], "West": box[0] == die[0], "East": box[2] == die[2]}[edge]


# inputs
missing = [path for path in (arguments.lef, arguments.gds, arguments.odb, arguments.pin_order, arguments.layer_map)
           if not os.path.isfile(path)]
for path in missing:
    report(False, f"input {path} is missing")
if missing:
    finish()

# final database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
area = block.getDieArea()
die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
tech = database.getTech()
top_level = tech.findLayer(arguments.top_layer).getRoutingLevel()
signal_layers = [layer.getName() for layer in tech.getLayers()
                 if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= top_level]
upper_layers = [layer.getName() for layer in tech.getLayers()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level]

database_pins = {}
database_supplies = {}
for term in block.getBTerms():
    shapes = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if term.getSigType() in ("POWER", "GROUND"):
        database_supplies[term.getName()] = shapes
    else:
        database_pins[term.getName()] = shapes
supply_layers = sorted({layer for shapes in database_supplies.values() for layer, box in shapes})

# routed shapes
# Wires and vias of every net, the supply straps and rails included, as
# boxes on their metal layers.
routed = {name: [] for name in signal_layers + upper_layers}
unresolved_vias = set()


def add_via(via, x, y):
    boxes = via.getBoxes()
    if not boxes:
        unresolved_vias.add(via.getName())
    for box in boxes:
        layer = box.getTechLayer().getName()
        if layer in routed:
            routed[layer].append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    add_via(shape.getTechVia() or shape.getVia(), x, y)
                elif shape.getTechLayer().getName() in routed:
                    routed[shape.getTechLayer().getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                add_via(box.getTechVia() or box.getBlockVia(), x, y)
            elif box.getTechLayer().getName() in routed:
                routed[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
report(not unresolved_vias, f"database vias: every via has its boxes{'' if not unresolved_vias else ', not ' + ' '.join(sorted(unresolved_vias))}")

# abstract
# Every line of the LEF must be one of the statements below.
lef_size = None
lef_pins = {}
lef_uses = {}
lef_obstructions = {}
lef_unparsed = []
state = "top"
pin = None
layer = None
with open(arguments.lef) as file:
    for number, raw in enumerate(file, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if state == "top":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line) or line in ("UNITS", "END UNITS", "END LIBRARY"):
                continue
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            if match := re.fullmatch(r"MACRO (\S+)", line):
                report(match[1] == block.getName(), f"lef macro {match[1]} is the database's block {block.getName()}")
                state = "macro"
                continue
        elif state == "macro":
            if match := re.fullmatch(r"(FOREIGN \S+|ORIGIN) (\S+) (\S+) ;", line):
                report(float(match[2]) == 0 and float(match[3]) == 0, f"lef {match[1].split()[0].lower()} at {match[2]} {match[3]}")
                continue
            if re.fullmatch(r"(CLASS BLOCK|SYMMETRY [XY R90 ]+) ;", line):
                continue
            if match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line):
                lef_size = (round(float(match[1]) * units), round(float(match[2]) * units))
                continue
            if match := re.fullmatch(r"PIN (\S+)", line):
                pin = match[1]
                lef_pins[pin] = set()
                state = "pin"
                continue
            if line == "OBS":
                state = "obstruction"
                continue
            if line == f"END {block.getName()}":
                state = "top"
                continue
        elif state == "pin":
            if re.fullmatch(r"(DIRECTION (INPUT|OUTPUT|INOUT)|SHAPE \S+) ;", line):
                continue
            if match := re.fullmatch(r"USE (\S+) ;", line):
                lef_uses[pin] = match[1]
                continue
            if line == "PORT":
                state = "port"
                continue
            if line == f"END {pin}":
                state = "macro"
                continue
        elif state in ("port", "obstruction"):
            if match := re.fullmatch(r"LAYER (\S+) ;", line):
                layer = match[1]
                continue
            if layer and (match := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)):
                box = tuple(round(float(value) * units) for value in match.groups())
                if state == "port":
                    lef_pins[pin].add((layer, box))
                else:
                    lef_obstructions.setdefault(layer, []).append(box)
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                layer = None
                continue
        lef_unparsed.append(f"{number}: {line}")
report(not lef_unparsed and state == "top", f"lef read: {len(lef_pins)} pins, obstructions on {len(lef_obstructions)} layers"
       + (f", {len(lef_unparsed)} lines not parsed, first {lef_unparsed[0]}" if lef_unparsed else "")
       + ("" if state == "top" else f", ends inside a {state} statement"))

# pin order
order = {}
order_layers = {}
order_unparsed = []
declared = {}
edge = None
in_table = False
rules = 0
with open(arguments.pin_order) as file:
    for number, raw in enumerate(file, 1):
        line = raw.rstrip("\n")
        if match := re.fullmatch(r"(South|North|West|East) edge", line):
            edge = match[1]
            order[edge] = []
            rules = 0
            continue
        if match := re.fullmatch(r"The (south|north|west|east) edge carries (\d+) pins\.", line):
            declared[match[1].capitalize()] = int(match[2])
            continue
        if re.fullmatch(r"=+( +=+)+", line):
            rules += 1
            in_table = edge is not None and rules % 3 != 0
            continue
        if in_table and rules % 3 == 1:
            continue
        if in_table:
            if match := re.fullmatch(r"(\d+) +``(\S+)`` +(M\d+) +(-?\d+\.\d+)", line):
                order[edge].append((match[2], match[3], round(float(match[4]) * units)))
                order_layers[match[2]] = match[3]
                continue
            order_unparsed.append(f"{number}: {line}")
counts_agree = all(len(order.get(side, [])) == count for side, count in declared.items()) and set(declared) == set(order)
report(not order_unparsed and order and counts_agree,
       f"pin order read: {sum(len(rows) for rows in order.values())} pins on {len(order)} edges"
       + (f", {len(order_unparsed)} table lines not parsed, first {order_unparsed[0]}" if order_unparsed else "")
       + ("" if counts_agree else ", the tables disagree with the pin counts that the text gives"))

# gds
# Pin shapes and their labels go to the purposes that the platform's layer map gives.
with open(arguments.layer_map) as file:
    mapped = {name: (int(number), int(datatype))
              for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", file.read())}
layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
gds_scale = layout.dbu * units
gds_pins = {}
gds_supplies = {}
gds_boundary = None
unlabelled = 0
for name in signal_layers + supply_layers:
    if f"{name}.PIN" not in mapped or f"{name}.LABEL" not in mapped:
        report(False, f"gds layer map: no pin or label layer for {name}")
        continue
    shapes = top.shapes(layout.layer(*mapped[f"{name}.PIN"]))
    labels = top.shapes(layout.layer(*mapped[f"{name}.LABEL"]))
    boxes = [shape.box for shape in shapes.each() if shape.is_box()]
    texts = [(shape.text_string, shape.text_pos) for shape in labels.each() if shape.is_text()]
    for box in boxes:
        converted = tuple(round(value * gds_scale) for value in (box.left, box.bottom, box.right, box.top))
        names = [text for text, position in texts if box.contains(position)]
        if name in supply_layers:
            gds_supplies.setdefault(name, set()).add(converted)
        elif len(names) == 1:
            gds_pins.setdefault(names[0], set()).add((name, converted))
        else:
            unlabelled += 1
if "DIEAREA" in mapped:
    region = kdb.Region(top.begin_shapes_rec(layout.layer(*mapped["DIEAREA"])))
    if not region.is_empty():
        bbox = region.bbox()
        gds_boundary = tuple(round(value * gds_scale) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))
report(unlabelled == 0, f"gds pins read: {len(gds_pins)} signal pins with one label each, {unlabelled} pin shapes without exactly one label")

# outline
size = (die[2] - die[0], die[3] - die[1])
report(lef_size == size and gds_boundary == die,
       f"outline: lef {show(lef_size or (0, 0))}, database {show(size)}, gds boundary {show(gds_boundary) if gds_boundary else 'missing'}")

# signal pins
names = {"lef": set(lef_pins) - set(database_supplies), "gds": set(gds_pins), "database": set(database_pins),
         "pin order": set(order_layers)}
everywhere = set.intersection(*names.values())
report(all(found == everywhere for found in names.values()),
       f"pin names: {len(everywhere)} signal pins in the lef, gds, database and pin order"
       + "".join(f", {len(found - everywhere)} only in the {source} (first {sorted(found - everywhere)[0]})"
                 for source, found in names.items() if found - everywhere))

for side, rows in order.items():
    wrong = []
    for name, layer, along in rows:
        if name not in everywhere:
            wrong.append(f"{name}: missing from the {' and the '.join(source for source, found in names.items() if name not in found)}")
            continue
        shapes = lef_pins[name]
        if shapes != database_pins[name]:
            wrong.append(f"{name}: lef {sorted(shapes)} against database {sorted(database_pins[name])}")
            continue
        if shapes != gds_pins[name]:
            wrong.append(f"{name}: lef {sorted(shapes)} against gds {sorted(gds_pins[name])}")
            continue
        if len(shapes) != 1:
            wrong.append(f"{name}: {len(shapes)} shapes, the pin order expects one")
            continue
        shape_layer, box = next(iter(shapes))
        shape_edge, shape_along = edge_of(box)
        if shape_layer != layer or shape_edge != side or shape_along != along or not touches(side, box):
            wrong.append(f"{name}: lef {shape_layer} {shape_edge} edge at {shape_along / units:.3f} {show(box)}, "
                         f"pin order {layer} {side} edge at {along / units:.3f}")
    single = [name for name, layer, along in rows if name in everywhere and len(lef_pins[name]) == 1]
    placed = sorted((edge_of(box)[1], name, layer) for name in single for layer, box in lef_pins[name])
    sequence = [name for along, name, layer in placed]
    if sequence != single:
        first = next(index for index, (got, wanted) in enumerate(zip(sequence, single)) if got != wanted)
        wrong.append(f"order: position {first + 1} holds {sequence[first]}, the pin order gives {single[first]}")
    for text in wrong[:SHOWN]:
        report(False, f"pin {side.lower()} edge {text}")
    report(not wrong, f"pins {side.lower()} edge: {len(rows)} pins, "
           + (f"{len(wrong)} disagree" if wrong else "all agree")
           + " in name, layer, edge, position and order between the lef, gds, database and pin order")

# supply pins
for name, expected_use in (("VDD", "POWER"), ("VSS", "GROUND")):
    shapes = lef_pins.get(name, set())
    layers = sorted({layer for layer, box in shapes})
    report(name in database_supplies and shapes and shapes == database_supplies[name] and lef_uses.get(name) == expected_use,
           f"supply pin {name}: {len(shapes)} lef shapes on {' '.join(layers) or 'no layer'}, use {lef_uses.get(name, 'missing')}, "
           f"{'equal to' if shapes == database_supplies.get(name) else 'unlike'} the database's {len(database_supplies.get(name, set()))}")
lef_supply = {}
for name in database_supplies:
    for layer, box in lef_pins.get(name, set()):
        lef_supply.setdefault(layer, set()).add(box)
report(lef_supply == gds_supplies and set(lef_supply) == set(supply_layers),
       f"supply pins in the gds: {sum(len(boxes) for boxes in gds_supplies.values())} pin shapes on "
       f"{' '.join(sorted(gds_supplies)) or 'no layer'}, {'equal to' if lef_supply == gds_supplies else 'unlike'} the lef's "
       f"{sum(len(boxes) for boxes in lef_supply.values())} on {' '.join(sorted(lef_supply))}")

# obstructions
grow = round(TOLERANCE_UM * units)
for name in signal_layers:
    cover = kdb.Region()
    for box in lef_obstructions.get(name, []):
        cover.insert(kdb.Box(*box))
    cover = cover.sized(grow)
    shapes = kdb.Region()
    for box in routed[name]:
        shapes.insert(kdb.Box(*box))
    uncovered = shapes - cover
    outside = ""
    if not uncovered.is_empty():
        box = uncovered.bbox()
        outside = f", {uncovered.count()} pieces outside within {show((box.left, box.bottom, box.right, box.top))}"
    report(uncovered.is_empty(), f"obstruction {name}: {len(lef_obstructions.get(name, []))} rectangles, "
           f"{len(routed[name])} routed shapes, " + ("all" if uncovered.is_empty() else "not all")
           + f" covered to within {TOLERANCE_UM} um{outside}")
above = sorted(set(lef_obstructions) - set(signal_layers))
report(not above, f"obstruction layers: {' '.join(sorted(lef_obstructions)) or 'none'}"
       + (f", {' '.join(above)} outside {signal_layers[0]} to {signal_layers[-1]}, where an obstruction hides the supply pins "
          "from the top's grid or blocks layers that the block does not route" if above else ""))
for name in upper_layers:
    if not routed[name] and name not in supply_layers:
        continue
    pins = kdb.Region()
    for box in lef_supply.get(name, set()):
        pins.insert(kdb.Box(*box))
    shapes = kdb.Region()
    for box in routed[name]:
        shapes.insert(kdb.Box(*box))
    outside = shapes - pins
    report(outside.is_empty(), f"routing {name}: {len(routed[name])} shapes, all within the supply pins"
           + ("" if outside.is_empty() else f", {outside.count()} pieces outside"))

finish()
