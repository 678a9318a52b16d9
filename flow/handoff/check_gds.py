import collections
import re
import sys

import klayout.db as db


def main():
    gds_path, def_path, design = sys.argv[1:4]
    failures = []

    # DEF
    die = None
    units = None
    masters = collections.Counter()
    in_components = False
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if die is None or not masters:
        print(f"FAIL no die area or components in {def_path}")
        return 1

    # LAYOUT
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"top cells {tops}, expected {design} alone")
    top = layout.cell(design)
    if top is None:
        print(f"FAIL no cell {design} in {gds_path}")
        return 1

    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(found - expected) > 0.001 for found, expected in zip(outline, die)):
        failures.append(f"layout extent {outline} differs from the die {die}")

    # Every component is placed as its master, and every master other than the SRAMs has layout.
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            failures.append(f"{master}: {placed[master]} placed in the layout, {count} in the DEF")
        cell = layout.cell(master)
        if cell is not None and cell.is_empty() and not master.startswith("fake"):
            failures.append(f"{master} has no layout")
    empty = sorted(master for master in masters if layout.cell(master) is not None
                   and layout.cell(master).is_empty())
    layers = sorted({(info.layer, info.datatype) for info in layout.layer_infos()})

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"GDS {gds_path}: top {design}, {box.width():.3f} x {box.height():.3f} um, "
          f"{sum(masters.values())} components of {len(masters)} masters in the DEF, "
          f"{len(layers)} layers, empty cells {' '.join(empty) or 'none'}")
    if failures:
        print(f"GDS READ-BACK FAIL: {len(failures)} faults")
        return 1
    print("GDS READ-BACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
