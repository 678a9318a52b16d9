import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))
import netlist as common

# The OCC output is the net behind the multiplexer's output pin, whatever name the flow gave it
MULTIPLEXERS = {
    "dsp_occ_out": "u_occ_dsp.u_clock_mux.u_mux",
    "mon_occ_out": "u_occ_mon.u_clock_mux.u_mux",
}

# The engine's gate is older than release 2.0. A netlist with no gate beyond it and the OCCs' own
# is not release 2.0's, or the search missed the gates.
EARLIER_GATES = {"u_update_engine.u_clock_gate.u_cell"}

# Macro clock pins and the enable that the macro samples at the same edge
MACRO_ENABLES = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}

# Cells that the clock tree puts between a gate and its loads
CLOCK_BUFFERS = ("BUF", "HB", "INV", "CKINV")

SEED = 1


def signal(net):
    # A tied pin reads as its constant, any other as the net inside the netlist
    if re.fullmatch(r"1'b[01]", net):
        return net
    return f"dut.\\{net} "


def gated_loads(design, by_name, net, inverted, depth):
    loads = []
    for cell, name, pin in design.loads.get(net, []):
        output = by_name[name][2].get("Y")
        if depth < 16 and pin == "A" and output and cell.startswith(CLOCK_BUFFERS):
            flip = inverted ^ cell.startswith(("INV", "CKINV"))
            loads += gated_loads(design, by_name, output, flip, depth + 1)
        else:
            loads.append((cell, name, pin, net, inverted))
    return loads


def clock_gates(design):
    by_name = {instance[1]: instance for instance in design.instances}
    occ_prefixes = tuple(instance.split(".")[0] + "." for instance in MULTIPLEXERS.values())
    gates = []
    for cell, name, pins in design.instances:
        if not cell.startswith("ICG") or name.startswith(occ_prefixes):
            continue
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if not pins.get(pin):
                common.fail(f"clock gate {name} has no net on {pin}")
        gate = {"name": name, "cell": cell, "pins": pins, "reference": None}
        loads = gated_loads(design, by_name, pins["GCLK"], 0, 0)
        if not loads:
            common.fail(f"clock gate {name} drives no clock pin")
        gate["loads"] = len(loads)

        # A port gate drives one macro clock pin and nothing else. Its enable must then equal the
        # enable that the macro samples at the same edge.
        if len(loads) == 1:
            load_cell, load_name, load_pin, load_net, inverted = loads[0]
            enable_pin = MACRO_ENABLES.get(load_pin)
            enable_net = by_name[load_name][2].get(enable_pin) if enable_pin else None
            if load_cell.startswith("fake") and enable_net and not inverted:
                gate["reference"] = (load_name, load_pin, load_net, enable_pin, enable_net)
        gates.append(gate)
    return gates


def write_monitors(gates, path):
    lines = []
    for index, gate in enumerate(gates):
        pins = gate["pins"]
        reference = gate["reference"]
        if reference:
            reference_enable = signal(reference[4])
            reference_clk = signal(reference[2])
        else:
            reference_enable = signal(pins["ENA"])
            reference_clk = signal(pins["GCLK"])
        lines += [
            "clock_gate_monitor #(",
            f"  .NAME(\"{gate['name']}\"),",
            f"  .REFERENCE({1 if reference else 0})",
            f") gate_{index} (",
            f"  .clk({signal(pins['CLK'])}),",
            f"  .enable({signal(pins['ENA'])}),",
            f"  .test_enable({signal(pins['SE'])}),",
            f"  .gated_clk({signal(pins['GCLK'])}),",
            f"  .reference_enable({reference_enable}),",
            f"  .reference_clk({reference_clk}),",
            "  .scan_clk(scan_clk),",
            "  .shifting(shifting),",
            "  .capturing(capturing)",
            ");",
            "",
        ]
    lines.append(f"localparam integer GATES = {len(gates)};")
    lines.append("")
    lines.append("task report_gates;")
    lines.append("  begin")
    for index in range(len(gates)):
        lines.append(f"    gate_{index}.report();")
        lines.append(f"    gate_errors = gate_errors + gate_{index}.errors;")
    lines.append("  end")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


