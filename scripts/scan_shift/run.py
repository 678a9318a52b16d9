import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as common

CHECKED_BITS = 256


def read_report(path):
    lengths = {}
    if not path.exists():
        return lengths
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[3])
    return lengths


def main():
    parser = common.arguments("Scan shift simulation through every chain")
    parser.add_argument("--report", default=os.environ.get("SCAN_CHAINS"),
                        help="chain report of the stitcher (default beside the database)")
    options = parser.parse_args()
    source = Path(options.netlist)
    work = Path(options.work) if options.work else source.parent / "scan_shift"
    report = Path(options.report) if options.report else source.parent / "scan_chains.rpt"
    started = time.time()

    netlist_path = common.prepare(source, work)
    design = common.Netlist(netlist_path)

    # LENGTHS
    lengths, inversions = common.chain_lengths(design)

    stated = read_report(report)
    if stated:
        for index, length in stated.items():
            if lengths[index] != length:
                common.fail(f"chain {index} holds {lengths[index]} flops, "
                            f"the report states {length}")
        print(f"chain lengths agree with {report}")
    else:
        print(f"no chain report at {report}, lengths from the netlist alone")

    # TESTBENCH
    design.write_instance(work / "dut_instance.svh")
    common.write_chains(lengths, inversions, work / "chains.svh")
    cycles = max(lengths) + CHECKED_BITS
    testbench = Path(__file__).resolve().parent / "scan_shift_tb.sv"
    text = common.simulate(work, "scan_shift_tb", testbench, netlist_path,
                           {"CYCLES": cycles}, timeout=3000)

    # RESULT
    for line in text.splitlines():
        if line.startswith("CHAIN") or line.startswith("SCAN SHIFT") or line.startswith("ERROR"):
            print(line)
    print(f"total {time.time() - started:.0f} s")
    if "SCAN SHIFT PASS" not in text or "SCAN SHIFT FAIL" in text:
        print("FAIL scan shift")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
