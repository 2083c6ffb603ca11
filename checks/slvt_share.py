# SLVT share by level

import argparse
import os
import sys

try:
    import odb
except ImportError:
    print("slvt share: FAIL no odb module, run this under openroad -python")
    sys.exit(1)

LIMIT_PERCENT = 35.0
DATABASE_MAGIC = b"EHTABDAN"
LEVELS = {
    "fcm_slice": "build/fcm_slice/final.odb",
    "fcm_engine": "build/fcm_engine/final.odb",
}
FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def flavour(name):
    suffix = "_" + name.rsplit("_", 1)[-1] if "_ASAP7_" in name else ""
    return FLAVOURS.get(suffix)


def count(path):
    """Standard cells by flavour; taps, fill and decap have no signal pins and are left out."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")

    # Check the header first, because read_db aborts the whole process on a foreign file.
    with open(path, "rb") as handle:
        if handle.read(8) != DATABASE_MAGIC:
            raise ValueError(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    counts = {name: 0 for name in FLAVOURS.values()}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        kind = flavour(master.getName())
        if kind is None:
            raise ValueError(f"{inst.getName()}: no threshold flavour in master name {master.getName()}")
        counts[kind] += 1
    if not sum(counts.values()):
        raise ValueError(f"{path} has no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser(prog="slvt_share.py")
    parser.add_argument("--slice", default=LEVELS["fcm_slice"], help="slice database")
    parser.add_argument("--top", default=LEVELS["fcm_engine"], help="engine database")
    args = parser.parse_args(sys.argv[1:])

    failures = 0
    rows = []
    for level, path in (("fcm_slice", args.slice), ("fcm_engine", args.top)):
        print(f"slvt share: reading {level} from {path}")
        counts = count(path)
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        over = share > LIMIT_PERCENT
        failures += over
        rows.append((level, counts, total, share, over))

    print()
    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>6} {'SLVT %':>8}")
    for level, counts, total, share, over in rows:
        print(f"{level:<12} {total:8d} {counts['RVT']:8d} {counts['LVT']:8d} {counts['SLVT']:8d}"
              f" {counts['SRAM']:6d} {share:8.1f}{'  over' if over else ''}")
    print()

    if failures:
        print(f"slvt share: FAIL {failures} levels above {LIMIT_PERCENT:g} % SLVT")
        sys.exit(1)
    print(f"slvt share: PASS, every level at or below {LIMIT_PERCENT:g} % SLVT")


try:
    main()
except (OSError, ValueError) as error:
    print(f"slvt share: FAIL {error}")
    sys.exit(1)
