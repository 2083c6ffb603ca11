# Slice port rebudget from flat timing

import argparse
import math
import os
import re
import subprocess
import sys
import textwrap
import threading
import time

CONTEXTS = [f"u_slice{n}" for n in range(8)]
CORNER_CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
SIDES = {"setup": "max", "hold": "min"}

# Version 2 is rounded away from the slice to this step: a latest delay up,
# an earliest delay down.
STEP_PS = 5

PHYSICAL_CELL = re.compile(r"^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) +[^ ]+ +\(\);$")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
BEGIN_MARKER = ".. rebudget-version-2-begin"
END_MARKER = ".. rebudget-version-2-end"
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?"


class Failure(Exception):
    pass


def say(message):
    print(f"rebudget: {message} ({time.strftime('%H:%M:%S')})", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what} {path}")
    return path


def corner_file(pattern, corner, what):
    return need_file(pattern.replace("{corner}", corner.lower()), f"{what} at {corner}")


def copy_gate_liberty(library_dir, work):
    # Drop the clock-gate condition, as flat timing does, so that registers
    # behind a gate with a constant enable keep their checks.
    gate_dir = os.path.join(work, "liberty")
    os.makedirs(gate_dir, exist_ok=True)
    for corner in CORNER_CHECKS:
        for flavour in ("R", "L", "SL"):
            name = f"asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib"
            source = need_file(os.path.join(library_dir, name), "sequential Liberty")
            copy = os.path.join(gate_dir, name)
            if not os.path.exists(copy) or os.path.getmtime(source) > os.path.getmtime(copy):
                with open(source) as handle:
                    text = handle.read()
                text = re.sub(r"^( *)" + re.escape(GATE_CONDITION), r"\1", text, flags=re.M)
                with open(copy, "w") as handle:
                    handle.write(text)
            with open(copy) as handle:
                if GATE_CONDITION in handle.read():
                    raise Failure(f"clock-gate conditions left in {copy}")
    return gate_dir


def copy_logic_netlist(source, copy):
    # Taps, fill and decap have no Liberty and would stop the link.
    dropped = 0
    with open(source) as reader, open(copy, "w") as writer:
        for line in reader:
            if PHYSICAL_CELL.match(line.rstrip("\n")):
                dropped += 1
            else:
                writer.write(line)
    say(f"dropped {dropped} tap, fill and decap cells from {source}")
    return copy


def run_sessions(sessions, threads):
    # Each session prints its progress lines as it goes.
    failures = []

    def run(name, environment, log_path):
        command = ["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", "checks/rebudget.tcl"]
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("rebudget:"):
                    print(line.rstrip("\n"), flush=True)
            status = process.wait()
        with open(log_path) as log:
            finished = any(re.match(r"^rebudget: .*, done \(", line) for line in log)
        if status != 0 or not finished:
            failures.append(f"sta stopped on {name} with status {status}, see {log_path}")

    workers = [threading.Thread(target=run, args=session) for session in sessions]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()
    if failures:
        raise Failure("; ".join(failures))


def time_level(level, common, spefs, work, threads, tag=""):
    sessions = []
    for corner in CORNER_CHECKS:
        environment = {**common, "LEVEL": level, "CORNER": corner,
                       "RESULT_FILE": os.path.join(work, f"{level}{tag}_{corner}.tsv"),
                       "SLICE_SPEF": spefs[corner][0], "TOP_SPEF": spefs[corner][1]}
        sessions.append((f"{level} {corner}", environment, os.path.join(work, f"{level}{tag}_{corner}.log")))
    run_sessions(sessions, threads)


def select_version_2(sdc, budget_file, folder):
    # Copy the constraints beside version 2 and switch both selection lines.
    os.makedirs(folder, exist_ok=True)
    with open(sdc) as handle:
        text = handle.read()
    for direction in ("input", "output"):
        line = re.compile(rf"^set {direction}_budget \$budget_v1_{direction}$", re.M)
        text, count = line.subn(f"set {direction}_budget $budget_v2_{direction}", text)
        if count != 1:
            raise Failure(f"{sdc} must select the {direction} budget in one line 'set {direction}_budget "
                          f"$budget_v1_{direction}', found {count}")
    copy = os.path.join(folder, os.path.basename(sdc))
    with open(copy, "w") as handle:
        handle.write(text)
    with open(budget_file) as reader, open(os.path.join(folder, "budget_v2.tcl"), "w") as writer:
        writer.write(reader.read())
    return copy


