import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed database")
parser.add_argument("--floorplan", help="floorplan database, default 2_floorplan.odb beside the placed one")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--outline", default="doc/outline.rst", help="the published outline")
parser.add_argument("--spares", default="flow/spares.tsv", help="the committed map of spare cells")
args = parser.parse_args()

settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


block = load(args.odb)
floorplan = load(args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


# outline and utilisation at floorplan
# The core is the published one. It was sized for the target utilisation from
# the netlist of the RTL freeze, and the clock gates took area off since, so
# the cells with taps and macros may fill it less, but never more than two
# points over the target.
with open(args.outline) as outline:
    published = re.search(r"^Core\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", outline.read(), re.M)
if not published:
    sys.exit(f"FAIL {args.outline} gives no core")
core = floorplan.getCoreArea()
placed = (um(core.xMin()), um(core.yMin()), um(core.xMax() - core.xMin()), um(core.yMax() - core.yMin()))
check(all(abs(a - float(b)) < 0.001 for a, b in zip(placed, published.groups())),
      "core at ({:.3f}, {:.3f}), {:.3f} x {:.3f} um, as published".format(*placed))
target = float(settings["CORE_UTILIZATION"]) / 100
used = sum(area(inst.getBBox()) for inst in floorplan.getInsts())
utilisation = used / area(core)
check(utilisation <= target + 0.02,
      f"utilisation at floorplan {utilisation:.1%}, target {target:.0%}, at most 2 points over")

# aspect
core = block.getCoreArea()
width = um(core.xMax() - core.xMin())
height = um(core.yMax() - core.yMin())
aspect = 1 / float(settings["CORE_ASPECT_RATIO"])
check(abs(width / height - aspect) <= 0.01 * aspect,
      f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {aspect:.3f}")
check(width > height, "long side of the core is south")

# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
data = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x128"),
              key=lambda m: m.getBBox().xMin())
check_macros = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"),
                      key=lambda m: m.getBBox().xMin())
check(len(data) == 8 and len(check_macros) == 2,
      f"{len(data)} data macros and {len(check_macros)} check macros, 8 and 2 expected")

# Pairs in the north band, west to east: A mirrored, then B unmirrored, so that
# both pin edges face the channel.
for index, macro in enumerate(data):
    name = macro.getName()
    expected = "MY" if index % 2 == 0 else "R0"
    check(macro.getOrient() == expected, f"{name} is {macro.getOrient()}, {expected} expected")
    match = re.search(r"g_channel\\\[(\d)\\\]\.u_data_([ab])", name)
    check(match is not None and int(match.group(1)) == index // 2
          and match.group(2) == ("a" if index % 2 == 0 else "b"),
          f"{name} is pair {index // 2} macro {'A' if index % 2 == 0 else 'B'} from the west")
    check(um(core.yMax() - macro.getBBox().yMax()) < 0.05, f"{name} is flush with the north edge")
for a, b in zip(data[0::2], data[1::2]):
    channel = um(b.getBBox().xMin() - a.getBBox().xMax())
    check(channel >= 16.0, f"channel of pair {a.getName()} is {channel:.2f} um, at least 16")

if len(check_macros) == 2:
    west, east = check_macros
    check(west.getOrient() == "MY" and east.getOrient() == "R0",
          f"check macros are {west.getOrient()} and {east.getOrient()}, MY and R0 facing each other")
    centre = um(core.xMin() + core.xMax()) / 2
    middle = um(west.getBBox().xMax() + east.getBBox().xMin()) / 2
    check(abs(middle - centre) < 1.0, f"check macro channel at {middle:.2f} um, core centre {centre:.2f}")
    band = min(um(m.getBBox().yMin()) for m in data)
    check(um(west.getBBox().yMax()) < band and um(east.getBBox().yMax()) < band,
          "check macros lie below the data band")

# halos
halo_x = float(settings["MACRO_ROWS_HALO_X"])
halo_y = float(settings["MACRO_ROWS_HALO_Y"])
keepouts = []
for macro in macros:
    box = macro.getBBox()
    keepouts.append((macro.getName(), um(box.xMin()) - halo_x, um(box.yMin()) - halo_y,
                     um(box.xMax()) + halo_x, um(box.yMax()) + halo_y))


