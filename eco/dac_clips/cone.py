#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from pathlib import Path

# LIBERTY
# Pin directions of every kit cell and macro, from the views that synthesis read.
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')


def read_directions(files):
    directions = {}
    for path in files:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


def liberty_files(library_dir, platform_dir):
    files = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_*.lib")))
    files += sorted(glob.glob(os.path.join(platform_dir, "lib/NLDM/fake*.lib")))
    if not files:
        sys.exit(f"no Liberty views in {library_dir} or {platform_dir}")
    return files


# NETLIST
INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
PORT = re.compile(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(" , ")]
    return [clean(expression)]


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        self.inputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            if direction != "input":
                continue
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)

        self.cells = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            if master not in directions:
                sys.exit(f"no Liberty view of {master} ({clean(name)})")
            name = clean(name)
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                nets = bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)


def register_name(instance):
    return instance.split("$")[0]


# Only * is a wildcard, so bit selects in brackets match as written.
def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# CONE
def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("fake"):
        return "macro"
    if master.startswith("TIEHI"):
        return "tie_high"
    if master.startswith("TIELO"):
        return "tie_low"
    return "gate"


def extract(netlist, patterns, directions):
    targets = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if kind_of(master) == "flop" and any(matches(register_name(name), pattern)
                                             for pattern in patterns):
            targets.append(name)
    unmatched = [pattern for pattern in patterns
                 if not any(matches(register_name(name), pattern) for name in targets)]
    if unmatched:
        sys.exit(f"no register matches {', '.join(unmatched)}")

    cone = set()
    boundary = {}
    queue = [netlist.cells[name][1]["D"] for name in targets]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = CONSTANT.match(net)
        if constant:
            boundary[net] = {"kind": "tie_high" if constant.group(1) == "1" else "tie_low"}
            continue
        if net not in netlist.driver:
            if net not in netlist.inputs:
                sys.exit(f"net {net} has no driver")
            boundary[net] = {"kind": "port", "port": net}
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        kind = kind_of(master)
        if kind == "flop":
            boundary[net] = {"kind": "flop", "register": register_name(name), "instance": name,
                             "pin": pin}
        elif kind == "macro":
            boundary[net] = {"kind": "macro", "instance": name, "pin": pin}
        elif kind != "gate":
            boundary[net] = {"kind": kind}
        else:
            cone.add(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "input":
                    queue.append(input_net)

    return targets, cone, boundary


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the ECO's registers as JSON")
    parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
    parser.add_argument("registers", help="register patterns, one a line")
    parser.add_argument("output", help="JSON file to write")
    parser.add_argument("--library-dir", default=os.environ.get("LIBRARY_DIR", "build/iqpc_slice/lib"))
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()

    directions = read_directions(liberty_files(arguments.library_dir, arguments.platform_dir))
    netlist = Netlist(arguments.netlist, directions)

    patterns = []
    for line in Path(arguments.registers).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)

    targets, cone, boundary = extract(netlist, patterns, directions)

    cells = []
    for name in sorted(cone):
        master, pins = netlist.cells[name]
        cells.append({"name": name, "master": master, "pins": pins})
    registers = []
    for name in targets:
        master, pins = netlist.cells[name]
        registers.append({"register": register_name(name), "instance": name, "master": master,
                          "data": pins["D"], "output": pins.get("QN", "")})
    description = {
        "netlist": str(arguments.netlist),
        "registers": registers,
        "cells": cells,
        "boundary": [dict(net=net, **driver) for net, driver in sorted(boundary.items())],
    }
    Path(arguments.output).write_text(json.dumps(description, indent=1) + "\n")

    kinds = {}
    for driver in boundary.values():
        kinds[driver["kind"]] = kinds.get(driver["kind"], 0) + 1
    masters = {}
    for name in cone:
        master = netlist.cells[name][0]
        masters[master] = masters.get(master, 0) + 1
    print(f"{len(targets)} registers, {len(cone)} cone cells, {len(boundary)} boundary nets "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print("cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