def check_version_2(rows, budgets, slacks, checked):
    # With version 2 selected, the slice alone must show no more slack at any
    # port than flat timing does in any context.
    for row in rows:
        if budgets.get((row["direction"], row["group"]), (None, None))[row["side"] == "max"] != row["version2"]:
            raise Failure(f"the version 2 session did not read {row['version2']} for the {row['group']} "
                          f"{row['direction']} {row['side']} delay")
    worst = None
    for (corner, check, context, port), flat in slacks.items():
        if context == "alone":
            continue
        alone = checked.get((corner, check, "alone", port))
        if alone is None:
            raise Failure(f"no {check} slack for {port} at {corner} with version 2")
        if math.isinf(flat) and math.isinf(alone):
            continue
        if math.isinf(alone) != math.isinf(flat):
            raise Failure(f"{port} is timed in one level only with version 2 at {corner}")
        margin = flat - alone
        if worst is None or margin < worst[0]:
            worst = (margin, context, port, corner, check)
    if worst is None:
        raise Failure("no port was compared with version 2")
    if worst[0] < -0.01:
        raise Failure(f"with version 2 the slice alone shows {-worst[0]:.1f} ps more {worst[4]} slack than flat "
                      f"timing at {worst[1]}/{worst[2]} at {worst[3]}")
    return worst


def read_results(path, level, corner, budgets, groups, constants, slacks):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no results in {path}")
    slack_line = re.compile(rf"^slack\t({corner})\t(setup|hold)\t(alone|u_slice[0-7])\t(\S+)\t({NUMBER}|INF)$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            budget = re.match(rf"^budget\t(input|output)\t(\w+)\t({NUMBER})\t({NUMBER})$", line)
            member = re.match(r"^group\t(\w+)\t(input|output)\t(\S+)\t([01X])$", line)
            slack = slack_line.match(line)
            selected = re.match(r"^selected\t([0-9]+|none)$", line)
            if selected and level == "slice":
                budgets["version"] = selected.group(1)
            elif budget and level == "slice":
                budgets[(budget.group(1), budget.group(2))] = (float(budget.group(3)), float(budget.group(4)))
            elif member and level == "slice":
                groups[member.group(3)] = (member.group(1), member.group(2))
                if member.group(4) != "X":
                    constants[member.group(3)] = member.group(4)
            elif slack and (slack.group(3) == "alone") == (level == "slice"):
                value = math.inf if slack.group(5) == "INF" else float(slack.group(5))
                slacks[(corner, slack.group(2), slack.group(3), slack.group(4))] = value
            else:
                raise Failure(f"unparsed line in {path}: {fields}")


def round_away(value, side):
    steps = value / STEP_PS
    return STEP_PS * (math.ceil(steps - 1e-9) if side == "max" else math.floor(steps + 1e-9))


def derive(budgets, groups, constants, slacks):
    # The budget at which the slice alone shows a port's flat slack: the
    # selected delay plus the slice's own slack less the flat slack for a
    # latest delay, the other way round for an earliest delay.
    order = [(group, direction) for group in dict.fromkeys(group for group, _ in groups.values())
             for direction in ("input", "output") if (group, direction) in groups.values()]
    rows = []
    untimed = set()
    for group, direction in order:
        ports = sorted(port for port, member in groups.items() if member == (group, direction))
        selected_min, selected_max = budgets[(direction, group)]
        for check in ("setup", "hold"):
            side = SIDES[check]
            selected = selected_max if side == "max" else selected_min
            worst_flat = {}
            mismatches = []
            figure = None
            for corner, checks in CORNER_CHECKS.items():
                if check not in checks:
                    continue
                for port in ports:
                    alone = slacks.get((corner, check, "alone", port))
                    if alone is None:
                        raise Failure(f"no {check} slack for {port} at {corner} in the slice alone")
                    for context in CONTEXTS:
                        flat = slacks.get((corner, check, context, port))
                        if flat is None:
                            raise Failure(f"no {check} slack for {context}/{port} at {corner}")
                        if math.isinf(flat) and math.isinf(alone) and port in constants:
                            untimed.add(port)
                            continue
                        if math.isinf(flat) and math.isinf(alone):
                            raise Failure(f"{port} has no {check} path in either level but is not held constant")
                        if math.isinf(flat) or math.isinf(alone):
                            mismatches.append(f"{context}/{port} at {corner}: flat {flat}, alone {alone}")
                            continue
                        worst_flat[context] = min(worst_flat.get(context, math.inf), flat)
                        needed = selected + alone - flat if side == "max" else selected + flat - alone
                        if figure is None or (needed > figure[0] if side == "max" else needed < figure[0]):
                            figure = (needed, context, port, corner, alone, flat)
            missing = [context for context in CONTEXTS if context not in worst_flat]
            if missing:
                raise Failure(f"no {check} path through the {group} {direction}s in {', '.join(missing)}")
            if mismatches:
                raise Failure(f"{len(mismatches)} {group} {direction}s timed in one level only, "
                              f"first {'; '.join(mismatches[:4])}")
            rows.append({
                "group": group, "direction": direction, "check": check, "side": side, "ports": ports,
                "selected": selected, "flat": worst_flat, "needed": figure[0], "context": figure[1],
                "port": figure[2], "corner": figure[3], "alone": figure[4],
                "version2": round_away(figure[0], side),
            })
    return rows, sorted(untimed)


def git_commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Failure(f"git rev-parse failed: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "constraints/fcm_slice", "checks/rebudget.py",
                              "checks/rebudget.tcl"], capture_output=True, text=True)
    local = [line[3:] for line in changed.stdout.splitlines()
             if not line[3:].endswith("budget_v2.tcl")]
    return head.stdout.strip(), local


