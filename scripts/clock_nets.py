#!/usr/bin/env python3
"""Clock-tree nets across three stages of one run.

Reads the tables of scripts/clock_nets.tcl for the clock-tree stage
(placement estimate), global route (its parasitics) and the routed
database before the ECO (the kit's extraction), with that database's DEF
and SPEF. Writes, as reStructuredText, the nets that the ECO's clock
rules change (level-1 output over 0.50 ns, level-2 output over 0.40 ns,
a leaf's sinks over 0.20 ns, at ss), each with its loads, span, routed
length by layer and slew at the three stages, and a table per kind of the
differences between the stages, from which the margins of the clock-tree
stage and global route follow. Any missing or unparsed input fails.
"""
import argparse
import collections
import re
import statistics
import sys

RULES = {"core_l1": ("slew_out_ns", 0.50), "core_l2": ("slew_out_ns", 0.40)}
LEAF_RULE = ("slew_sink_ns", 0.20)


def fail(message):
    print(f"clock_nets: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields for {len(header)}")
            row = dict(zip(header, fields))
            for key in ("slew_out_ns", "slew_sink_ns", "pin_ff", "wire_ff", "span_um"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"{path} line {number}: {key} is {row[key]}")
            rows[row["driver"]] = row
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def def_lengths(path, wanted):
    """Routed length in um by layer of each wanted net in a DEF's NETS"""
    lengths = {}
    units = None
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                current = lengths.setdefault(name, collections.Counter()) if name in wanted else None
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    current[match.group(1)] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None:
        fail(f"{path} has no distance units")
    return {name: {layer: value / units for layer, value in counter.items()} for name, counter in lengths.items()}


def spef_resistance(path, wanted):
    """Sum of the resistors of each wanted net in a SPEF, in ohms"""
    totals = {}
    names = {}
    current = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                continue
            match = re.match(r"^\*(\d+) (\S+)$", line.strip())
            if match and current is None and not totals:
                names[f"*{match.group(1)}"] = match.group(2).replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name).replace("\\", "")
                current = name if name in wanted else None
                in_res = False
                if current:
                    totals[current] = 0.0
                continue
            if line.startswith("*RES"):
                in_res = True
                continue
            if line.startswith("*END"):
                current = None
                in_res = False
                continue
            if current and in_res:
                fields = line.split()
                if len(fields) >= 4:
                    totals[current] += float(fields[3])
    return totals


