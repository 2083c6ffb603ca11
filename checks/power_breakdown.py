#!/usr/bin/env python3
"""Power of one level's sign-off run, by cell class and by RTL unit, as reStructuredText tables."""

import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path

CLASSES = [
    ("macro", "macros"),
    ("block", "hardened blocks"),
    ("flop", "flip-flops"),
    ("icg", "clock gates"),
    ("clock", "clock buffers"),
    ("hold", "hold cells"),
    ("repair", "repair buffers"),
    ("tie", "tie cells"),
    ("logic", "logic"),
    ("tap", "taps and endcaps"),
    ("fill", "fill and decap"),
]
REPAIR = re.compile(r"^(rebuffer|split|wire|input|output|load_slew|fanout|place|clone|max_cap|max_length)\d+$")
HOLD = re.compile(r"^hold\d+$")
STD = re.compile(r"_ASAP7_75t_[RLS]$")


def die(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def liberty_outputs(paths):
    """{cell: set of output pin or bus names} from Liberty files."""
    outputs = collections.defaultdict(set)
    cell = pin = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                if m := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
                    cell, pin = m[1], None
                elif m := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line):
                    pin = re.sub(r"\[.*", "", m[1])
                elif cell and pin and (m := re.match(r"\s*direction\s*:\s*\"?(\w+)", line)):
                    if m[1] == "output":
                        outputs[cell].add(pin)
    return outputs


