import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))
import netlist as common


def main():
    parser = common.arguments("Four-state reset simulation of the netlist from an all-X start")
    parser.add_argument("--shift-cycles", type=int, default=None,
                        help="shift cycles after the functional run (default: longest chain + 4)")
    options = parser.parse_args()
    source = Path(options.netlist)
    work = Path(options.work) if options.work else source.parent / "reset_xcheck"
    started = time.time()

    netlist_path = common.prepare(source, work)
    design = common.Netlist(netlist_path)
    design.write_instance(work / "dut_instance.svh")
    if any(cell.startswith("SDFH") for cell, name, pins in design.instances):
        lengths, inversions = common.chain_lengths(design)
        shift_cycles = max(lengths) + 4
    else:
        print("no scan flops in the netlist, shift part skipped")
        lengths = [0] * common.CHAIN_COUNT
        inversions = [0] * common.CHAIN_COUNT
        shift_cycles = 0
    if options.shift_cycles is not None and shift_cycles > 0:
        shift_cycles = options.shift_cycles
    common.write_chains(lengths, inversions, work / "chains.svh")

    testbench = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"
    text = common.simulate(work, "reset_xcheck_tb", testbench, netlist_path,
                           {"SHIFT_CYCLES": shift_cycles}, timeout=3000)

    for line in text.splitlines():
        if line.startswith(("RESET", "FUNCTIONAL", "SHIFT", "ERROR")):
            print(line)
    print(f"total {time.time() - started:.0f} s")
    if "RESET XCHECK PASS" not in text or "RESET XCHECK FAIL" in text:
        print("FAIL reset X check")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
