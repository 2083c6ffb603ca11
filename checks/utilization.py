# Utilization by level and area

import argparse
import os
import sys

try:
    import odb
except ImportError:
    print("utilization: FAIL no odb module, run this under openroad -python")
    sys.exit(1)

DATABASE_MAGIC = b"EHTABDAN"
LEVELS = {
    "fcm_slice": "build/fcm_slice/final.odb",
    "fcm_engine": "build/fcm_engine/final.odb",
}


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")

    # Check the header first, because read_db aborts the whole process on a foreign file.
    with open(path, "rb") as handle:
        if handle.read(8) != DATABASE_MAGIC:
            raise ValueError(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return db.getChip().getBlock()


def measure(block):
    """Areas in square database units: core, macros, cells and taps, with boxes."""
    core = corners(block.getCoreArea())
    if area(core) == 0:
        raise ValueError(f"{block.getName()} has an empty core")
    figures = {"core": area(core), "macro": 0, "cell": 0, "tap": 0, "fill": 0}
    macros = []
    placed_cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        box = corners(inst.getBBox())
        size = master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            raise ValueError(f"{inst.getName()} is not placed")
        if master.isBlock():
            figures["macro"] += size
            macros.append(box)
        elif kind == "CORE_SPACER":
            figures["fill"] += size
        elif kind == "CORE_WELLTAP":
            figures["tap"] += size
            placed_cells.append(box)
        else:
            figures["cell"] += size
            placed_cells.append(box)
    return core, figures, macros, placed_cells


def top_areas(core, macros):
    """West end, center channel and east end, bounded by the slices."""
    if len(macros) != 8:
        raise ValueError(f"expected 8 slices at the top, found {len(macros)}")
    middle = (core[1] + core[3]) / 2
    west = min(box[0] for box in macros)
    east = max(box[2] for box in macros)
    south = [box for box in macros if box[3] <= middle]
    north = [box for box in macros if box[1] >= middle]
    if len(south) != 4 or len(north) != 4:
        raise ValueError(f"slices are not in two rows of four ({len(north)} north, {len(south)} south)")
    channel_bottom = max(box[3] for box in south)
    channel_top = min(box[1] for box in north)
    return {
        "west end": (core[0], core[1], west, core[3]),
        "center channel": (west, channel_bottom, east, channel_top),
        "east end": (east, core[1], core[2], core[3]),
    }


def main():
    parser = argparse.ArgumentParser(prog="utilization.py")
    parser.add_argument("--slice", default=LEVELS["fcm_slice"], help="slice database")
    parser.add_argument("--top", default=LEVELS["fcm_engine"], help="engine database")
    parser.add_argument("--max-percent", type=float,
                        help="fail when a figure is above this, the engine's total with its slices aside")
    args = parser.parse_args(sys.argv[1:])

    results = []
    for level, path in (("fcm_slice", args.slice), ("fcm_engine", args.top)):
        print(f"utilization: reading {level} from {path}")
        block = read_block(path)
        unit = block.getDbUnitsPerMicron() ** 2
        core, figures, macros, placed_cells = measure(block)
        used = figures["cell"] + figures["tap"]
        free = figures["core"] - figures["macro"]
        print(f"utilization: {level} core {figures['core'] / unit:.1f} um2, macros {figures['macro'] / unit:.1f} um2"
              f" ({len(macros)}), cells {figures['cell'] / unit:.1f} um2, taps {figures['tap'] / unit:.1f} um2,"
              f" fill and decap {figures['fill'] / unit:.1f} um2 (not counted)")
        # The engine's macros are its slices, so its total is given without a limit.
        results.append((f"{level} cells, taps and macros over the core", 100.0 * (used + figures["macro"]) / figures["core"],
                        level == "fcm_slice"))
        results.append((f"{level} cells and taps over the core left by macros", 100.0 * used / free, True))

        # Split the top by area of the floorplan
        if level == "fcm_engine":
            for name, region in top_areas(core, macros).items():
                if area(region) == 0:
                    raise ValueError(f"the {name} has no area")
                inside = sum(overlap(box, region) for box in placed_cells)
                print(f"utilization: {level} {name} {area(region) / unit:.1f} um2,"
                      f" cells and taps {inside / unit:.1f} um2")
                results.append((f"{level} {name}, cells and taps over its area", 100.0 * inside / area(region), True))

    print()
    print(f"{'figure':<58} {'percent':>8}")
    failures = 0
    for name, percent, limited in results:
        over = limited and args.max_percent is not None and percent > args.max_percent
        failures += over
        note = "  over " + format(args.max_percent, "g") if over else "" if limited else "  no limit"
        print(f"{name:<58} {percent:8.1f}{note}")
    print()

    if failures:
        print(f"utilization: FAIL {failures} figures above {args.max_percent:g} %")
        sys.exit(1)
    limit = f", none above {args.max_percent:g} %" if args.max_percent is not None else ", no limit given"
    print(f"utilization: PASS{limit}")


try:
    main()
except (OSError, ValueError) as error:
    print(f"utilization: FAIL {error}")
    sys.exit(1)
