# Engine static IR drop with spread slice currents

import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

# Keep numpy's BLAS to one thread, since the check runs beside other jobs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

NETS = ("VDD", "VSS")
NODE_NAME = re.compile(r"^([A-Za-z]+)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
RESISTOR = re.compile(r"^R\S*\s+(\S+)\s+(\S+)\s+R=(\S+)$")
SOURCE = re.compile(r"^([IV])\S*\s+(\S+)\s+0\s+DC\s+(\S+)$")
SINK_NOTE = re.compile(r"^\* Sink for (\S+)$")

RELATIVE_RESIDUAL = 1e-10
MAX_ITERATIONS = 20000
MERGE_OHMS = 1e-3


class CheckError(Exception):
    pass


def say(message):
    print(f"ir: {message}", flush=True)


def read_deck(path):
    """Resistors, sinks with their pin names, and voltage sources of one deck."""
    if not os.path.isfile(path):
        raise CheckError(f"no deck {path}")
    resistors = []
    sinks = []
    sources = []
    pin = None
    with open(path) as deck:
        for number, line in enumerate(deck, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("*"):
                note = SINK_NOTE.match(line)
                pin = note.group(1) if note else pin
                continue
            if line.startswith("."):
                continue
            resistor = RESISTOR.match(line)
            source = SOURCE.match(line)
            try:
                if resistor:
                    resistors.append((resistor.group(1), resistor.group(2), float(resistor.group(3))))
                elif source and source.group(1) == "I":
                    sinks.append((source.group(2), float(source.group(3)), pin))
                    pin = None
                elif source:
                    sources.append((source.group(2), float(source.group(3))))
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not resistors or not sources:
        raise CheckError(f"{path} holds {len(resistors)} resistors and {len(sources)} sources")
    return resistors, sinks, sources


def read_pins(path):
    """Supply pin rectangles of each slice, by instance and net, in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"no pin file {path}")
    pins = defaultdict(list)
    unit = None
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                box = tuple(int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
                unit = int(row["unit"])
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: cannot read row {row}")
            pins[(row["instance"], row["net"])].append((row["layer"], box))
    if not pins:
        raise CheckError(f"{path} lists no slice pins")
    return pins, unit


class Grid:
    """The resistive network of one net, indexed by node."""

    def __init__(self, resistors):
        self.index = {}
        self.names = []
        ends = np.empty((len(resistors), 2), dtype=np.int64)
        ohms = np.empty(len(resistors))
        for row, (first, second, value) in enumerate(resistors):
            ends[row, 0] = self.node(first)
            ends[row, 1] = self.node(second)
            ohms[row] = value
        if np.any(~np.isfinite(ohms)) or np.any(ohms <= 0.0):
            raise CheckError("a resistor is zero, negative or unreadable")
        self.first = ends[:, 0]
        self.second = ends[:, 1]
        self.conductance = 1.0 / ohms
        self.layers = []
        points = np.empty((len(self.names), 2), dtype=np.int64)
        for row, name in enumerate(self.names):
            match = NODE_NAME.match(name)
            if not match:
                raise CheckError(f"cannot read node name {name}")
            self.layers.append(match.group(2))
            points[row] = (int(match.group(3)), int(match.group(4)))
        self.layers = np.array(self.layers)
        self.points = points

    def node(self, name):
        found = self.index.get(name)
        if found is None:
            found = self.index[name] = len(self.names)
            self.names.append(name)
        return found

    @property
    def size(self):
        return len(self.names)

    def remove_edges_at(self, node):
        keep = (self.first != node) & (self.second != node)
        removed = int(np.count_nonzero(~keep))
        self.first = self.first[keep]
        self.second = self.second[keep]
        self.conductance = self.conductance[keep]
        return removed

    def reachable(self, starts):
        """Nodes joined to any start node, by a breadth-first walk."""
        order = np.argsort(np.concatenate([self.first, self.second]), kind="stable")
        neighbours = np.concatenate([self.second, self.first])[order]
        offsets = np.searchsorted(np.concatenate([self.first, self.second])[order], np.arange(self.size + 1))
        seen = np.zeros(self.size, dtype=bool)
        seen[starts] = True
        frontier = np.unique(starts)
        while frontier.size:
            counts = offsets[frontier + 1] - offsets[frontier]
            base = np.repeat(offsets[frontier], counts)
            step = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
            candidates = neighbours[base + step]
            candidates = np.unique(candidates[~seen[candidates]])
            seen[candidates] = True
            frontier = candidates
        return seen

    def solve(self, load, fixed):
        """Drop at every node for the given load, zero at the fixed nodes.

        Conjugate gradient with a Jacobi preconditioner on the nodal
        conductance matrix, stopped when the residual current falls to
        RELATIVE_RESIDUAL of the load's norm.
        """
        # Merge the nodes of every resistor of MERGE_OHMS or less
        # These are PSM's 1 mohm ties from each cell's supply pin to its rail
        # and short pieces of the wide M8 and M9 straps. Left in, they make
        # the preconditioned matrix so stiff that the solver needs some ten
        # times more iterations. A merged node moves by at most the current
        # in the resistor times 1 mohm.
        merged = self.conductance >= 1.0 / MERGE_OHMS
        label = np.arange(self.size)
        ends = (self.first[merged], self.second[merged])
        while True:
            lowest = np.minimum(label[ends[0]], label[ends[1]])
            joined = label.copy()
            np.minimum.at(joined, label[ends[0]], lowest)
            np.minimum.at(joined, label[ends[1]], lowest)
            while not np.array_equal(joined[joined], joined):
                joined = joined[joined]
            if np.array_equal(joined, label):
                break
            label = joined

        # Number the merged nodes along the rows for a local memory pattern
        roots = np.unique(label)
        order = np.lexsort((self.points[roots, 0], self.points[roots, 1] // 1000))
        number = np.empty(self.size, dtype=np.int64)
        number[roots[order]] = np.arange(roots.size)
        number = number[label]
        size = roots.size
        first = number[self.first[~merged]]
        second = number[self.second[~merged]]
        conductance = self.conductance[~merged]
        loop = first == second
        first, second, conductance = first[~loop], second[~loop], conductance[~loop]
        reduced_load = np.bincount(number, load, size)
        reduced_fixed = np.bincount(number, fixed, size) > 0

        # Assemble the rows
        rows = np.concatenate([first, second])
        columns = np.concatenate([second, first])
        values = np.concatenate([conductance, conductance])
        order = np.argsort(rows, kind="stable")
        rows, columns, values = rows[order], columns[order], values[order]
        diagonal = np.bincount(rows, values, size)
        free = ~reduced_fixed
        inverse = np.zeros(size)
        inverse[free] = 1.0 / diagonal[free]

        def product(vector):
            result = diagonal * vector - np.bincount(rows, values * vector[columns], size)
            result[reduced_fixed] = 0.0
            return result

        # Iterate
        right = np.where(free, reduced_load, 0.0)
        scale = np.linalg.norm(right)
        drop = np.zeros(size)
        residual = right.copy()
        preconditioned = inverse * residual
        direction = preconditioned.copy()
        product_old = residual @ preconditioned
        for iteration in range(1, MAX_ITERATIONS + 1):
            image = product(direction)
            step = product_old / (direction @ image)
            drop += step * direction
            residual -= step * image
            norm = np.linalg.norm(residual)
            if norm <= RELATIVE_RESIDUAL * scale:
                supplied = -(diagonal * drop - np.bincount(rows, values * drop[columns], size))[reduced_fixed].sum()
                return drop[number], iteration, norm / scale, int(np.count_nonzero(merged)), supplied
            preconditioned = inverse * residual
            product_new = residual @ preconditioned
            direction = preconditioned + (product_new / product_old) * direction
            product_old = product_new
            if iteration % 1000 == 0:
                say(f"  iteration {iteration}, residual {norm / scale:.2e}")
        raise CheckError(f"the solver did not reach a residual of {RELATIVE_RESIDUAL:g} in {MAX_ITERATIONS} iterations")


def place(grid, node, unit):
    x, y = grid.points[node] / unit
    return f"{grid.layers[node]} ({x:.3f}, {y:.3f}) um"


def analyse(net, deck_path, pins, unit):
    started = time.time()
    resistors, sinks, sources = read_deck(deck_path)
    grid = Grid(resistors)
    del resistors
    say(f"{net}: {len(grid.conductance)} resistors, {grid.size} nodes, {len(sinks)} sinks, "
        f"{len(sources)} sources from {deck_path}")

    # Collect the fixed nodes
    volts = {value for _, value in sources}
    if len(volts) != 1:
        raise CheckError(f"{net}: sources at more than one voltage {sorted(volts)}")
    fixed = np.zeros(grid.size, dtype=bool)
    for name, _ in sources:
        if name not in grid.index:
            raise CheckError(f"{net}: source node {name} is on no resistor")
        fixed[grid.index[name]] = True

    # Sum the sinks of the top's cells
    load = np.zeros(grid.size)
    pin_at = {}
    slice_sinks = defaultdict(list)
    slices = sorted(instance for instance, pin_net in pins if pin_net == net)
    for name, amps, pin in sinks:
        if name not in grid.index:
            raise CheckError(f"{net}: sink node {name} is on no resistor")
        instance = pin.rsplit("/", 1)[0] if pin else None
        if instance in slices:
            slice_sinks[instance].append((grid.index[name], amps))
            continue
        load[grid.index[name]] += amps
        pin_at[grid.index[name]] = pin
    cell_amps = load.sum()

    # Spread each slice's current over its pin nodes
    # PSM puts the whole slice on one node and ties it to the middle of each
    # strap through 1 mohm. That node and its ties go, because between its
    # straps the slice's own grid carries the current, within the slice's
    # budget.
    slice_nodes = {}
    for instance in slices:
        found = slice_sinks.get(instance, [])
        if len(found) != 1:
            raise CheckError(f"{net}: {instance} has {len(found)} sinks in the deck, not one")
        base, amps = found[0]
        ties = grid.remove_edges_at(base)
        inside = np.zeros(grid.size, dtype=bool)
        for layer, (x_min, y_min, x_max, y_max) in pins[(instance, net)]:
            inside |= ((grid.layers == layer)
                       & (grid.points[:, 0] >= x_min) & (grid.points[:, 0] <= x_max)
                       & (grid.points[:, 1] >= y_min) & (grid.points[:, 1] <= y_max))
        inside[base] = False
        nodes = np.flatnonzero(inside)
        if nodes.size == 0:
            raise CheckError(f"{net}: {instance} has no grid node on its supply pins")
        load[nodes] += amps / nodes.size
        slice_nodes[instance] = nodes
        layers = ",".join(sorted({layer for layer, _ in pins[(instance, net)]}))
        say(f"{net}: {instance} {amps * 1e3:.2f} mA moved from one node ({ties} ties) "
            f"to {nodes.size} {layers} pin nodes")
    say(f"{net}: load {load.sum() * 1e3:.2f} mA, of which {cell_amps * 1e3:.2f} mA in the top's cells")

    # Leave out nodes that no source reaches
    reached = grid.reachable(np.flatnonzero(fixed))
    stranded = np.flatnonzero(~reached & (load > 0.0))
    if stranded.size:
        raise CheckError(f"{net}: {stranded.size} loaded nodes reach no source, first at "
                         f"{place(grid, stranded[0], unit)}")
    wired = np.zeros(grid.size, dtype=bool)
    wired[grid.first] = True
    wired[grid.second] = True
    if np.any(wired & ~reached):
        keep = reached[grid.first] & reached[grid.second]
        grid.first, grid.second, grid.conductance = grid.first[keep], grid.second[keep], grid.conductance[keep]
        say(f"{net}: {np.count_nonzero(wired & ~reached)} unloaded nodes reach no source and are left out")
    fixed |= ~reached

    # Solve for the drop
    drop, iterations, residual, merged, source_amps = grid.solve(load, fixed)
    drop[~reached] = np.nan
    say(f"{net}: {merged} resistors of {MERGE_OHMS * 1e3:g} mohm or less merged, "
        f"solved in {iterations} iterations to a residual of {residual:.1e}, "
        f"sources give {source_amps * 1e3:.2f} mA ({time.time() - started:.0f} s)")
    if abs(source_amps - load.sum()) > 1e-6 * load.sum():
        raise CheckError(f"{net}: sources give {source_amps:.6e} A for a load of {load.sum():.6e} A")

    worst = int(np.nanargmax(drop))
    result = {
        "source_v": volts.pop(),
        "worst_mv": float(drop[worst] * 1e3),
        "worst_at": place(grid, worst, unit),
        "worst_pin": pin_at.get(worst),
        "cell_worst_mv": None,
        "slices": {},
    }
    if pin_at:
        loaded = np.fromiter(pin_at, dtype=np.int64)
        cell_worst = int(loaded[np.argmax(drop[loaded])])
        result["cell_worst_mv"] = float(drop[cell_worst] * 1e3)
        result["cell_worst_pin"] = pin_at[cell_worst]
    for instance, nodes in slice_nodes.items():
        pin_worst = int(nodes[np.argmax(drop[nodes])])
        result["slices"][instance] = {
            "worst_mv": float(drop[pin_worst] * 1e3),
            "mean_mv": float(drop[nodes].mean() * 1e3),
            "worst_at": place(grid, pin_worst, unit),
        }
    return result


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the engine from its write_pg_spice decks")
    parser.add_argument("--dir", required=True, help="folder with VDD.sp, VSS.sp and slice_pins.csv")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--against", help="summary of the full grid; pass only if this run fails on the "
                                           "drop limit with a larger drop on every net")
    arguments = parser.parse_args()

    summary = {}
    try:
        if not os.path.isfile(arguments.limits):
            raise CheckError(f"no limits file {arguments.limits}")
        with open(arguments.limits, "rb") as handle:
            limit_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit_pct, (int, float)):
            raise CheckError(f"{arguments.limits} has no limits.ir_drop_pct")
        pins, unit = read_pins(os.path.join(arguments.dir, "slice_pins.csv"))

        results = {}
        for net in NETS:
            results[net] = analyse(net, os.path.join(arguments.dir, f"{net}.sp"), pins, unit)
        supply = results["VDD"]["source_v"]
        if supply <= 0.0:
            raise CheckError(f"the VDD deck gives a supply of {supply} V")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    # Report each net against the limit
    failures = []
    for net, result in results.items():
        percent = 100.0 * result["worst_mv"] * 1e-3 / supply
        where = f" ({result['worst_pin']})" if result["worst_pin"] else ""
        say(f"{net}: worst drop {result['worst_mv']:.2f} mV, {percent:.2f}% of {supply} V, "
            f"at {result['worst_at']}{where}")
        if result["cell_worst_mv"] is not None:
            say(f"{net}: worst cell {result['cell_worst_pin']} {result['cell_worst_mv']:.2f} mV")
        for instance, figures in result["slices"].items():
            say(f"{net}: {instance} pins worst {figures['worst_mv']:.2f} mV "
                f"({100.0 * figures['worst_mv'] * 1e-3 / supply:.2f}%) at {figures['worst_at']}, "
                f"mean {figures['mean_mv']:.2f} mV")
        summary[net] = dict(result, percent=percent)
        if percent > limit_pct:
            failures.append(f"{net} {percent:.2f}%")
    summary["limit_pct"] = limit_pct
    summary["supply_v"] = supply
    with open(os.path.join(arguments.dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    if arguments.against:
        return compare(summary, failures, arguments.against)
    if failures:
        say(f"FAIL {', '.join(failures)} over the {limit_pct}% limit")
        return 1
    say(f"PASS every rail within the {limit_pct}% limit")
    return 0


def compare(summary, failures, baseline_path):
    """Pass when the starved grid fails on the limit and drops more on every net."""
    if not os.path.isfile(baseline_path):
        say(f"FAIL no summary {baseline_path} of the full grid, run check-ir-engine first")
        return 1
    with open(baseline_path) as handle:
        baseline = json.load(handle)
    larger = True
    for net in NETS:
        before = baseline.get(net, {}).get("worst_mv")
        after = summary[net]["worst_mv"]
        if before is None:
            say(f"FAIL {baseline_path} has no {net} figure")
            return 1
        say(f"{net}: full grid {before:.2f} mV, starved grid {after:.2f} mV")
        if after <= before:
            larger = False
    if failures and larger:
        say(f"PASS the starved grid fails ({', '.join(failures)}) with a larger drop on every net")
        return 0
    say("FAIL the starved grid was not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