def verilog_netlist(path):
    """(ports {name: direction}, instances {name: (master, {pin: [nets]})}) of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    ports, instances = {}, {}
    ident = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "assign", "//")):
            continue
        if m := re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*)", statement, re.S):
            for name in re.split(r"\s*,\s*", m[3].strip()):
                ports[name.strip().lstrip("\\")] = m[1]
            continue
        m = re.match(r"([A-Za-z_][\w$]*)\s+" + ident + r"\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            continue
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)", m[3]):
            text = re.sub(r"\d+'[bhd][0-9a-fA-FxXzZ]+", " ", pm[2])
            nets = re.findall(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)", text)
            pins[pm[1]] = [a or b for a, b in nets]
        instances[m[2].strip().lstrip("\\")] = (m[1], pins)
    return ports, instances


def synthesis_kept_hierarchy(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("module ")) > 1


def unit_of_path(components):
    """The unit of a list of hierarchy components, down to two module instances."""
    unit = []
    for part in components:
        if not part.startswith("u_"):
            break
        unit.append(re.sub(r"(bank)\d+$", r"\1*", part))
    while unit and unit[-1].endswith("_gate"):
        unit.pop()
    return "/".join(unit[:2])


def split_name(name):
    return re.split(r"[./]", name)


def classify(name, master, group, is_std, macro_masters):
    leaf = name.split("/")[-1]
    if not is_std:
        return "block" if master not in macro_masters else "macro"
    if master.startswith(("TAPCELL",)):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if group == "sequential" and not master.startswith("ICG"):
        return "flop"
    if master.startswith("ICG"):
        return "icg"
    if group == "clock":
        return "clock"
    if master.startswith("HB") or HOLD.match(leaf):
        return "hold"
    if REPAIR.match(leaf):
        return "repair"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", help="the sign-off run's power folder (instances.tsv, power.tcl, clocks.log)")
    parser.add_argument("--netlist", required=True, help="final gate netlist of the same layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist (tells whether hierarchy was kept)")
    parser.add_argument("--add", action="append", default=[], metavar="MASTER=MW",
                        help="power sign-off adds to each instance of MASTER, in mW or from a report.json")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER",
                        help="a non-standard master counted as a macro (the others are hardened blocks)")
    parser.add_argument("--level", required=True, help="the level's module name, for the own-logic row")
    args = parser.parse_args()

    folder = Path(args.power)
    report_path = folder.parent / "report.json"
    rows = [line.rstrip("\n").split("\t") for line in open(folder / "instances.tsv")][1:]
    power_tcl = (folder / "power.tcl").read_text()
    libs = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', re.search(r"set ::so::libs \[list (.*)\]", power_tcl)[1])
    # As sign-off does, a cell in both groups counts as clock
    grouped = re.findall(r"^GROUP (\w+) (\S+)$", (folder / "clocks.log").read_text(), re.M)
    groups = {n: g for g, n in grouped if g == "sequential"} | {n: g for g, n in grouped if g == "clock"}
    report = json.loads(report_path.read_text())["figures"]

    added_mw = {}
    for item in args.add:
        master, value = item.split("=", 1)
        added_mw[master] = (json.loads(Path(value).read_text())["figures"]["power_mw"]
                            if value.endswith(".json") else float(value))

    outputs = liberty_outputs(libs)
    _, instances = verilog_netlist(args.netlist)
    hierarchical = synthesis_kept_hierarchy(args.synth)
    own = f"{args.level} (own logic)"
    shared_clock = "clock tree from the root"

    # Cells, classes and the units that their names give
    cells = {}
    for name, master, internal, switching, leakage, total in rows:
        is_std = bool(STD.search(master))
        cls = classify(name, master, groups.get(name), is_std, set(args.macro))
        watts = [float(internal), float(switching), float(leakage), float(total)]
        added = added_mw.get(master, 0.0) / 1e3
        cells[name] = {"master": master, "class": cls, "w": watts, "added": added, "unit": None, "how": None}
        leaf = name.split("/")[-1]
        if cls in ("tap", "fill"):
            cells[name].update(unit="taps, endcaps, fill and decap", how="class")
        elif cls == "clock":
            pass  # from the clock gate upstream, below
        elif "/" in name or "." in name:
            parts = split_name(name)
            cells[name].update(unit=unit_of_path(parts[:-1]) or own, how="instance name")
        elif "$" in name:  # a register of the level's own module, named by synthesis
            cells[name].update(unit=own, how="instance name")
        elif not is_std:
            cells[name].update(unit=name, how="instance name")
        elif hierarchical and not REPAIR.match(leaf) and not HOLD.match(leaf):
            cells[name].update(unit=own, how="instance name")

    missing = [n for n, c in cells.items() if c["class"] not in ("tap", "fill") and n not in instances]
    if missing:
        die(f"{len(missing)} cells of instances.tsv are not in {args.netlist}, e.g. {missing[:3]}")

    # Connections: drivers and loads of every net
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in outputs.get(master, ()) else loads)[net].append(name)

    # A clock buffer belongs to the unit of the clock gate that feeds it, through other clock buffers;
    # the buffers between the clock port and the gates are the shared tree.
    def driver_of(name):
        master, pins = instances[name]
        nets = [net for pin, nets in pins.items() if pin not in outputs.get(master, ()) for net in nets]
        return next((d for net in nets for d in drivers.get(net, ())), None)

    for name, cell in cells.items():
        if cell["class"] != "clock":
            continue
        upstream, seen = driver_of(name), 0
        while upstream and cells.get(upstream, {}).get("class") == "clock" and seen < 100:
            upstream, seen = driver_of(upstream), seen + 1
        gate = cells.get(upstream) if upstream else None
        if gate and gate["class"] == "icg":
            cell.update(unit=gate["unit"], how="clock gate upstream")
        else:
            cell.update(unit=shared_clock, how="clock gate upstream")

    def votes(name, forward, memo):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()  # cut loops
        master, pins = instances[name]
        tally = collections.Counter()
        for pin, nets in pins.items():
            if (pin in outputs.get(master, ())) != forward:
                continue
            for net in nets:
                for other in (loads if forward else drivers)[net]:
                    cell = cells.get(other)
                    if cell is None or cell["class"] in ("macro", "block", "tap", "fill"):
                        continue
                    if cell["unit"] is not None and cell["unit"] != shared_clock:
                        tally[cell["unit"]] += 1
                    elif cell["unit"] is None:
                        sub = votes(other, forward, memo)
                        weight = sum(sub.values())
                        for unit, count in sub.items():
                            tally[unit] += count / weight
        memo[name] = tally
        return tally

    sys.setrecursionlimit(100000)
    forward_memo, backward_memo = {}, {}
    for name, cell in cells.items():
        if cell["unit"] is not None:
            continue
        for forward, how in ((True, "loads"), (False, "drivers")):
            tally = votes(name, forward, forward_memo if forward else backward_memo)
            if tally:
                best = max(sorted(tally), key=lambda unit: tally[unit])
                cell["pending"] = (best, f"connections ({how})")
                break
        else:
            # Only ports, macros and blocks around it: a net of the level's own module
            cell["pending"] = (own, "connections (only ports, macros, blocks)")
    for cell in cells.values():
        if "pending" in cell:
            cell["unit"], cell["how"] = cell.pop("pending")

    # Totals and the check against the recorded figures
    def mw(values):
        return [v * 1e3 for v in values]

    total = sum(c["w"][3] + c["added"] for c in cells.values()) * 1e3
    if abs(total - report["power_mw"]) > 1e-3:
        die(f"total {total:.4f} mW differs from report.json's {report['power_mw']:.4f} mW: check --add")
    group_of = lambda c, n: ("macro" if c["class"] in ("macro", "block") else groups.get(n, "combinational"))
    for group in ("clock", "sequential", "combinational", "macro"):
        mine = sum(c["w"][3] + c["added"] for n, c in cells.items() if group_of(c, n) == group) * 1e3
        if abs(mine - report[f"{group}_power_mw"]) > 1e-3:
            die(f"{group} power {mine:.4f} mW differs from report.json's {report[group + '_power_mw']:.4f} mW")

    def table(title, header, lines, widths=None):
        columns = list(zip(*([header] + lines)))
        sizes = [max(len(str(v)) for v in col) for col in columns]
        rule = " ".join("=" * s for s in sizes)
        fmt = lambda row: " ".join(str(v).ljust(s) if i == 0 else str(v).rjust(s)
                                   for i, (v, s) in enumerate(zip(row, sizes))).rstrip()
        print(f"{title}\n")
        print(rule)
        print(fmt(header))
        print(rule)
        for line in lines:
            print(fmt(line))
        print(rule)
        print()

    def sums(selected):
        w = [sum(c["w"][i] for c in selected) for i in range(4)]
        a = sum(c["added"] for c in selected)
        return [len(selected)] + [f"{v:,.3f}" for v in mw(w[:3])] + [f"{a * 1e3:,.3f}", f"{(w[3] + a) * 1e3:,.3f}"]

    header = ["", "Cells", "Internal", "Switching", "Leakage", "Added", "Total"]
    by_class = collections.defaultdict(list)
    for cell in cells.values():
        by_class[cell["class"]].append(cell)
    lines = [[label] + sums(by_class[key]) for key, label in CLASSES if by_class[key]]
    if by_class["block"]:
        lines.append(["all but the hardened blocks"] + sums([c for c in cells.values() if c["class"] != "block"]))
    lines.append(["all"] + sums(list(cells.values())))
    table(f"{args.level}, by cell class (mW)", header, lines)

    by_unit = collections.defaultdict(list)
    for cell in cells.values():
        by_unit[cell["unit"]].append(cell)
    blocks = {c["unit"] for c in cells.values() if c["class"] == "block"}
    order = sorted(by_unit, key=lambda u: (u in ("taps, endcaps, fill and decap", shared_clock),
                                          u not in blocks, u != own, u))
    lines = [[u] + sums(by_unit[u]) for u in order]
    if blocks:
        lines.append(["all but the hardened blocks"] + sums([c for c in cells.values() if c["class"] != "block"]))
    lines.append(["all"] + sums(list(cells.values())))
    table(f"{args.level}, by unit (mW)", header, lines)

    by_how = collections.defaultdict(list)
    for cell in cells.values():
        by_how[cell["how"]].append(cell)
    lines = [[h] + sums(by_how[h]) for h in sorted(by_how)]
    table(f"{args.level}, how each cell's unit was found (mW)", header, lines)

    detail = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        if cell["class"] not in ("logic", "tap", "fill"):
            detail[cell["class"]][STD.sub("", cell["master"])] += 1
    print(f"Masters of each class but logic, taps and fill ({args.level}):\n")
    for key, label in CLASSES:
        if detail[key]:
            print(f"- {label}: " + ", ".join(f"{m} {n:,}" for m, n in sorted(detail[key].items())))
    prefixes = collections.Counter(REPAIR.match(n.split("/")[-1])[1] for n, c in cells.items() if c["class"] == "repair")
    print("- repair buffers by name: " + ", ".join(f"{p}* {n:,}" for p, n in prefixes.most_common()))
    print(f"\npower_breakdown: {args.level} {total:.3f} mW, as report.json ({report['power_mw']:.3f} mW); "
          f"clock {report['clock_power_mw']:.3f}, sequential {report['sequential_power_mw']:.3f}, "
          f"combinational {report['combinational_power_mw']:.3f}, macros {report['macro_power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
