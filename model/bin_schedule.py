import argparse
import pathlib
import random
import re
import sys

WORDS = 32
SLOTS = 64
WRITE_LATENCY = 1

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE_FILE = ROOT / "rtl" / "bin_order_table.sv"
BUFFER_FILE = ROOT / "rtl" / "bin_buffer.sv"


# BIN POSITIONS AND WORD PACKING
# A bank position p holds bin p (low banks) or bin p + 64 (high banks).

def bitreverse6(index):
    return int(f"{index:06b}"[::-1], 2)


def mirror(position):
    return (64 - position) % 64


def word_mirror(position):
    if position & 32:
        return (64 - position) % 32
    return position


def word_split(position):
    return position % 32


PACKINGS = {"mirror": word_mirror, "split": word_split}


def half(position):
    return position >> 5


# ONE BLOCK, RELATIVE CYCLES
# The forward transform writes position bitrev6(t) of both X banks in cycle t.
# Correction slot i reads X-low position order[i] and X-high position mirror(order[i]),
# and writes Y-low and Y-high at the same positions in slot i of the Y sweep.
# The inverse reads Y-low and Y-high position bitrev6(u) in cycle u of its sweep.

def forward_write_cycle():
    return {bitreverse6(cycle): cycle for cycle in range(SLOTS)}


def completion_order():
    written = forward_write_cycle()
    ready = {pair: max(written[pair], written[mirror(pair)]) + WRITE_LATENCY for pair in range(SLOTS)}
    order = sorted(range(SLOTS), key=lambda pair: (ready[pair], pair))
    return order, ready


def block_events(order, correction_lag, inverse_lag, correction_pipeline):
    x_write = []
    x_read = []
    y_write = []
    y_read = []

    for cycle in range(SLOTS):
        position = bitreverse6(cycle)
        x_write.append((cycle, "low", position))
        x_write.append((cycle, "high", position))

    for slot, pair in enumerate(order):
        cycle = correction_lag + slot
        x_read.append((cycle, "low", pair))
        x_read.append((cycle, "high", mirror(pair)))
        cycle = correction_lag + correction_pipeline + slot
        y_write.append((cycle, "low", pair))
        y_write.append((cycle, "high", mirror(pair)))

    for step in range(SLOTS):
        position = bitreverse6(step)
        cycle = correction_lag + correction_pipeline + inverse_lag + step
        y_read.append((cycle, "low", position))
        y_read.append((cycle, "high", position))

    return {"X": (x_write, x_read), "Y": (y_write, y_read)}


# MULTI-BLOCK CHECK
# Blocks start at the given cycles and alternate between the two halves of each bank.

def check_schedule(order, correction_lag, inverse_lag, correction_pipeline, starts, packing,
                   groups=("X", "Y")):
    word_of = PACKINGS[packing]
    events = block_events(order, correction_lag, inverse_lag, correction_pipeline)
    events = {group: events[group] for group in groups}
    faults = []
    read_margin = {}
    occupancy_margin = {}
    conflict_margin = {}

    for group, (writes, reads) in events.items():
        timeline = []
        for block, start in enumerate(starts):
            for cycle, bank, position in writes:
                timeline.append((start + cycle, 0, block, bank, position))
            for cycle, bank, position in reads:
                timeline.append((start + cycle, 1, block, bank, position))
        timeline.sort()

        state = {}
        word_access = {}
        for cycle, kind, block, bank, position in timeline:
            address = (bank, block % 2, word_of(position))
            slot = (bank, block % 2, position)
            word_access.setdefault(address, []).append((cycle, kind, block))
            if kind == 0:
                previous = state.get(slot)
                if previous is not None and previous[0] == "written":
                    faults.append(f"{group} {bank} position {position} of block {previous[2]} "
                                  f"rewritten by block {block} in cycle {cycle} before its read")
                if previous is not None and previous[0] == "read":
                    margin = cycle - previous[1] - 1
                    occupancy_margin[group] = min(occupancy_margin.get(group, margin), margin)
                state[slot] = ("written", cycle, block)
            else:
                previous = state.get(slot)
                if previous is None or previous[0] != "written" or previous[2] != block:
                    faults.append(f"{group} {bank} position {position} of block {block} "
                                  f"read in cycle {cycle} before it was written")
                    continue
                margin = cycle - previous[1] - WRITE_LATENCY
                if margin < 0:
                    faults.append(f"{group} {bank} position {position} of block {block} "
                                  f"read in cycle {cycle}, written in cycle {previous[1]}")
                read_margin[group] = min(read_margin.get(group, margin), margin)
                state[slot] = ("read", cycle, block)

        for address, accesses in word_access.items():
            write_cycles = sorted({cycle for cycle, kind, _ in accesses if kind == 0})
            read_cycles = sorted({cycle for cycle, kind, _ in accesses if kind == 1})
            for cycle in read_cycles:
                nearest = min(abs(cycle - other) for other in write_cycles)
                if nearest == 0:
                    faults.append(f"{group} {address[0]} word {address[2]} half {address[1]} "
                                  f"read and written in cycle {cycle}")
                margin = nearest - 1
                conflict_margin[group] = min(conflict_margin.get(group, margin), margin)

    margins = {"read": read_margin, "occupancy": occupancy_margin, "conflict": conflict_margin}
    return faults, margins


