import argparse
import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from placement_image import UNITS  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    # CELLS BY UNIT
    # Taps, fill and the cells of no unit (port buffers, repair buffers named by the flow) are left out.
    cells = {prefix: [] for prefix, _ in UNITS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        name = inst.getName().replace("\\", "")
        for prefix, _ in UNITS:
            if name.startswith(prefix):
                box = inst.getBBox()
                cells[prefix].append(((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron,
                                      box.getDX() * box.getDY() / micron / micron))
                break

    print("Cells named after each unit (its registers and macro-side cells) in %s, um: centre of area, and the 10th to 90th percentile in x and y" % arguments.database)
    print("%-18s %6s %8s %7s %7s %15s %15s" % ("unit", "cells", "area", "x", "y", "x 10-90%", "y 10-90%"))
    for prefix, _ in UNITS:
        if not cells[prefix]:
            sys.exit("unit_report: no cell of %s" % prefix)
        table = numpy.array(cells[prefix])
        x, y, area = table[:, 0], table[:, 1], table[:, 2]
        print("%-18s %6d %8.1f %7.1f %7.1f %7.1f-%-7.1f %7.1f-%-7.1f" % (
            prefix.rstrip("."), len(table), area.sum(), (x * area).sum() / area.sum(), (y * area).sum() / area.sum(),
            *numpy.percentile(x, [10, 90]), *numpy.percentile(y, [10, 90])))

    print("%-34s %-6s %9s %9s" % ("macro", "orient", "x", "y"))
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            print("%-34s %-6s %9.3f %9.3f" % (inst.getName().replace("\\", ""), inst.getOrient(), x / micron,
                                              y / micron))


if __name__ == "__main__":
    main()