# PATTERN LOAD
# A serial load of every chain would take as long as the scan shift check, so the last shift edge
# of each pattern loads every scan flop in parallel. The flop's internal data net (the output of
# its scan multiplexer) is forced to a random bit for that edge. The flops then hold known values
# in capture, which gives every gate enable a known value.
def scan_flop_models(cells):
    seq = [path for path in common.model_files() if "_SEQ_" in path.name]
    if not seq:
        common.fail("no kit model file for the sequential cells")
    text = seq[0].read_text()
    for cell in cells:
        match = re.search(rf"^module {cell} \(.*?^endmodule", text, re.M | re.S)
        if not match or not re.search(r"altos_dff \(\w+, notifier, delayed_CLK, int_fwire_d,",
                                      match.group(0)):
            common.fail(f"the kit model of {cell} has no data net int_fwire_d to load")


def write_pattern_load(design, path):
    flops = [(cell, name) for cell, name, pins in design.instances if cell.startswith("SDF")]
    scan_flop_models(sorted({cell for cell, name in flops}))
    lines = [f"localparam integer PATTERN_FLOPS = {len(flops)};",
             f"reg [{max(len(flops), 1) - 1}:0] pattern;",
             "",
             "task force_pattern;",
             "  begin"]
    for index, (cell, name) in enumerate(flops):
        lines.append(f"    force dut.\\{name} .int_fwire_d = pattern[{index}];")
    lines += ["  end", "endtask", "", "task release_pattern;", "  begin"]
    for cell, name in flops:
        lines.append(f"    release dut.\\{name} .int_fwire_d;")
    lines += ["  end", "endtask"]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(flops)


def main():
    parser = common.arguments("OCC pulse count and clock gate simulation on the netlist")
    options = parser.parse_args()
    source = Path(options.netlist)
    work = Path(options.work) if options.work else source.parent / "occ_pulses"
    started = time.time()

    netlist_path = common.prepare(source, work)
    design = common.Netlist(netlist_path)
    design.write_instance(work / "dut_instance.svh")

    lines = []
    for signal_name, instance in MULTIPLEXERS.items():
        cell, name, pins = design.find(instance)
        net = pins.get("Y")
        if not net:
            common.fail(f"{instance} has no output net")
        print(f"{signal_name}: net {net} of {name} ({cell})")
        lines.append(f"wire {signal_name} = dut.\\{net} ;")
    (work / "occ_nets.svh").write_text("\n".join(lines) + "\n")

    # CLOCK GATES
    gates = clock_gates(design)
    new_gates = [gate for gate in gates if gate["name"] not in EARLIER_GATES]
    for gate in gates:
        reference = gate["reference"]
        if reference:
            target = f"macro {reference[0]} pin {reference[1]}, enable {reference[4]}"
        else:
            target = f"{gate['loads']} clock pins"
        print(f"gate {gate['name']} ({gate['cell']}): enable {gate['pins']['ENA']}, "
              f"test enable {gate['pins']['SE']}, drives {target}")
    print(f"{len(gates)} clock gates besides the OCCs' own, {len(new_gates)} of them new")
    if not new_gates:
        common.fail("no clock gate beyond the OCCs' own and the engine's")
    write_monitors(gates, work / "gate_monitors.svh")

    flops = write_pattern_load(design, work / "pattern_load.svh")
    print(f"{flops} scan flops loaded in parallel at the last shift edge of each pattern")
    if flops == 0:
        common.fail("no scan flops, so the gate enables would stay unknown in capture")

    testbench = Path(__file__).resolve().parent / "occ_pulses_tb.sv"
    text = common.simulate(work, "occ_pulses_tb", testbench, netlist_path, {"SEED": SEED},
                           timeout=1800)

    for line in text.splitlines():
        if line.startswith(("CAPTURE", "OCC PULSES", "GATE", "CLOCK GATES", "ERROR")):
            print(line)
    print(f"total {time.time() - started:.0f} s")
    failed = False
    if "OCC PULSES PASS" not in text or "OCC PULSES FAIL" in text:
        print("FAIL OCC pulses")
        failed = True
    if "CLOCK GATES PASS" not in text or "CLOCK GATES FAIL" in text:
        print("FAIL clock gates")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
