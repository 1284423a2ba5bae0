#!/usr/bin/env python3

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIBERTY_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
HAND_MODELS = os.path.join(ROOT, "sim", "kit_cells.sv")
MACRO_MODELS = [os.path.join(ROOT, "models", "fakeram_256x128.sv"),
                os.path.join(ROOT, "models", "fakeregfile_128x64.sv")]
THREADS = 4


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    # a time-out ends the whole process group, compilers started by make included
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{command[0]} did not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    seconds = time.time() - start
    if returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} exited with {returncode}, see {log}")
    return seconds


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def liberty_files():
    files = []
    for threshold in LIBERTY_THRESHOLDS.values():
        for group in LIBERTY_GROUPS:
            found = [name for name in sorted(os.listdir(LIBERTY_DIR))
                     if name.startswith(f"asap7sc7p5t_{group}_{threshold}_SS_nldm")]
            if not found:
                raise CheckError(f"no {group} {threshold} SS Liberty in {LIBERTY_DIR}")
            files.append(os.path.join(LIBERTY_DIR, found[0]))
    return files


# netlist reading

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    tops = re.findall(r"^module\s+(\w+)", text, re.M)
    if tops != ["pickaxe_mdm"]:
        raise CheckError(f"{path} holds modules {tops[:4]}, expected pickaxe_mdm alone")
    return text


