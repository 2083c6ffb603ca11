# M6 tracks that the top's wires use in the band over each slice

import argparse
import bisect
import sys

try:
    import odb
except ImportError:
    print("band tracks: FAIL no odb module, run this under openroad -python")
    sys.exit(1)


def boxes_on(master, layer):
    found = [box for box in master.getObstructions() if box.getTechLayer() == layer]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            found += [box for box in mpin.getGeometry() if box.getTechLayer() == layer]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed top database")
    parser.add_argument("--master", default="fcm_slice")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--max-percent", type=float, default=60.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    layer = tech.findLayer(args.layer)
    dbu = block.getDbUnitsPerMicron()
    grid = block.findTrackGrid(layer)
    tracks_y = sorted(grid.getGridY())
    if not tracks_y:
        print(f"band tracks: FAIL no horizontal {args.layer} tracks")
        return 1

    # The band in the slice's own frame: from its south edge to the lowest
    # of its own M6 shapes (obstructions and supply pins)
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == args.master),
                    key=lambda inst: inst.getName())
    if not slices:
        print(f"band tracks: FAIL no instance of {args.master}")
        return 1
    master = slices[0].getMaster()
    own = boxes_on(master, layer)
    band_top = min(box.yMin() for box in own)
    print(f"band tracks: {args.master} is {master.getWidth() / dbu:.3f} x {master.getHeight() / dbu:.3f} um, "
          f"its own {args.layer} starts {band_top / dbu:.3f} um above its south edge")

    bands = {}
    for inst in slices:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient in ("R0", "MY"):
            bands[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMin() + band_top, orient)
        elif orient in ("MX", "R180"):
            bands[inst.getName()] = (box.xMin(), box.yMax() - band_top, box.xMax(), box.yMax(), orient)
        else:
            print(f"band tracks: FAIL {inst.getName()} is turned {orient}")
            return 1

    used = {name: set() for name in bands}
    nets = {name: set() for name in bands}
    supply = {name: 0 for name in bands}

    def touch(name, box, net, special):
        x0, y0, x1, y1, _ = bands[name]
        if box[2] <= x0 or box[0] >= x1 or box[3] <= y0 or box[1] >= y1:
            return
        if special:
            supply[name] += 1
            return
        low, high = max(box[1], y0), min(box[3], y1)
        used[name].update(tracks_y[bisect.bisect_left(tracks_y, low):bisect.bisect_right(tracks_y, high)])
        nets[name].add(net)

    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer() == layer:
                    for name in bands:
                        touch(name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName(), True)
        wire = net.getWire()
        if not wire:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    # the via's own box on the layer, where it has one
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    rects = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                             for box in (via.getBoxes() if via else []) if box.getTechLayer() == layer]
                elif shape.getTechLayer() == layer:
                    rects = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                else:
                    continue
                for rect in rects:
                    for name in bands:
                        touch(name, rect, net.getName(), special)

    failed = False
    worst = 0.0
    for name, (x0, y0, x1, y1, orient) in bands.items():
        total = bisect.bisect_right(tracks_y, y1) - bisect.bisect_left(tracks_y, y0)
        share = 100.0 * len(used[name]) / total
        worst = max(worst, share)
        print(f"band tracks: {name} {orient} band y {y0 / dbu:.3f} to {y1 / dbu:.3f} um: "
              f"{len(used[name])} of {total} {args.layer} tracks ({share:.1f}%) by {len(nets[name])} nets, "
              f"{supply[name]} supply shapes" + (f" ({', '.join(sorted(nets[name]))})" if 0 < len(nets[name]) <= 4 else ""))
        if share > args.max_percent or supply[name]:
            failed = True
    verdict = "FAIL" if failed else "PASS"
    print(f"band tracks: {verdict} at most {worst:.1f}% of the band's tracks (bound {args.max_percent:g}%), "
          f"{sum(supply.values())} supply shapes in the bands")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