def intrudes(box, keepout):
    _, left, bottom, right, top = keepout
    return um(box.xMin()) < right and um(box.xMax()) > left and um(box.yMin()) < top and um(box.yMax()) > bottom


rows = [row for row in block.getRows() if any(intrudes(row.getBBox(), k) for k in keepouts)]
check(not rows, f"no row within {halo_x} um of a macro ({len(rows)} found)")
# Cells are held to the halos only once they are legalised on the rows.
standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
site = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
legal = all((inst.getLocation()[0] - core.xMin()) % site == 0
            and (inst.getLocation()[1] - core.yMin()) % row_height == 0 for inst in standard)
if legal:
    cells = [inst.getName() for inst in standard if any(intrudes(inst.getBBox(), k) for k in keepouts)]
    check(not cells, f"no cell within the macro halos ({len(cells)} found{': ' + cells[0] if cells else ''})")
else:
    print("SKIP cells in the macro halos: the cells are not legalised yet")

# pin sides and layers
die = block.getDieArea()
south_prefixes = ("phy_", "bl_", "ck_dev", "ck_bs")
west_prefixes = ("apb_", "scan_", "test_", "pclk", "presetn", "rst_")
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    pins = term.getBPins()
    if not pins:
        check(False, f"port {name} is placed")
        continue
    shape = pins[0].getBoxes()[0]
    if shape.yMin() == die.yMin():
        side, layers = "south", ("M5", "M7")
    elif shape.xMin() == die.xMin():
        side, layers = "west", ("M4", "M6")
    else:
        side, layers = "north or east", ()
    wanted = "south" if name.startswith(south_prefixes) else "west" if name.startswith(west_prefixes) else None
    layer = shape.getTechLayer().getName()
    if side != wanted or layer not in layers:
        check(False, f"port {name} is on the {side} edge on {layer}, {wanted} on {' or '.join(layers) or 'M4 to M7'} expected")
south = sum(1 for t in block.getBTerms() if t.getBPins() and t.getBPins()[0].getBoxes()[0].yMin() == die.yMin())
west = sum(1 for t in block.getBTerms() if t.getBPins() and t.getBPins()[0].getBoxes()[0].xMin() == die.xMin())
check(not [f for f in failures if f.startswith("port ")], f"{south} ports south and {west} west, on their layers")

# routing layers
check(settings.get("MAX_ROUTING_LAYER") == "M7", f"signals routed up to {settings.get('MAX_ROUTING_LAYER')}, M7 expected")
tech = block.getDataBase().getTech()
top = tech.findLayer("M7").getRoutingLevel()
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            high.add(net.getName())
check(not high, f"no signal wire above M7 ({len(high)} nets found)")

# Nets are traced back through repair buffers, and clock nets through clock
# buffers, inverters and the clock gates from synthesis, to the driver that
# matters.
def driver(net):
    pins = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    return pins[0] if pins else None


def source(net):
    while net is not None:
        pin = driver(net)
        if pin is None or not re.match(r"(BUF|HB)", pin.getInst().getMaster().getName()):
            return net
        net = [p for p in pin.getInst().getITerms() if p.isInputSignal()][0].getNet()
    return net


# Before the tree a clock net holds every flop of its domain, so each net's
# root is found once.
roots_by_net = {}


def clock_root(net):
    if net is None:
        return ""
    name = net.getName()
    if name not in roots_by_net:
        pin = driver(net)
        if pin is None:
            roots_by_net[name] = net.getBTerms()[0].getName() if net.getBTerms() else ""
        elif is_clock_gate(pin.getInst()):
            roots_by_net[name] = clock_root(pin.getInst().findITerm("CLK").getNet())
        elif not re.match(r"(BUF|HB|INV|CKINV)", pin.getInst().getMaster().getName()):
            roots_by_net[name] = pin.getInst().getName()
        else:
            inputs = [p for p in pin.getInst().getITerms() if p.isInputSignal()]
            roots_by_net[name] = clock_root(inputs[0].getNet())
    return roots_by_net[name]