def format_ps(value):
    return f"{value:+.1f}"


def describe(inputs, commit, literal):
    mark = "``" if literal else ""
    parts = [f"{mark}{netlist}{mark} with " + " and ".join(f"{mark}{spef}{mark}" for spef in spefs)
             for netlist, spefs in inputs]
    revision, local = commit
    text = f"flat timing of {' and '.join(parts)}, at commit {revision}"
    if local:
        text += " with local changes to " + ", ".join(f"{mark}{path}{mark}" for path in local)
    return text


def write_budget_file(path, rows, inputs, commit):
    comment = (f"Generated by checks/rebudget.py (make rebudget) from {describe(inputs, commit, False)}. "
               f"Each figure is the flat equivalent of the worst context, rounded away from the slice to "
               f"{STEP_PS} ps. Do not edit.")
    lines = ["# Slice port budgets, version 2", ""]
    lines += ["# " + line for line in textwrap.wrap(comment, 76)] + [""]
    for direction in ("input", "output"):
        lines.append(f"set budget_v2_{direction} {{")
        for row in rows:
            if row["direction"] != direction or row["check"] != "setup":
                continue
            early = next(other for other in rows if other["direction"] == direction
                         and other["group"] == row["group"] and other["check"] == "hold")
            lines.append(f"    {row['group']:<9}{{min {early['version2']} max {row['version2']}}}")
        lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table_lines(rows, inputs, commit, untimed):
    header = ["Group", "Delay", "V1"] + [context.replace("u_", "") for context in CONTEXTS] + ["Alone", "V2", "Set by"]
    body = []
    for row in rows:
        flat = [format_ps(row["flat"][context]) for context in CONTEXTS]
        who = row["context"].replace("u_", "")
        if row["check"] == "hold":
            who += f" {row['corner']}"
        body.append([row["group"], f"{row['direction']} {row['side']}", f"{row['selected']:g}"] + flat
                    + [format_ps(row["alone"]), f"{row['version2']:g}", who])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = (f"Version 2 was written by ``checks/rebudget.py`` from {describe(inputs, commit, True)}. "
            "Setup is timed at SS and hold at SS and FF. Each context column gives the worst flat slack "
            "in ps over the group's ports, for hold over both corners. V1 and V2 are the delays of the "
            "two versions in ps. Alone is the slice's own slack "
            "with the selected version at the port and corner that set version 2. Version 2 is the "
            "selected delay plus that slack less the flat slack (for a min delay, less that slack plus "
            f"the flat slack), rounded away from the slice to {STEP_PS} ps.")
    lines = textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [
        "",
        rule,
        " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    for line in body:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    for port in untimed:
        lines += [""] + textwrap.wrap(f"``{port}`` is held at a constant in functional mode, so it has no timed "
                                      "path in the functional flat timing of either level and takes its group's "
                                      "budget. Shift mode times it.", 78)
    return lines


def write_doc(path, lines):
    with open(path) as handle:
        text = handle.read().split("\n")
    begins = [index for index, line in enumerate(text) if line.strip() == BEGIN_MARKER]
    ends = [index for index, line in enumerate(text) if line.strip() == END_MARKER]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise Failure(f"{path} must hold '{BEGIN_MARKER}' once and '{END_MARKER}' once after it")
    text = text[:begins[0] + 1] + [""] + lines + [""] + text[ends[0]:]
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    say(f"wrote the version 2 table into {path}")


def toml_suggestion(rows, patterns):
    lines = ["# Port budgets, version 2, from flat timing (checks/rebudget.py)"]
    loosest = {}
    for direction in ("input", "output"):
        mins = [row["version2"] for row in rows if row["direction"] == direction and row["side"] == "min"]
        maxes = [row["version2"] for row in rows if row["direction"] == direction and row["side"] == "max"]
        loosest[direction] = (max(mins), min(maxes))
    lines += ["[[timing.port]]", 'name = "*"',
              f"input_ns = [{loosest['input'][0] / 1000:g}, {loosest['input'][1] / 1000:g}]",
              f"output_ns = [{loosest['output'][0] / 1000:g}, {loosest['output'][1] / 1000:g}]",
              'driver = "BUFx4_ASAP7_75t_R"', "load_ff = 10"]
    for row in rows:
        if row["check"] != "setup":
            continue
        early = next(other for other in rows if other["direction"] == row["direction"]
                     and other["group"] == row["group"] and other["check"] == "hold")
        for pattern in patterns[(row["group"], row["direction"])]:
            lines += ["", "[[timing.port]]", f'name = "{pattern}"',
                      f"{row['direction']}_ns = [{early['version2'] / 1000:g}, {row['version2'] / 1000:g}]"]
    return lines


def port_patterns(groups):
    # One name for each bus and one for each single port
    patterns = {}
    for port, key in sorted(groups.items()):
        name = re.sub(r"\[[0-9]+\]$", "*", port)
        patterns.setdefault(key, [])
        if name not in patterns[key]:
            patterns[key].append(name)
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Derive version 2 of the slice port budgets from flat timing.")
    parser.add_argument("--slice-views", default="build/fcm_slice/views")
    parser.add_argument("--engine-views", default="build/fcm_engine/views")
    parser.add_argument("--slice-netlist", help="default: SLICE_VIEWS/fcm_slice.v")
    parser.add_argument("--top-netlist", help="default: ENGINE_VIEWS/fcm_engine.v")
    parser.add_argument("--slice-spef", help="{corner} stands for ss or ff; default: SLICE_VIEWS/fcm_slice_{corner}.spef")
    parser.add_argument("--top-spef", help="{corner} stands for ss or ff; default: ENGINE_VIEWS/fcm_engine_{corner}.spef")
    parser.add_argument("--slice-sdc", default="constraints/fcm_slice/func.sdc")
    parser.add_argument("--top-sdc", default="constraints/fcm_engine/func.sdc")
    parser.add_argument("--work", default="build/checks/rebudget")
    parser.add_argument("--budget-file", default="constraints/fcm_slice/budget_v2.tcl")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--threads", type=int, default=2, help="for each of the two sessions that run at once")
    options = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    slice_netlist = options.slice_netlist or os.path.join(options.slice_views, "fcm_slice.v")
    top_netlist = options.top_netlist or os.path.join(options.engine_views, "fcm_engine.v")
    slice_spef = options.slice_spef or os.path.join(options.slice_views, "fcm_slice_{corner}.spef")
    top_spef = options.top_spef or os.path.join(options.engine_views, "fcm_engine_{corner}.spef")

    # Check the tools and inputs
    say("checking the inputs")
    for tool in ("sta", "git"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise Failure(f"{tool} is not on PATH")
    library_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    if not os.path.isdir(library_dir):
        raise Failure(f"no ASAP7 Liberty at {library_dir} (is FLOW_HOME set?)")
    need_file(slice_netlist, "slice netlist")
    need_file(top_netlist, "engine netlist")
    need_file(options.slice_sdc, "slice constraints")
    need_file(options.top_sdc, "engine constraints")
    need_file(options.doc, "integration notes")
    spefs = {corner: (corner_file(slice_spef, corner, "slice parasitics"), corner_file(top_spef, corner, "engine parasitics"))
             for corner in CORNER_CHECKS}
    commit = git_commit()

    # Prepare the Liberty and netlists
    os.makedirs(options.work, exist_ok=True)
    for name in os.listdir(options.work):
        if name.endswith((".tsv", ".log")):
            os.remove(os.path.join(options.work, name))
    gate_dir = copy_gate_liberty(library_dir, options.work)
    slice_logic = copy_logic_netlist(slice_netlist, os.path.join(options.work, "slice_logic.v"))
    top_logic = copy_logic_netlist(top_netlist, os.path.join(options.work, "top_logic.v"))

    # Time the slice alone, then flat, both corners at once
    common = {"GATE_LIBERTY_DIR": gate_dir, "SLICE_NETLIST": slice_logic, "TOP_NETLIST": top_logic,
              "SLICE_SDC": options.slice_sdc, "TOP_SDC": options.top_sdc}
    budgets, groups, constants, slacks = {}, {}, {}, {}
    for level in ("slice", "flat"):
        say(f"timing {level} at {' and '.join(CORNER_CHECKS)}")
        time_level(level, common, spefs, options.work, options.threads)
        for corner in CORNER_CHECKS:
            read_results(os.path.join(options.work, f"{level}_{corner}.tsv"), level, corner, budgets, groups,
                         constants, slacks)

        # Check the slice's groups and budgets before the long sessions
        if level == "slice":
            if not groups:
                raise Failure("the slice session listed no port groups")
            if budgets.get("version") != "1":
                raise Failure(f"{options.slice_sdc} selects budget version {budgets.get('version')}, and the "
                              "rebudget is made once, from version 1")
            for group, direction in set(groups.values()):
                if (direction, group) not in budgets:
                    raise Failure(f"no selected {direction} budget for group {group}")
    strays = sorted(set(port for _, _, _, port in slacks) - set(groups))
    if strays:
        raise Failure(f"{len(strays)} slice pins in the engine are in no port group, first {strays[:4]}")
    say(f"{len(groups)} ports in {len(set(group for group, _ in groups.values()))} groups, "
        f"{len(slacks)} slack figures")

    # Derive version 2
    rows, untimed = derive(budgets, groups, constants, slacks)
    for port in untimed:
        say(f"note: {port} is held at {constants[port]} and has no path in either level")
    print("rebudget: group     delay       selected  worst flat  alone   needed  version 2  set by")
    for row in rows:
        worst = min(row["flat"].values())
        print(f"rebudget: {row['group']:<9} {row['direction']:<6} {row['side']:<4} {row['selected']:8.0f} "
              f"{worst:11.1f} {row['alone']:7.1f} {row['needed']:8.1f} {row['version2']:10.0f}  "
              f"{row['context']}/{row['port']} {row['corner']}")
    inputs = [(top_netlist, sorted(set(spefs[corner][1] for corner in CORNER_CHECKS))),
              (slice_netlist, sorted(set(spefs[corner][0] for corner in CORNER_CHECKS)))]
    draft = os.path.join(options.work, "budget_v2.tcl")
    write_budget_file(draft, rows, inputs, commit)
    say(f"wrote the draft {draft}")

    # Time the slice alone again with version 2 selected
    verify_dir = os.path.join(options.work, "version2")
    say(f"timing the slice alone with version 2 selected, in {verify_dir}")
    verify_sdc = select_version_2(options.slice_sdc, draft, verify_dir)
    time_level("slice", {**common, "SLICE_SDC": verify_sdc}, spefs, options.work, options.threads, "_version2")
    checked_budgets, checked = {}, {}
    for corner in CORNER_CHECKS:
        read_results(os.path.join(options.work, f"slice_version2_{corner}.tsv"), "slice", corner, checked_budgets,
                     {}, {}, checked)
    if checked_budgets.get("version") != "2":
        raise Failure(f"the copy {verify_sdc} selects version {checked_budgets.get('version')}, not 2")
    margin, context, port, corner, check = check_version_2(rows, checked_budgets, slacks, checked)
    say(f"with version 2 the slice alone has no more slack than flat timing at any port and context, "
        f"{margin:.1f} ps less at the closest ({context}/{port}, {check} at {corner})")

    # Write the outputs
    with open(draft) as reader, open(options.budget_file, "w") as writer:
        writer.write(reader.read())
    say(f"wrote {options.budget_file}")
    write_doc(options.doc, table_lines(rows, inputs, commit, untimed))
    print("rebudget: suggested [[timing.port]] entries for signoff/fcm_slice.toml, once both modes select version 2:")
    for line in toml_suggestion(rows, port_patterns(groups)):
        print(f"    {line}")
    say("done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"rebudget: FAIL {failure}", flush=True)
        sys.exit(1)
