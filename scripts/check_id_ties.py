import argparse
import os
import re
import sys

from openroad import Design, Tech

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
default_lefs = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="synthesized netlist")
source.add_argument("--odb", help="database")
parser.add_argument("--top", default="pickaxe_mdm")
parser.add_argument("--lef", action="append", help="LEF for --netlist, the kit's by default")
parser.add_argument("--port", default="apb_prdata")
parser.add_argument("--value", default="0x4D444D01", help="ID value, of which the low byte is checked")
args = parser.parse_args()

# design
path = args.netlist or args.odb
if not os.path.exists(path):
    sys.exit(f"FAIL {path} does not exist")
tech = Tech()
if args.netlist:
    for lef in args.lef or default_lefs:
        if not os.path.exists(lef):
            sys.exit(f"FAIL {lef} does not exist")
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link(args.top)
else:
    design = Design(tech)
    design.readDb(path)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL no block in {path}")

sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def master_of(inst):
    return inst.getMaster().getName()


def tie_kind(inst):
    match = re.match(r"^(TIEHI|TIELO)", master_of(inst))
    return match.group(1) if match else None


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin.getInst()
    return None


# Fan-in cone of a read data bit: back from the port through the output
# stage to the first register, then the logic in front of that register's D.
def cone_of(bit):
    port = block.findBTerm(f"{args.port}[{bit}]")
    if port is None or port.getNet() is None:
        sys.exit(f"FAIL {args.port}[{bit}] is not a connected port of {args.top}")
    register = None
    net = port.getNet()
    while register is None:
        inst = driver_of(net)
        if inst is None:
            sys.exit(f"FAIL {args.port}[{bit}] has no register behind it")
        if sequential.match(master_of(inst)):
            register = inst
            break
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if len(inputs) != 1:
            sys.exit(f"FAIL {args.port}[{bit}] is driven by logic ({inst.getName()}), not by a register")
        net = inputs[0].getNet()

    cone = set()
    pending = [pin.getNet() for pin in register.getITerms()
               if pin.getMTerm().getName() == "D" and pin.getNet() is not None]
    if not pending:
        sys.exit(f"FAIL register {register.getName()} of {args.port}[{bit}] has no D input")
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        inst = driver_of(net)
        if inst is None or inst.getName() in cone or sequential.match(master_of(inst)) \
                or inst.getMaster().isBlock():
            continue
        cone.add(inst.getName())
        for pin in inst.getITerms():
            if pin.isInputSignal() and pin.getNet() is not None:
                pending.append(pin.getNet())
    return register, cone


width = len([port for port in block.getBTerms() if re.fullmatch(rf"{args.port}\[\d+\]", port.getName())])
if width == 0:
    sys.exit(f"FAIL {args.top} has no port {args.port}")
cones = {bit: cone_of(bit) for bit in range(width)}
value = int(args.value, 0)
failures = 0

# own tie cell per bit
# A tie cell belongs to a bit when it drives one pin, on a gate that lies in
# that bit's cone and in no other read bit's cone, so that rewiring it moves
# that bit alone.
for bit in range(8):
    register, cone = cones[bit]
    expected = "TIEHI" if (value >> bit) & 1 else "TIELO"
    own = []
    shared = []
    for name in sorted(cone):
        inst = block.findInst(name)
        if tie_kind(inst) is None:
            continue
        out = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
        loads = [pin for pin in out.getITerms() if pin.isInputSignal()]
        others = [other for other in cones if other != bit and
                  any(load.getInst().getName() in cones[other][1] for load in loads)]
        if len(loads) == 1 and not out.getBTerms() and not others:
            own.append(inst)
        else:
            shared.append(f"{name} ({len(loads)} loads)")
    if len(own) == 1 and tie_kind(own[0]) == expected:
        print(f"PASS bit {bit}: {own[0].getName()} ({master_of(own[0])}) drives "
              f"{register.getName()} alone")
        continue
    failures += 1
    if not own:
        detail = "shared ties only: " + ", ".join(shared) if shared else \
            f"no tie cell among the {len(cone)} cells in front of {register.getName()}"
        print(f"FAIL bit {bit}: no tie cell of its own, {detail}")
    elif len(own) > 1:
        print(f"FAIL bit {bit}: {len(own)} tie cells of its own: " + ", ".join(i.getName() for i in own))
    else:
        print(f"FAIL bit {bit}: {own[0].getName()} is {master_of(own[0])}, {expected} expected "
              f"for value {(value >> bit) & 1}")

print(f"{8 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