def start_patterns(seed):
    patterns = {"back to back": [64 * block for block in range(8)]}
    for gap in (1, 2, 15, 16, 17, 31, 32, 33, 63, 64, 100):
        patterns[f"gap {gap}"] = [(64 + gap) * block for block in range(8)]
    generator = random.Random(seed)
    for run in range(20):
        starts = [0]
        for _ in range(15):
            starts.append(starts[-1] + 64 + generator.choice([0, 0, 0, 1, 3, 8, 20, 47, 70]))
        patterns[f"random {run}"] = starts
    return patterns


def smallest_lags(order, correction_pipeline, packing):
    patterns = start_patterns(1)

    def passes(correction_lag, inverse_lag, groups):
        for starts in patterns.values():
            faults, _ = check_schedule(order, correction_lag, inverse_lag, correction_pipeline,
                                       starts, packing, groups)
            if faults:
                return False
        return True

    correction_lag = 0
    while not passes(correction_lag, 0, ("X",)):
        correction_lag += 1

    inverse_lag = 0
    while not passes(correction_lag, inverse_lag, ("X", "Y")):
        inverse_lag += 1

    return correction_lag, inverse_lag


# RTL TABLE

def table_text(order):
    lines = ["// Correction pair order, generated by model/bin_schedule.py.",
             "module bin_order_table (",
             "  input  logic [5:0] slot,",
             "  output logic [5:0] pair",
             ");",
             "",
             "  always_comb begin",
             "    case (slot)"]
    for slot, pair in enumerate(order):
        lines.append(f"      6'd{slot}: pair = 6'd{pair};")
    lines += ["    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


def buffer_parameters():
    text = BUFFER_FILE.read_text()
    values = {}
    for name in ("CORRECTION_LAG", "INVERSE_LAG"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        values[name] = int(match.group(1)) if match else None
    return values


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="write the RTL order table")
    parser.add_argument("--check", action="store_true", help="compare the RTL with this schedule")
    parser.add_argument("--packing", choices=sorted(PACKINGS), default="mirror")
    parser.add_argument("--correction-pipeline", type=int, default=6,
                        help="cycles from a correction read to its Y write")
    arguments = parser.parse_args()

    order, ready = completion_order()
    correction_lag, inverse_lag = smallest_lags(order, arguments.correction_pipeline, arguments.packing)

    print(f"packing                {arguments.packing}")
    print(f"write latency          {WRITE_LATENCY}")
    print(f"correction pipeline    {arguments.correction_pipeline}")
    print(f"correction start lag   {correction_lag} (first X write to first correction read)")
    print(f"inverse start lag      {inverse_lag} (first Y write to first inverse read)")
    print(f"first X write to first inverse read "
          f"{correction_lag + arguments.correction_pipeline + inverse_lag}")
    print()

    print(f"{'pattern':16} {'X read':>7} {'X occ':>6} {'X conf':>7} {'Y read':>7} {'Y occ':>6} {'Y conf':>7}")
    failures = 0
    worst = {}
    for name, starts in start_patterns(1).items():
        faults, margins = check_schedule(order, correction_lag, inverse_lag,
                                         arguments.correction_pipeline, starts, arguments.packing)
        failures += len(faults)
        row = []
        for group in ("X", "Y"):
            for kind in ("read", "occupancy", "conflict"):
                value = margins[kind].get(group)
                row.append(value)
                if value is not None:
                    worst[(group, kind)] = min(worst.get((group, kind), value), value)
        if not name.startswith("random"):
            print(f"{name:16} " + " ".join(f"{value if value is not None else '-':>7}" for value in row))
    print("worst            " + " ".join(f"{worst.get((group, kind), '-'):>7}"
                                           for group in ("X", "Y")
                                           for kind in ("read", "occupancy", "conflict")))
    print("margins in cycles: read = cycles a read could move earlier, occupancy = cycles between "
          "the last read of a word and its rewrite two blocks later, conflict = cycles between a "
          "read and the nearest write of the same word")
    print()

    print("slot pair mirror ready")
    for slot, pair in enumerate(order):
        print(f"{slot:4} {pair:4} {mirror(pair) + 64:6} {ready[pair]:5}")

    if failures:
        print(f"FAIL: {failures} schedule faults")
        return 1

    if arguments.write:
        TABLE_FILE.write_text(table_text(order))
        print(f"wrote {TABLE_FILE.relative_to(ROOT)}")

    if arguments.check:
        status = 0
        if not TABLE_FILE.exists() or TABLE_FILE.read_text() != table_text(order):
            print(f"FAIL: {TABLE_FILE.relative_to(ROOT)} differs from the computed order")
            status = 1
        values = buffer_parameters()
        expected = {"CORRECTION_LAG": correction_lag, "INVERSE_LAG": inverse_lag}
        for name, value in expected.items():
            if values[name] != value:
                print(f"FAIL: {BUFFER_FILE.relative_to(ROOT)} has {name} = {values[name]}, schedule needs {value}")
                status = 1
        if status == 0:
            print("RTL order table and lags match the schedule")
        return status

    return 0


if __name__ == "__main__":
    sys.exit(main())
