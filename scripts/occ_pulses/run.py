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


def main():
    parser = common.arguments("OCC pulse count simulation on the netlist")
    options = parser.parse_args()
    source = Path(options.netlist)
    work = Path(options.work) if options.work else source.parent / "occ_pulses"
    started = time.time()

    netlist_path = common.prepare(source, work)
    design = common.Netlist(netlist_path)
    design.write_instance(work / "dut_instance.svh")

    lines = []
    for signal, instance in MULTIPLEXERS.items():
        cell, name, pins = design.find(instance)
        net = pins.get("Y")
        if not net:
            common.fail(f"{instance} has no output net")
        print(f"{signal}: net {net} of {name} ({cell})")
        lines.append(f"wire {signal} = dut.\\{net} ;")
    (work / "occ_nets.svh").write_text("\n".join(lines) + "\n")

    testbench = Path(__file__).resolve().parent / "occ_pulses_tb.sv"
    text = common.simulate(work, "occ_pulses_tb", testbench, netlist_path, {}, timeout=1800)

    for line in text.splitlines():
        if line.startswith(("CAPTURE", "OCC PULSES", "ERROR")):
            print(line)
    print(f"total {time.time() - started:.0f} s")
    if "OCC PULSES PASS" not in text or "OCC PULSES FAIL" in text:
        print("FAIL OCC pulses")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
