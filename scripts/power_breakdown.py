#!/usr/bin/env python3
import argparse
import collections
import json
import re
import subprocess
import sys
import tempfile
import textwrap
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "workload_ns"]
TOLERANCE_MW = 0.1
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
PORTS = {"wclk": ("write", "wen_in"), "rclk": ("read", "ren_in"), "clk": ("single port", "ce_in")}

# A group counts as idle below one Q toggle per flop in 100 clock cycles.
IDLE_TOGGLES_PER_CYCLE = 0.01
GROUP_FLOPS = 32

ORIGINS = [("synthesis", r"_\d+_"), ("timing repair buffers", r"(place|wire|rebuffer|load_slew)\d+"),
           ("hold buffers", r"hold\d+")]

# Clock cells go to one unit when at least this share of what they clock is in it.
CLOCK_SHARE = 0.75

DUMP = """
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        name = inst.getName().replace("\\\\", "")
        out.write(f"I\\t{name}\\t{inst.getMaster().getName()}\\t{int(inst.getMaster().isBlock())}\\n")
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                pin, net = iterm.getMTerm().getName(), iterm.getNet().getName()
                out.write(f"P\\t{name}\\t{pin}\\t{iterm.getIoType()}\\t{net}\\n")
    for bterm in block.getBTerms():
        if bterm.getNet() is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            out.write(f"B\\t{bterm.getName()}\\t{bterm.getIoType()}\\t{bterm.getNet().getName()}\\n")
    out.write("END\\n")
"""


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


# INPUTS

def read_instances(path):
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell = fields[index[0]], fields[index[1]]
            power[name] = (cell, *(1e3 * float(fields[i]) for i in index[2:]))
        except ValueError:
            fail(f"{path}:{number}: cannot read {line!r}")
    return power


def read_activity(path):
    activity = {}
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach "):
                return activity
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    fail(f"{path}: ends before the loop that applies the activity")


def read_figures(path):
    figures = json.loads(need(path).read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_netlist(odb):
    with tempfile.TemporaryDirectory() as folder:
        script, table = Path(folder) / "dump.py", Path(folder) / "netlist.tsv"
        script.write_text(DUMP)
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(need(odb)), str(table)],
                             capture_output=True, text=True)
        lines = table.read_text().splitlines() if table.exists() else []
        if run.returncode or lines[-1:] != ["END"]:
            fail(f"reading {odb} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    netlist = {"cell": {}, "block": set(), "inputs": collections.defaultdict(dict),
               "outputs": collections.defaultdict(list), "driver": {}, "loads": collections.defaultdict(list),
               "port_net": {}}
    for line in lines[:-1]:
        kind, *fields = line.split("\t")
        if kind == "I":
            netlist["cell"][fields[0]] = fields[1]
            if fields[2] == "1":
                netlist["block"].add(fields[0])
        elif kind == "P" and fields[2] == "OUTPUT":
            netlist["outputs"][fields[0]].append(fields[3])
            netlist["driver"][fields[3]] = fields[0]
        elif kind == "P":
            netlist["inputs"][fields[0]][fields[1]] = fields[3]
            netlist["loads"][fields[3]].append(fields[0])
        elif kind == "B":
            netlist["port_net"][fields[0]] = fields[2]
    return netlist


