import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# KIT MODELS
# The kit ships behavioural models for its RVT cells only. Cell function does not depend on the
# threshold, so the simulated copy of the netlist names every cell by its RVT twin. dff.v is the
# two-state stand-in for Verilator and would clash with the four-state models.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

ROOT = Path(__file__).resolve().parents[2]
DEFAULT_DATABASE = "build/iqpc_slice/place.odb"
CHAIN_COUNT = 11


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit cell models cannot be found")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = [folder / name for name in MODEL_FILES]
    for path in files:
        if not path.exists():
            fail(f"no kit model {path}")
    files += sorted((ROOT / "tb/macros").glob("*.sv"))
    return files


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    default = os.environ.get("NETLIST", str(ROOT / DEFAULT_DATABASE))
    parser.add_argument("netlist", nargs="?", default=default,
                        help="placed database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--work", default=None, help="folder for the simulation files")
    return parser


# NETLIST PREPARATION
def prepare(source, work):
    source = Path(source)
    if not source.exists():
        fail(f"no netlist {source}")
    work.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".odb":
        written = work / "netlist_written.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {source.resolve()}\nwrite_verilog {written}\n")
        started = time.time()
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not written.exists():
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"openroad could not write a netlist from {source}")
        print(f"netlist written from {source} in {time.time() - started:.1f} s")
        text = written.read_text()
    else:
        text = source.read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    netlist = work / "netlist.v"
    netlist.write_text(text)
    return netlist


# PARSING
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        start = text.index("module iqpc_slice")
        end = text.index("endmodule", start)
        body = text[start:end]
        header_end = body.index(";")
        self.ports = []
        for direction, msb, lsb, name in PORT.findall(body):
            self.ports.append((direction, clean(name), msb, lsb))
        self.instances = []
        for cell, name, pins in INSTANCE.findall(body[header_end + 1:]):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
            self.instances.append((cell, clean(name), connections))
        self.loads = {}
        self.driver = {}
        for cell, name, connections in self.instances:
            for pin, net in connections.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L") or pin.endswith("_out"):
                    self.driver[net] = (cell, name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))

    def find(self, name):
        for instance in self.instances:
            if instance[1] == name:
                return instance
        fail(f"no instance {name} in the netlist")

    def port_groups(self):
        # Ports written bit by bit ("scan_out[3]") are gathered back into vectors
        groups = {}
        for direction, name, msb, lsb in self.ports:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                base, bit = match.group(1), int(match.group(2))
                entry = groups.setdefault(base, [direction, -1, True])
                entry[1] = max(entry[1], bit)
            else:
                groups[name] = [direction, int(msb) if msb else -1, False]
        return groups

    def write_instance(self, path):
        # Declarations and the dut instance for a testbench that names ports as the RTL does
        lines = []
        connections = []
        for base, (direction, msb, blasted) in sorted(self.port_groups().items()):
            width = "" if msb < 0 else f"[{msb}:0] "
            kind = "logic" if direction == "input" else "wire"
            lines.append(f"{kind} {width}{base};")
            if blasted:
                for bit in range(msb + 1):
                    connections.append(f"  .\\{base}[{bit}] ({base}[{bit}])")
            else:
                connections.append(f"  .{base}({base})")
        lines.append("iqpc_slice dut (")
        lines.append(",\n".join(connections))
        lines.append(");")
        Path(path).write_text("\n".join(lines) + "\n")


# CHAIN TRACE
# From each scan_in pin the trace follows SI pins through buffers and inverters to the next scan
# flop, and ends at the matching scan_out pin. Every stage must have exactly one successor.
def successors(design, by_name, net, inverted, depth):
    found = []
    for cell, name, pin in design.loads.get(net, []):
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, inverted))
        elif depth < 6 and pin == "A" and cell.startswith(("BUF", "INV", "HB")):
            output = by_name[name][2].get("Y")
            flip = inverted ^ cell.startswith("INV")
            if output and re.fullmatch(r"scan_out\[\d+\]", output):
                found.append(("port", output, flip))
            elif output:
                found += successors(design, by_name, output, flip, depth + 1)
    return found


def trace(design, by_name, index):
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        found = successors(design, by_name, net, 0, 0)
        if len(found) != 1:
            fail(f"chain {index} has {len(found)} successors after stage {length} (net {net})")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends at {name}")
            return length, inversions
        if name in visited:
            fail(f"chain {index} loops at {name}")
        visited.add(name)
        length += 1
        inversions += 1
        net = by_name[name][2]["QN"]


def chain_lengths(design):
    by_name = {instance[1]: instance for instance in design.instances}
    scan_flops = sum(1 for cell, name, pins in design.instances if cell.startswith("SDFH"))
    lengths = []
    inversions = []
    for index in range(CHAIN_COUNT - 1):
        length, inverted = trace(design, by_name, index)
        lengths.append(length)
        inversions.append(inverted % 2)
    if sum(lengths) != scan_flops:
        fail(f"chains hold {sum(lengths)} of {scan_flops} scan flops")

    # The program chain is a plain shift register in the RTL, with no inversion
    program_flops = [name for cell, name, pins in design.instances
                     if name.startswith("u_occ_program.") and cell.startswith("DFF")]
    lengths.append(len(program_flops))
    inversions.append(0)
    return lengths, inversions


def write_chains(lengths, inversions, path):
    lines = ["initial begin"]
    for index, length in enumerate(lengths):
        lines.append(f"  length[{index}] = {length};")
        lines.append(f"  invert[{index}] = {inversions[index]};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


# SIMULATION
def simulate(work, top, testbench, netlist, defines, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-I", str(work)]
    for key, value in defines.items():
        command.append(f"-D{key}={value}")
    command += [str(testbench), str(netlist)] + [str(path) for path in model_files()]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    compile_seconds = time.time() - started
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        print(result.stderr[-3000:])
        fail(f"iverilog could not build {top}")
    started = time.time()
    log = work / "simulation.log"
    try:
        with open(log, "w") as channel:
            subprocess.run(["vvp", "-n", str(image)], stdout=channel,
                           stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    run_seconds = time.time() - started
    text = log.read_text()
    print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, log {log}")
    return text