def supply_ports(text):
    header = text[:text.index(";", text.index("module"))]
    declared = re.findall(r"^\s*inout\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)
    named = [name for name in ("VDD", "VSS") if re.search(rf"\b{name}\b", header)]
    return sorted(set(declared) | set(named))


def clean_netlist(text):
    # supply ports and pins go, and so do cells without pins (taps, fillers)
    supplies = supply_ports(text)
    header = re.search(r"module\s+pickaxe_mdm\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() not in supplies]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    for name in supplies:
        text = re.sub(rf"^\s*(inout|input|wire|supply0|supply1)\s+{name}\s*;\n", "", text, flags=re.M)
        text = re.sub(rf"\.{name}\s*\(\s*{name}\s*\)\s*,?\s*", "", text)
    text = re.sub(r",(\s*)\)\s*;", r"\1);", text)
    text = re.sub(r"^\s*[A-Za-z_]\w*\s+(\\\S+|\w+)\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    return text, supplies


def instances(text):
    body = text[text.index(";", text.index("module")) + 1:]
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        yield cell, name.strip(), pins


def chain_ports(text):
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not match:
        raise CheckError("the netlist has no scan_in bus")
    return int(match.group(1)) + 1


def trace_chains(text, chains):
    # each chain runs from scan_in[k] through SI and QN, across buffers and
    # inverters, to the test_mode gate on scan_out[k]
    loads = {}
    scan_flops = 0
    for cell, name, pins in instances(text):
        if cell.startswith("SDFH"):
            scan_flops += 1
            loads.setdefault(pins.get("SI", ""), []).append(("flop", name, pins.get("QN", "")))
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            kind = "invert" if "INV" in cell else "buffer"
            loads.setdefault(pins.get("A", ""), []).append((kind, name, pins.get("Y", "")))
        elif cell.startswith("AND2") and (name.startswith("scan_out_gate") or pins.get("Y", "").startswith("scan_out[")):
            loads.setdefault(pins.get("A", ""), []).append(("gate", name, pins["Y"]))
            loads.setdefault(pins.get("B", ""), []).append(("gate", name, pins["Y"]))

    traced = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        problem = ""
        seen = set()
        while True:
            # the next chain element may sit behind a buffer tree
            frontier = [(net, 0)]
            found = []
            while frontier:
                current, inversions = frontier.pop()
                for kind, name, output in loads.get(current, []):
                    if kind in ("buffer", "invert"):
                        frontier.append((output, inversions + (kind == "invert")))
                    elif kind == "flop" or (kind == "gate" and current != "test_mode"):
                        found.append((kind, name, output, inversions))
            if len(found) != 1:
                names = ", ".join(entry[1] for entry in found[:3])
                problem = f"net {net} reaches {len(found)} chain loads ({names})"
                break
            kind, name, output, inversions = found[0]
            parity ^= inversions & 1
            if kind == "gate":
                # the flow may buffer the port after the gate
                while not output.startswith("scan_out["):
                    after = [entry for entry in loads.get(output, []) if entry[0] == "buffer"]
                    if len(after) != 1:
                        break
                    output = after[0][2]
                if output != f"scan_out[{chain}]":
                    problem = f"ends at {output}"
                break
            if name in seen:
                problem = f"loops at {name}"
                break
            seen.add(name)
            length += 1
            parity ^= 1
            net = output
        traced.append((length, parity, problem))
    return traced, scan_flops


def clock_gates(text):
    # the gates from synthesis, which the bench holds shut on ENA during shift
    return sorted(name for cell, name, pins in instances(text)
                  if cell.startswith("ICG") and name.startswith("clock_gate_"))


def cell_models(text, build):
    # read_liberty gives no clock gate, so that one and the clock mux come from sim/
    used = {cell for cell, _, _ in instances(text)}
    with open(HAND_MODELS) as handle:
        hand = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    macros = {"fakeram_256x128", "fakeregfile_128x64"}
    wanted = sorted(cell for cell in used if cell.endswith(tuple(f"_ASAP7_75t_{t}" for t in LIBERTY_THRESHOLDS))
                    and cell not in hand)
    unknown = sorted(used - set(wanted) - hand - macros)
    if unknown:
        raise CheckError(f"cells with no model: {' '.join(unknown[:8])}")
    script = os.path.join(build, "cells.ys")
    models = os.path.join(build, "cells.v")
    with open(script, "w") as handle:
        for liberty in liberty_files():
            handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write("select " + " ".join(wanted) + "\n")
        handle.write(f"write_verilog -noattr -selected {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"), 300)
    with open(models) as handle:
        written = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    if set(wanted) - written:
        raise CheckError(f"yosys wrote no model for {' '.join(sorted(set(wanted) - written)[:8])}")
    return [models, HAND_MODELS]


def prepare_netlist(netlist, build):
    text = read_netlist(netlist)
    cleaned, supplies = clean_netlist(text)
    path = os.path.join(build, "netlist.v")
    with open(path, "w") as handle:
        handle.write(cleaned)
    if supplies:
        print(f"removed supply ports {' '.join(supplies)}")
    return cleaned, path


def verilator_build(build, top, sources, defines, timeout):
    objects = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", objects, f"-I{build}"]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += sources
    seconds = run(command, os.path.join(build, "build.log"), timeout)
    return os.path.join(objects, f"V{top}"), seconds


def log_lines(log):
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
    return lines


# scan shift

def scan_shift(args):
    build = os.path.join(ROOT, args.build)
    os.makedirs(build, exist_ok=True)
    text, netlist = prepare_netlist(args.netlist, build)
    chains = chain_ports(text)
    traced, scan_flops = trace_chains(text, chains)
    if scan_flops == 0:
        raise CheckError("the netlist has no SDFH flops")

    # functions rather than array parameters, which Icarus lacks
    with open(os.path.join(build, "scan_chains.svh"), "w") as handle:
        for kind, index in (("length", 0), ("parity", 1)):
            handle.write(f"function automatic int traced_{kind}(int chain);\n  case (chain)\n")
            for chain, entry in enumerate(traced):
                value = -1 if entry[2] else entry[index]
                handle.write(f"    {chain}: return {value};\n")
            handle.write("    default: return -1;\n  endcase\nendfunction\n\n")
        gates = clock_gates(text)
        for task, action in (("hold_gate_enables", "force {}.ENA = 1'b0;"), ("release_gate_enables", "release {}.ENA;")):
            handle.write(f"task automatic {task}();\n")
            handle.writelines(f"  {action.format('dut.' + name)}\n" for name in gates)
            handle.write("endtask\n\n")
    for chain, (length, parity, problem) in enumerate(traced):
        if problem:
            print(f"chain {chain}: netlist trace stops after {length} flops, {problem}")

    sources = cell_models(text, build) + MACRO_MODELS + [netlist, os.path.join(ROOT, "tests", "scan_shift_tb.sv")]
    defines = {"SCAN_CHAINS": chains, "SCAN_FLOPS": scan_flops}
    binary, build_seconds = verilator_build(build, "scan_shift_tb", sources, defines, args.timeout)
    print(f"netlist {os.path.relpath(args.netlist, ROOT)}: {chains} chains, {scan_flops} SDFH flops, "
          f"{len(gates)} clock gates held shut on ENA in shift, built in {build_seconds:.0f} s")

    log = os.path.join(build, "sim.log")
    seconds = run([binary], log, args.timeout)
    lines = log_lines(log)
    for line in lines:
        if line.startswith(("chain ", "total ", "error ")):
            print(line)
    print(f"simulated in {seconds:.0f} s")
    reported = {int(m.group(1)) for m in (re.match(r"(?:error )?chain (\d+)[ :]", line) for line in lines) if m}
    if reported != set(range(chains)) or not lines or lines[-1] not in ("SCAN PASS", "SCAN FAIL"):
        raise CheckError(f"unparsed simulation output in {log}")
    return lines[-1] == "SCAN PASS"


# reset X

def reset_x(args):
    build = os.path.join(ROOT, args.build)
    os.makedirs(build, exist_ok=True)
    with open(need_file(os.path.join(ROOT, "design.json"))) as handle:
        design = json.load(handle)
    if args.netlist:
        text, netlist = prepare_netlist(args.netlist, build)
        design_sources = cell_models(text, build) + MACRO_MODELS + [netlist]
        chains = chain_ports(text)
        print(f"netlist {os.path.relpath(args.netlist, ROOT)}, {chains} chains")
    else:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(name)) if args.rtl_dir else os.path.join(ROOT, name)
               for name in design["files"]]
        design_sources = [need_file(name) for name in rtl] + MACRO_MODELS + [HAND_MODELS]
        match = None
        for name in rtl:
            with open(name) as handle:
                source = handle.read()
            if re.search(rf"^module\s+{design['top']}\b", source, re.M):
                match = re.search(r"parameter\s+int\s+SCAN_CHAINS\s*=\s*(\d+)", source)
        if not match:
            raise CheckError("no SCAN_CHAINS parameter in the top")
        chains = int(match.group(1))
        print(f"rtl from {os.path.relpath(args.rtl_dir, ROOT) if args.rtl_dir else 'design.json'}")
    binary = os.path.join(build, "sim.vvp")
    command = ["iverilog", "-g2012", f"-DSCAN_CHAINS={chains}", "-o", binary, "-s", "reset_x_tb"] + design_sources
    command.append(need_file(os.path.join(ROOT, "tests", "reset_x_tb.sv")))
    build_seconds = run(command, os.path.join(build, "build.log"), args.timeout)
    log = os.path.join(build, "sim.log")
    seconds = run(["vvp", "-n", binary], log, args.timeout)
    lines = log_lines(log)
    lines = [line for line in lines if "$finish" not in line]
    for line in lines:
        if line.startswith(("phase ", "unknown ", "error ")):
            print(line)
    print(f"built in {build_seconds:.0f} s, simulated in {seconds:.0f} s")
    if not lines or lines[-1] not in ("RESET X PASS", "RESET X FAIL") or not any(l.startswith("phase ") for l in lines):
        raise CheckError(f"unparsed simulation output in {log}")
    return lines[-1] == "RESET X PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-shift", "reset-x"])
    parser.add_argument("--netlist", default="")
    parser.add_argument("--rtl-dir", default="")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()
    if args.netlist:
        args.netlist = os.path.abspath(args.netlist)
    if args.rtl_dir:
        args.rtl_dir = os.path.abspath(args.rtl_dir)
    checks = {"scan-shift": scan_shift, "reset-x": reset_x}
    try:
        passed = checks[args.check](args)
    except CheckError as error:
        print(f"error {error}")
        passed = False
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"error {type(error).__name__}: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
