"""Checks that a merged GDS holds its partitions, drawn.

usage: top_gds_check.py GDS TOP_CELL PART_CELL COUNT MIRRORED
"""

import sys

import klayout.db as db


def main():
    path, top_name, part_name = sys.argv[1:4]
    count, mirrored = int(sys.argv[4]), int(sys.argv[5])
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    part = layout.cell(part_name)
    if top is None or part is None:
        print(f"error: {path} has no cell {top_name if top is None else part_name}")
        return 1

    placed = 0
    placed_mirrored = 0
    for instance in top.each_inst():
        if instance.cell_index == part.cell_index():
            placed += instance.cell_inst.size()
            if instance.trans.is_mirror():
                placed_mirrored += instance.cell_inst.size()
    children = part.child_instances()
    shapes = sum(part.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{top_name}: {placed} instances of {part_name}, {placed_mirrored} mirrored")
    print(f"{part_name}: {children} cell instances, {shapes} shapes of its own")

    failed = []
    if placed != count:
        failed.append(f"{placed} instances of {part_name}, {count} expected")
    if placed_mirrored != mirrored:
        failed.append(f"{placed_mirrored} mirrored instances, {mirrored} expected")
    if children == 0 or shapes == 0:
        failed.append(f"{part_name} is not drawn")
    for message in failed:
        print(f"error: {message}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