def is_clock_gate(inst):
    return inst.getName().startswith("clock_gate_") and inst.getMaster().getName().startswith("ICG")


# spare flops
# The map names every spare. Its flops stay plain and out of the chains, and
# are counted apart here, so that a real flop left plain still fails.
if not os.path.exists(args.spares):
    sys.exit(f"FAIL {args.spares} does not exist")
with open(args.spares) as spare_map:
    rows = [line.rstrip("\n").split("\t") for line in spare_map if line.strip() and not line.startswith("#")]
if not rows or rows[0][0] != "name":
    sys.exit(f"FAIL {args.spares} has no header row")
spare_cells = {row[0]: row[1] for row in rows[1:]}
mapped_flops = {name for name, cell in spare_cells.items() if cell.startswith("DFF")}
spare_flops = [inst for inst in block.getInsts() if inst.getName() in mapped_flops
               and inst.getMaster().getName() == spare_cells[inst.getName()]]
check(mapped_flops and len(spare_flops) == len(mapped_flops),
      f"{len(spare_flops)} of the map's {len(mapped_flops)} spare flops in the layout")

# scan flops
# Only the clock controllers' own flops, on the raw fast clock pins, stay plain.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())
         and inst.getName() not in mapped_flops]
raw = [inst for inst in plain if inst.getMaster().getName().startswith("DFF")
       and clock_root(inst.findITerm("CLK").getNet()) in ("ck_dev", "ck_bs")]
check(flops and len(plain) == len(raw),
      f"{len(flops)} scan flops, {len(raw)} plain flops on the raw fast clocks, "
      f"{len(plain) - len(raw)} other plain flops or latches")

# chains
# A flop whose SI still takes its own QN is not stitched yet.
by_output = {flop.findITerm("QN").getNet().getName(): flop for flop in flops}
following = {}
heads = {}
for flop in flops:
    origin = source(flop.findITerm("SI").getNet())
    if origin == flop.findITerm("QN").getNet():
        continue
    if origin.getName() in by_output:
        following[by_output[origin.getName()].getName()] = flop
    elif origin.getBTerms() and origin.getBTerms()[0].getName().startswith("scan_in"):
        heads[origin.getBTerms()[0].getName()] = flop

ports = sorted(t.getName() for t in block.getBTerms() if t.getName().startswith("scan_in"))
if not heads and not following:
    print(f"SKIP chains: none of the {len(flops)} scan flops is stitched yet")
else:
    check(sorted(heads) == ports, f"{len(heads)} chains start at the {len(ports)} scan_in ports")
    chained = 0
    lengths = []
    for port, flop in sorted(heads.items()):
        members = [flop]
        while members[-1].getName() in following and len(members) <= len(flops):
            members.append(following[members[-1].getName()])
        chained += len(members)
        roots = {clock_root(m.findITerm("CLK").getNet()) for m in members}
        check(len(roots) == 1, f"{port}: {len(members)} flops on {len(roots)} clock domains")
        last = members[-1]
        check(not re.search(r"\.(stage|first)\b", last.getName()),
              f"{port}: the chain ends on {last.getName()}, not on a synchroniser's first stage")
        # through the test_mode gate, port buffers and hold buffers (28 cells
        # deep on chain 0 in signoff-3)
        outputs = []
        nets = [last.findITerm("QN").getNet()]
        for _ in range(64):
            loads = [p.getInst() for net in nets for p in net.getITerms() if p.isInputSignal()]
            nets = [o.getNet() for inst in loads if not inst.getMaster().getName().startswith("SDFH")
                    for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
            outputs += [t.getName() for net in nets for t in net.getBTerms()]
        check(port.replace("scan_in", "scan_out") in outputs, f"{port}: the chain ends at its scan_out")
        lengths.append(len(members))
    check(chained == len(flops), f"{chained} of the {len(flops)} scan flops are in chains")
    check(max(lengths) <= 660, f"longest chain {max(lengths)} flops, at most 660 for about 600")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
