#!/usr/bin/env python3
# ===========================================================================
# check_topmetal2.py -- TopMetal2 and TopVia2 free in the GDS
# ===========================================================================

import sys

import klayout.db as db

# TopMetal2 belongs to the chip, so no datatype of it, nor of the via
# below it, may appear anywhere in the block's hierarchy.
LAYERS = {"TopMetal2": 134, "TopVia2": 133}


def main():
    if len(sys.argv) != 3:
        print("usage: check_topmetal2.py GDS TOPCELL")
        print("check_topmetal2: FAIL (usage)")
        return 1
    path, top_name = sys.argv[1], sys.argv[2]

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"check_topmetal2: FAIL (cannot read {path}: {error})")
        return 1

    top = layout.cell(top_name)
    if top is None:
        print(f"check_topmetal2: FAIL (no cell {top_name} in {path})")
        return 1

    shapes = {name: 0 for name in LAYERS}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in LAYERS.items():
            if info.layer == number:
                count = 0
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
                shapes[name] += count
                if count:
                    print(f"{name} {info.layer}/{info.datatype}: {count} shapes")

    print(f"cells read: {layout.cells()}, top {top_name}")
    for name, count in shapes.items():
        print(f"{name:10s} {count} shapes")
    if any(shapes.values()):
        print("check_topmetal2: FAIL (shapes on the chip's layers)")
        return 1
    print("check_topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