def clock_pin_energy(folder):
    energy = {}
    for path in sorted(folder.glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r"\bcell\((\w+)\)", text)[1]
        chunks = re.split(r"\b(?:pin|bus)\((\w+)\)", text)
        for pin, body in zip(chunks[1::2], chunks[2::2]):
            if re.search(r"clock\s*:\s*true", body):
                values = re.findall(r"(?:rise|fall)_power.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
                numbers = [float(value) for group in values for value in group.split(",")]
                if len(values) != 2:
                    fail(f"{path}: pin {pin} has no rise and fall energy")
                energy[cell, pin] = sum(numbers) / len(numbers)
    if not energy:
        fail(f"no macro Liberty with clock pin energy in {folder}")
    return energy


# CLASSIFICATION

def trace_clocks(netlist, clocks, macros):
    clock_nets = collections.defaultdict(set)
    work = []
    for clock in clocks:
        if clock not in netlist["port_net"]:
            fail(f"clock {clock} is no port of final.odb")
        work.append((netlist["port_net"][clock], clock))
    cells = set()
    while work:
        net, clock = work.pop()
        if clock in clock_nets[net]:
            continue
        clock_nets[net].add(clock)
        for load in netlist["loads"][net]:
            if load not in macros and not FLOP.match(netlist["cell"][load]):
                cells.add(load)
                work += [(output, clock) for output in netlist["outputs"][load]]
    return clock_nets, cells


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    return parts[0], parts[1] if len(parts) > 2 else ""


def nearest_units(netlist, named, start, forward):
    seen, frontier = {start}, [start]
    while frontier:
        votes, following = collections.Counter(), []
        for cell in frontier:
            if forward:
                neighbours = [load for net in netlist["outputs"][cell] for load in netlist["loads"][net]]
            else:
                neighbours = [netlist["driver"][net] for net in netlist["inputs"][cell].values()
                              if net in netlist["driver"]]
            for other in neighbours:
                if other in seen:
                    continue
                seen.add(other)
                if other in named:
                    votes[named[other]] += 1
                else:
                    following.append(other)
        if votes:
            return votes
        frontier = following
    return None


def clocked_units(netlist, named, clock_cells, start):
    votes, work, seen = collections.Counter(), [start], {start}
    while work:
        for load in (load for net in netlist["outputs"][work.pop()] for load in netlist["loads"][net]):
            if load in seen:
                continue
            seen.add(load)
            if load in clock_cells:
                work.append(load)
            elif load in named:
                votes[named[load]] += 1
    return votes


def attribute(netlist, power, clock_cells):
    named = {name: unit for name in power if (unit := unit_of_name(name))}
    units = dict(named)
    for name in power:
        if name in named:
            continue
        if name not in netlist["outputs"] and name not in netlist["inputs"]:
            units[name] = ("(no signal pins: fill, decap, tap)", "")
            continue
        if name in clock_cells:
            votes = clocked_units(netlist, named, clock_cells, name)
            if not votes:
                # Dummy loads of clock tree synthesis drive nothing: take their driver's registers.
                driver = netlist["driver"].get(next(iter(netlist["inputs"][name].values()), None))
                votes = clocked_units(netlist, named, clock_cells, driver) if driver else votes
            unit, count = votes.most_common(1)[0] if votes else (None, 0)
            units[name] = unit if count >= CLOCK_SHARE * sum(votes.values()) else ("(clock tree shared)", "")
            continue
        votes = nearest_units(netlist, named, name, True) or nearest_units(netlist, named, name, False)
        units[name] = max(sorted(votes), key=votes.get) if votes else ("unattributed", "")
    return units


# TABLES

def table(title, headers, rows, notes, out):
    text = [str(cell) for cell in headers]
    body = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [text] + body) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                         for i, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines = [title, "~" * len(title), ""] + textwrap.wrap(" ".join(notes.split()), 100) + [""]
    lines += [rule, line(text), rule] + [line(row) for row in body] + [rule, ""]
    print("\n".join(lines))
    out.extend(lines)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("output", type=Path, help="reStructuredText fragment to write")
    parser.add_argument("--limits", type=Path,
                        default=Path(__file__).resolve().parents[1] / "signoff/iqpc_slice.limits.toml")
    options = parser.parse_args()
    folder = options.signoff

    figure = read_figures(folder / "report.json")
    power = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    energy = clock_pin_energy(folder / "power")
    macro_mw = tomllib.loads(need(options.limits).read_text()).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{options.limits}: no [power] macro_mw")
    netlist = read_netlist(folder / "layout/final.odb")
    absent = [name for name in netlist["cell"] if name not in power]
    if absent:
        fail(f"{len(absent)} instances of final.odb have no power row, for example {absent[0]}")

    # KINDS
    macros = {name for name in power if power[name][0] in macro_mw}
    unknown = netlist["block"] - macros
    if unknown:
        fail(f"macros without a figure in [power] macro_mw: {', '.join(sorted(unknown))}")
    clocks = sorted(re.fullmatch(r"period_(\w+)_ns", name)[1] for name in figure
                    if re.fullmatch(r"period_\w+_ns", name))
    clock_nets, clock_cells = trace_clocks(netlist, clocks, macros)
    kind = {}
    for name, (cell, *_) in power.items():
        if name in macros:
            kind[name] = "macro views"
        elif name in clock_cells:
            kind[name] = "clock network"
        elif FLOP.match(cell):
            kind[name] = "sequential"
        else:
            kind[name] = "combinational"
    spec = {name: macro_mw[power[name][0]] for name in macros}

    out = []
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in power.items():
        row = sums[kind[name]]
        row[0] += 1
        for i, value in enumerate(values):
            row[i + 1] += value
    order = ["macro views", "specification's per-macro figures", "clock network", "sequential", "combinational"]
    reported = {"clock network": figure["clock_power_mw"], "sequential": figure["sequential_power_mw"],
                "combinational": figure["combinational_power_mw"],
                "macro views": figure["macro_power_mw"] - sum(spec.values()),
                "specification's per-macro figures": figure["macro_power_mw"] - sums["macro views"][4]}
    sums["specification's per-macro figures"] = [len(spec), 0.0, 0.0, 0.0, sum(spec.values())]
    rows, mismatches = [], []
    for name in order:
        count, internal, switching, leakage, total = sums[name]
        rows.append([name, count, mw(internal), mw(switching), mw(leakage), mw(reported[name]), mw(total),
                     f"{round(total - reported[name], 3) + 0:+.3f}"])
        if abs(total - reported[name]) > TOLERANCE_MW:
            mismatches.append(f"{name}: instances give {total:.3f} mW, report.json {reported[name]:.3f} mW")
    everything = [sum(sums[name][i] for name in order) for i in range(5)]
    everything[0] = len(power)
    for label, mine, theirs in [("total", everything[4], figure["power_mw"]),
                                ("leakage", everything[3], figure["leakage_power_mw"])]:
        if abs(mine - theirs) > TOLERANCE_MW:
            mismatches.append(f"{label}: instances give {mine:.3f} mW, report.json {theirs:.3f} mW")
    rows.append(["total", everything[0], mw(everything[1]), mw(everything[2]), mw(everything[3]),
                 mw(figure["power_mw"]), mw(everything[4]), f"{round(everything[4] - figure['power_mw'], 3) + 0:+.3f}"])
    counts = collections.Counter(power[name][0] for name in macros)
    formula = " + ".join(f"{counts[cell]} x {macro_mw[cell]:g} ({cell})" for cell in sorted(counts))
    table("Power by kind",
          ["Kind", "Cells", "Internal", "Switching", "Leakage", "Command", "Summed", "Difference"], rows,
          f"Power in mW at TT over the whole workload run ({figure['workload_ns']:g} ns). Command is the "
          f"sign-off's own split in report.json, Summed the rows of power/instances.tsv in our classes. The "
          f"command gives the views and the per-macro figures together as macro_power_mw "
          f"({figure['macro_power_mw']:.3f}), so the two rows split it, the per-macro row's Summed being "
          f"{formula} = {sum(spec.values()):g} mW from the limits. Leakage ({everything[3]:.3f} mW, command "
          f"{figure['leakage_power_mw']:.3f}) is inside the groups. Clocks traced: {', '.join(clocks)}.", out)
    for mismatch in mismatches:
        print(f"MISMATCH {mismatch}")
    if mismatches:
        fail(f"{len(mismatches)} kind sums differ from report.json by more than {TOLERANCE_MW} mW")

    # ORIGINS
    origins = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in macros:
            continue
        origin = ("clock network" if name in clock_cells else
                  "fill, decap and tap" if name not in netlist["inputs"] and name not in netlist["outputs"] else
                  "RTL-named (registers, kit cells)" if unit_of_name(name) else
                  next((label for label, pattern in ORIGINS if re.fullmatch(pattern, name)), "other flow cells"))
        threshold = re.search(r"_(R|L|SL)$", cell)
        for key in ("cells", threshold[1] if threshold else "other", "leakage", "total"):
            origins[origin][key] += 1 if key == "cells" else leakage if key == "leakage" else total
    rows = [[origin, int(values["cells"])] + [mw(values[key]) for key in ("R", "L", "SL", "leakage", "total")]
            for origin, values in sorted(origins.items(), key=lambda item: -item[1]["total"])]
    table("Standard cells by origin and threshold voltage",
          ["Origin", "Cells", "RVT", "LVT", "SLVT", "Leakage", "Total"], rows,
          "Power in mW of every cell but the macros, by how the cell's name shows where it came from.", out)

    # UNITS
    unit = attribute(netlist, power, clock_cells)
    columns = ["macro views", "specification's per-macro figures", "clock network", "sequential", "combinational"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        for key in (unit[name][0], unit[name]):
            by_unit[key][kind[name]] += total
            by_unit[key]["leakage"] += leakage
            by_unit[key]["cells"] += 1
            if name in spec:
                by_unit[key]["specification's per-macro figures"] += spec[name]
            if unit_of_name(name) is None:
                by_unit[key]["connected"] += 1
    for key in ("unattributed", ("unattributed", "")):
        by_unit[key]["cells"] += 0
    for values in by_unit.values():
        values["total"] = sum(values[column] for column in columns)
    rows = []
    tops = sorted((key for key in by_unit if isinstance(key, str)), key=lambda key: -by_unit[key]["total"])
    for top in tops:
        parts = sorted((key for key in by_unit if isinstance(key, tuple) and key[0] == top),
                       key=lambda key: -by_unit[key]["total"])
        for key in [top] + (parts if len(parts) > 1 and by_unit[top]["total"] >= 0.5 else []):
            values = by_unit[key]
            label = key if isinstance(key, str) else f"  {key[0]}.{key[1] or '(own)'}"
            rows.append([label, int(values["cells"]), int(values["connected"])]
                        + [mw(values[column]) for column in columns] + [mw(values["leakage"]), mw(values["total"])])
    lost = by_unit["unattributed"]
    if lost["cells"]:
        print(f"UNATTRIBUTED {int(lost['cells'])} cells, {lost['total']:.3f} mW")
    table("Power by unit",
          ["Unit", "Cells", "By netlist", "Views", "Per-macro", "Clock", "Sequential", "Combinational", "Leakage",
           "Total"], rows,
          "Power in mW. A cell with a hierarchical name (u_unit.name) belongs to its unit. A synthesis-made or "
          "flow-made cell (By netlist) goes to the unit that holds most of the named cells at the first level of "
          "its fan-out that reaches any (or of its fan-in when the fan-out reaches only output ports). A clock "
          f"buffer goes to the unit that holds at least {CLOCK_SHARE:.0%} of the registers and macros it clocks, "
          f"and otherwise to the shared clock tree. Unattributed: {int(lost['cells'])} cells, "
          f"{lost['total']:.3f} mW.", out)

    # MACRO PORTS
    rows, shares = [], []
    for name in sorted(macros):
        cell = power[name][0]
        pins = sorted(pin for (library, pin) in energy if library == cell)
        if not pins:
            fail(f"no clock pin energy for {cell}")
        charge = 0.0
        for pin in pins:
            toggles, _ = activity.get(f"{name}.{pin}") or fail(f"no activity for {name}.{pin}")
            port, enable = PORTS.get(pin) or fail(f"unknown macro clock pin {pin}")
            _, duty = activity.get(f"{name}.{enable}") or fail(f"no activity for {name}.{enable}")
            net = netlist["inputs"][name].get(pin) or fail(f"{name}.{pin} is not connected")
            running = [clock for clock in sorted(clock_nets[net]) if activity.get(clock, (0, 0))[0] > 0]
            pin_mw = 1e-9 * energy[cell, pin] * toggles
            charge += pin_mw
            rows.append([name, f"{port} ({pin})", "/".join(running) or "none", f"{toggles / 2e6:.1f}",
                         enable, f"{100 * duty:.1f}", mw(pin_mw), mw(pin_mw * (1 - duty)), mw(power[name][4])])
        shares.append(charge / power[name][1])
    energies = ", ".join(f"{cell} {pin} {value:g} pJ" for (cell, pin), value in sorted(energy.items()))
    table("Macro ports",
          ["Macro", "Port", "Clock", "MHz", "Enable", "High %", "Clock pin mW", "Idle part mW", "View mW"], rows,
          f"Clock rate is half the clock pin's toggle rate and High % the enable's duty, both over the whole "
          f"workload run. Clock pin mW is the views' charge per rise and fall ({energies}) times the pin's "
          "toggle rate, and Idle part mW is that times the share of time the enable is low. View mW is the "
          "macro's total in power/instances.tsv (both ports and leakage). The clock pins' charge is "
          f"{100 * min(shares):.2f}% to {100 * max(shares):.2f}% of each view's internal power.", out)

    # IDLE REGISTER GROUPS
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    for name in power:
        if kind[name] != "sequential":
            continue
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        roots = clock_nets[netlist["inputs"][name].get("CLK")]
        source = max((activity.get(root, (0, 0))[0] for root in roots), default=0)
        output = next((pin for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
        if output is None or clock == 0 or clock < 0.5 * source:
            continue
        group = groups[re.sub(r"\[\d+\]", "", name.split("$")[0])]
        group[0] += 1
        group[1] += activity[f"{name}.{output}"][0]
        group[2] += clock / 2
        group[3] += power[name][4]
        group[4] |= roots
    idle = [(name, *values) for name, values in groups.items()
            if values[0] >= GROUP_FLOPS and values[1] <= IDLE_TOGGLES_PER_CYCLE * values[2]]
    idle.sort(key=lambda group: -group[4])
    rows = [[name, flops, "/".join(sorted(clock for clock in clocks_of if activity.get(clock, (0, 0))[0] > 0)),
             f"{cycles / flops / 1e6:.1f}", f"{1000 * toggles / cycles:.2f}", mw(sequential)]
            for name, flops, toggles, cycles, sequential, clocks_of in idle[:20]]
    table("Idle register groups",
          ["Register", "Flops", "Clock", "MHz", "Q toggles per 1000 cycles", "Sequential mW"], rows,
          f"Registers of at least {GROUP_FLOPS} flops, grouped by RTL name without bit indices, whose clock pins "
          f"toggle at least half as often as their clock's source (not behind a closed gate) and whose Q outputs "
          f"toggle less than {1000 * IDLE_TOGGLES_PER_CYCLE:g} times per flop in 1000 clock cycles over the workload "
          f"run, largest first ({len(rows)} of {len(idle)}, "
          f"{sum(group[1] for group in idle)} flops and {sum(group[4] for group in idle):.3f} mW in all).", out)

    options.output.write_text("\n".join(out))


if __name__ == "__main__":
    main()
