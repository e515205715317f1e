#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py
# Power tables by group, unit and SRAM
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

COLUMNS = ["instance", "cell", "class", "unit", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    ("root_gate", "Root clock gates"),
    ("root_mux", "Root clock muxes"),
    ("clock_distribution", "Clock trunks and tree buffers"),
    ("clock_leaf", "Clock leaf buffers"),
    ("unit_gate", "Unit clock gates"),
    ("sram_gate", "SRAM clock gates"),
    ("clock_balance", "Clock balance cells"),
    ("register", "Flip-flops and latches"),
    ("reset_tree", "Reset tree"),
    ("test_tree", "Scan enable and test mode trees"),
    ("hold_buffer", "Hold buffers"),
    ("repair_buffer", "Repair and port buffers"),
    ("combinational", "Combinational logic"),
    ("sram", "SRAM macros"),
    ("physical", "Fill, tap and antenna cells"),
]
GROUP_NAMES = dict(GROUPS)
CLOCK_NETWORK = {"root_gate", "root_mux", "clock_distribution", "clock_leaf", "unit_gate", "sram_gate",
                 "clock_balance"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Fault(f"{path} is empty")

    facts = {}
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            words = line[1:].split()
            facts.update(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise Fault(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise Fault(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            power = [float(value) for value in fields[4:]]
        except ValueError:
            raise Fault(f"{path}:{number}: power is not a number: {' '.join(fields[4:])}")
        if not all(math.isfinite(value) for value in power):
            raise Fault(f"{path}:{number}: power is not finite: {' '.join(fields[4:])}")
        if fields[2] not in GROUP_NAMES:
            raise Fault(f"{path}:{number}: unknown class {fields[2]!r} for {fields[0]}")
        if not fields[0] or not fields[3]:
            raise Fault(f"{path}:{number}: no instance or unit")
        rows.append((fields[0], fields[1], fields[2], fields[3], *power))

    if "corner" not in facts:
        raise Fault(f"{path}: no '# corner' line")
    if not rows:
        raise Fault(f"{path}: no cells")
    return facts, rows


def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise Fault(f"{path}: activity is not a number in: {line.strip()}")
    if not activity:
        raise Fault(f"{path}: no activity entries")
    return activity


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(heads, rows, text_columns=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).ljust(width) if index < text_columns else str(cell).rjust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return [rule, line(heads), rule] + [line(row) for row in rows] + [rule]


# Antenna diodes report a small negative internal power, which is shown as zero
def milliwatts(watts):
    return f"{round(1e3 * watts, 3) + 0.0:.3f}"


def share(part, whole):
    return f"{round(100.0 * part / whole, 1) + 0.0:.1f}%" if whole else "-"


def summarize(rows):
    groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    units = {}
    srams = {}
    for instance, cell, group, unit, internal, switching, leakage, total in rows:
        sums = groups[group]
        sums[0] += 1
        sums[1] += internal
        sums[2] += switching
        sums[3] += leakage
        sums[4] += total
        units[unit] = units.get(unit, 0.0) + total
        if group == "sram":
            srams[instance] = (cell, total)
    return groups, units, srams


# Clock cells by tree and part, from their names as the clock-tree stage
# gives them. A clock-network cell that fits no pattern is a fault.
CLOCK_PARTS = [
    (r"^clk_(core|adc|host|aon)_trunk", lambda m: (m.group(1), "trunk")),
    (r"^clk_test_trunk_u_(core|adc|host|aon)_mux", lambda m: (m.group(1), "test trunk")),
    (r"^u_(core|adc|host|aon)_mux_test_delay", lambda m: (m.group(1), "test trunk")),
    (r"^u_(core|adc|host|aon)_mux[./]", lambda m: (m.group(1), "root mux")),
    (r"^u_(core|host)_root_gate[./]", lambda m: (m.group(1), "root gates")),
    (r"^core_tree_(\d+)_", lambda m: ("core", f"level {m.group(1)}")),
    (r"^core_leaf_", lambda m: ("core", "leaf buffers")),
    (r"(?:^|/)(core|host)_balance", lambda m: (m.group(1), "balance cells")),
    (r"^host_tree_(\d+)_", lambda m: ("host", f"level {m.group(1)}")),
    (r"^(adc|aon)_mux_tree_(\d+)_", lambda m: (m.group(1), f"level {m.group(2)}")),
]
TREE_ORDER = ["core", "host", "adc", "aon"]
PART_ORDER = ["trunk", "test trunk", "root mux", "root gates", "level 0", "level 1", "level 2", "level 3",
              "leaf buffers", "unit gates and copies", "SRAM port gates", "balance cells"]


def clock_part(instance, group):
    if group == "unit_gate":
        return "core", "unit gates and copies"
    if group == "sram_gate":
        return "core", "SRAM port gates"
    for pattern, name in CLOCK_PARTS:
        match = re.search(pattern, instance)
        if match:
            key = name(match)
            if key[1] not in PART_ORDER:
                raise Fault(f"clock cell {instance} ({group}) in an unknown part {key[1]}")
            return key
    raise Fault(f"clock cell {instance} ({group}) fits no tree")


def clock_by_tree(rows):
    parts = {}
    for instance, cell, group, unit, internal, switching, leakage, total in rows:
        if group not in CLOCK_NETWORK:
            continue
        key = clock_part(instance, group)
        sums = parts.setdefault(key, [0, 0.0])
        sums[0] += 1
        sums[1] += total
    return parts


def report(tables, activity):
    corners = [facts["corner"] for facts, _ in tables]
    summaries = [summarize(rows) for _, rows in tables]
    block = [sum(sums[4] for sums in groups.values()) for groups, _, _ in summaries]
    leakage = [sum(sums[3] for sums in groups.values()) for groups, _, _ in summaries]
    clock = [sum(groups[key][4] for key in CLOCK_NETWORK) for groups, _, _ in summaries]

    # SRAM ports, active while their select is low
    instances = sorted(set().union(*(srams.keys() for _, _, srams in summaries)))
    ports = {}
    for instance in instances:
        for port in ("csb0", "csb1"):
            name = instance.replace("/", ".") + "." + port
            if name not in activity:
                raise Fault(f"no activity entry for {name}")
            ports[(instance, port)] = 1.0 - activity[name][1]

    parasitics = ", ".join(f"{facts.get('parasitics', '?')} at {facts['corner']}" for facts, _ in tables)
    out = ["Power on the sustained workload", "===============================", ""]
    out.append(f"Every cell's power is computed from the activity of the sustained workload with the "
               f"extracted parasitics of the routed database ({parasitics}).")
    if "adc_trigger" in activity:
        pulses = activity["adc_trigger"][0] / 2.0
        out.append(f"Over the whole simulated run ``adc_trigger`` rises {pulses:,.0f} times per second.")
    out.append("The SRAM figures rest on the macros' typical-only view and are estimates.")
    out.append("")

    out.append("The block's totals are given in the following table in mW.")
    out.append("")
    heads = ["Figure"] + [f"{corner}" for corner in corners]
    rows = [
        ["Block total"] + [milliwatts(value) for value in block],
        ["Leakage"] + [milliwatts(value) for value in leakage],
        ["Clock network"] + [milliwatts(value) for value in clock],
        ["Clock network, share"] + [share(part, whole) for part, whole in zip(clock, block)],
    ]
    out += table(heads, rows) + [""]

    for corner, (groups, _, _), whole in zip(corners, summaries, block):
        out.append(f"The power of each group of cells at {corner} is given in the following table in mW.")
        out.append("")
        heads = ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"]
        rows = []
        for key, title in GROUPS:
            count, internal, switching, leak, total = groups[key]
            rows.append([title, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leak),
                         milliwatts(total), share(total, whole)])
        totals = [sum(groups[key][index] for key, _ in GROUPS) for index in range(5)]
        rows.append(["Block", f"{totals[0]:,}"] + [milliwatts(value) for value in totals[1:]] + ["100.0%"])
        out += table(heads, rows) + [""]

    out.append("The clock network's power by tree and part is given in the following table in mW.")
    out.append("")
    trees = [clock_by_tree(rows) for _, rows in tables]
    keys = sorted(set().union(*(parts.keys() for parts in trees)),
                  key=lambda key: (TREE_ORDER.index(key[0]), PART_ORDER.index(key[1])))
    heads = ["Tree", "Part", "Cells"] + [f"{corner}" for corner in corners]
    rows = []
    for tree in TREE_ORDER:
        tree_keys = [key for key in keys if key[0] == tree]
        for key in tree_keys:
            rows.append([key[0], key[1], f"{trees[0].get(key, [0])[0]:,}"]
                        + [milliwatts(parts.get(key, [0, 0.0])[1]) for parts in trees])
        if tree_keys:
            rows.append([tree, "total", f"{sum(trees[0].get(key, [0])[0] for key in tree_keys):,}"]
                        + [milliwatts(sum(parts.get(key, [0, 0.0])[1] for key in tree_keys)) for parts in trees])
    out += table(heads, rows, text_columns=2) + [""]

    out.append("The power of each unit is given in the following table in mW. Cells at the top level of "
               "the netlist (clock, reset, hold and repair cells and the flattened small units) are "
               "counted under top.")
    out.append("")
    names = sorted(set().union(*(units.keys() for _, units, _ in summaries)),
                   key=lambda unit: -summaries[0][1].get(unit, 0.0))
    heads = ["Unit"]
    for corner in corners:
        heads += [f"{corner}", f"{corner} share"]
    rows = []
    for unit in names:
        row = [unit]
        for (_, units, _), whole in zip(summaries, block):
            row += [milliwatts(units.get(unit, 0.0)), share(units.get(unit, 0.0), whole)]
        rows.append(row)
    out += table(heads, rows) + [""]

    out.append("The power of each SRAM macro is given in the following table in mW, with the fraction of "
               "the run in which each port is selected. The typical view charges the same energy at every "
               "clock edge whether the port is selected or not, so a macro's power follows its clocks "
               "rather than its accesses, and both corners read that one view.")
    out.append("")
    heads = ["Instance", "Macro"] + [f"{corner}" for corner in corners] + ["Port 0 active", "Port 1 active"]
    rows = []
    for instance in instances:
        cell = next(srams[instance][0] for _, _, srams in summaries if instance in srams)
        row = [instance, cell]
        row += [milliwatts(srams[instance][1]) if instance in srams else "-" for _, _, srams in summaries]
        row += [f"{100.0 * ports[(instance, port)]:.1f}%" for port in ("csb0", "csb1")]
        rows.append(row)
    out += table(heads, rows, text_columns=2)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power tables of the block from per-cell power reports")
    parser.add_argument("--activity", required=True, help="activity file of the workload run")
    parser.add_argument("--out", required=True, help="reStructuredText output")
    parser.add_argument("tables", nargs="+", help="per-cell power, one TSV per corner")
    arguments = parser.parse_args()

    try:
        tables = [read_table(path) for path in arguments.tables]
        corners = [facts["corner"] for facts, _ in tables]
        if len(set(corners)) != len(corners):
            raise Fault(f"a corner is given twice: {' '.join(corners)}")
        text = report(tables, read_activity(arguments.activity))
    except Fault as fault:
        print(f"power_breakdown: {fault}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