def changed_by_eco(routed):
    changed = []
    for driver, row in routed.items():
        if row["kind"] in RULES:
            field, limit = RULES[row["kind"]]
            if row[field] > limit:
                changed.append((driver, "tree split"))
        elif row["net"].startswith("core_leaf_"):
            field, limit = LEAF_RULE
            if row[field] > limit:
                step = "leaf resized" if row["cell"] == "clkbuf_8" else "leaf split"
                changed.append((driver, step))
    return changed


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cts", required=True)
    parser.add_argument("--grt", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cts = read_table(args.cts)
    grt = read_table(args.grt)
    routed = read_table(args.routed)
    # A driver that global route added (a split distribution buffer) has no
    # estimate at the clock-tree stage and is compared from global route on.
    # Nothing else may appear between the stages.
    missing = [driver for driver in routed if driver not in grt]
    if missing:
        fail(f"{len(missing)} routed drivers missing at global route, first {missing[0]}")
    added = sorted(driver for driver in routed if driver not in cts)
    for driver in added:
        if routed[driver]["kind"] not in RULES:
            fail(f"{driver} appears after the clock-tree stage and is not a distribution buffer")
        cts[driver] = None
    nets = {row["net"] for row in routed.values()}
    lengths = def_lengths(args.def_file, nets)
    resistance = spef_resistance(args.spef, nets)

    changed = changed_by_eco(routed)
    rows = []
    for driver, step in sorted(changed, key=lambda item: (item[1], item[0])):
        row = routed[driver]
        field = "slew_out_ns" if step == "tree split" else "slew_sink_ns"
        layers = lengths.get(row["net"])
        if layers is None:
            fail(f"no routed wire for {row['net']}")
        length = sum(layers.values())
        if row["net"] not in resistance:
            fail(f"no resistors for {row['net']} in {args.spef}")
        rows.append([driver, row["cell"], step, row["loads"], f"{row['span_um']:.0f}", f"{length:.0f}",
                     " ".join(f"{layer}:{value:.0f}" for layer, value in sorted(layers.items()) if value >= 1),
                     f"{cts[driver]['wire_ff']:.0f}" if cts[driver] else "-", f"{routed[driver]['wire_ff']:.0f}",
                     f"{row['wire_ff'] / length:.3f}" if length else "-",
                     f"{resistance[row['net']] / length:.3f}" if length else "-",
                     f"{cts[driver][field]:.3f}" if cts[driver] else "-", f"{grt[driver][field]:.3f}",
                     f"{row[field]:.3f}"])

    kinds = collections.defaultdict(list)
    for driver, row in routed.items():
        if cts[driver] is None:
            continue
        kind = row["kind"]
        if row["net"].startswith("core_leaf_"):
            kind = "core leaf, gate" if row["cell"].startswith("sdlclkp") else "core leaf, buffer"
        field = "slew_sink_ns" if kind.startswith("core leaf") else "slew_out_ns"
        kinds[kind].append((cts[driver][field], grt[driver][field], row[field],
                            cts[driver]["wire_ff"], grt[driver]["wire_ff"], row["wire_ff"]))
    summary = []
    for kind in sorted(kinds):
        values = kinds[kind]
        to_routed_cts = [routed_slew - cts_slew for cts_slew, _, routed_slew, *_ in values]
        to_routed_grt = [routed_slew - grt_slew for _, grt_slew, routed_slew, *_ in values]
        wire_ratio = [routed_wire / cts_wire for *_, cts_wire, _, routed_wire in values if cts_wire > 0]
        summary.append([kind, len(values), f"{statistics.median(wire_ratio):.2f}", f"{max(wire_ratio):.2f}",
                        f"{statistics.median(to_routed_cts):+.3f}", f"{max(to_routed_cts):+.3f}",
                        f"{statistics.median(to_routed_grt):+.3f}", f"{max(to_routed_grt):+.3f}"])

    by_step = collections.defaultdict(list)
    for row in rows:
        by_step[row[2]].append(row)
    limits = {"tree split": None, "leaf resized": 0.20, "leaf split": 0.20}
    steps = []
    for step in ("tree split", "leaf resized", "leaf split"):
        group = by_step.get(step, [])
        if not group:
            continue
        def span(index, digits=0):
            values = [float(r[index]) for r in group if r[index] != "-"]
            if not values:
                return "-"
            return f"{min(values):.{digits}f} to {max(values):.{digits}f}"
        if step == "tree split":
            over = [sum(1 for r in group if r[i] != "-" and float(r[i]) > RULES[routed[r[0]]["kind"]][1])
                    for i in (11, 12, 13)]
        else:
            over = [sum(1 for r in group if r[i] != "-" and float(r[i]) > 0.20) for i in (11, 12, 13)]
        steps.append([step, len(group), span(3), span(4), span(5), span(11, 3), span(12, 3), span(13, 3),
                      f"{over[0]} / {over[1]} / {over[2]}"])

    with open(args.out, "w") as out:
        out.write("Generated by make clock-nets (scripts/clock_nets.tcl and scripts/clock_nets.py).\n\n")
        if added:
            out.write(f"Distribution buffers added at global route, compared from there on: {len(added)} "
                      f"({', '.join(added)}).\n\n")
        out.write(f"Nets that the ECO's clock rules change: {len(rows)} "
                  f"({sum(1 for r in rows if r[2] == 'tree split')} tree splits, "
                  f"{sum(1 for r in rows if r[2] == 'leaf resized')} leaves resized, "
                  f"{sum(1 for r in rows if r[2] == 'leaf split')} leaves split).\n\n")
        out.write(rst_table(["Driver", "Cell", "ECO step", "Loads", "Span um", "Routed um", "Layers um",
                             "Wire fF est.", "Wire fF ext.", "fF/um ext.", "ohm/um ext.",
                             "Slew CTS", "Slew GRT", "Slew ext."], rows) + "\n\n")
        out.write("The same nets by ECO step, with how many were over the step's limit at each stage:\n\n")
        out.write(rst_table(["ECO step", "Nets", "Loads", "Span um", "Routed um", "Slew CTS", "Slew GRT", "Slew ext.",
                             "Over: CTS / GRT / ext."], steps) + "\n\n")
        out.write("Differences by kind, routed (kit extraction) less the clock-tree stage's estimate (CTS) "
                  "and less global route (GRT), slew in ns at ss:\n\n")
        out.write(rst_table(["Kind", "Nets", "Wire ratio med.", "Wire ratio max", "Slew - CTS med.",
                             "Slew - CTS max", "Slew - GRT med.", "Slew - GRT max"], summary) + "\n")
    print(f"clock_nets: {len(rows)} nets changed by the ECO's rules, {len(summary)} kinds")


if __name__ == "__main__":
    main()
