#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, macro and scan targets against layout
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.5
KEEPOUT_FRACTION = 0.10
KEEPOUT_LAYERS = ["met1", "met2", "met3", "met4"]
SIGNAL_LAYERS = ["met1", "met4"]
MACRO_EDGE_GAP = (50.0, 60.0)
MACRO_CHANNEL = 60.0
SCAN_CHAINS = {"clk_core": 8, "clk_adc": 1, "clk_host": 1, "clk_aon": 1}

PIN_SIDES = [
    ("west", ["clk_adc", "adc_*"]),
    ("east", ["clk_host", "s_axis_*", "m_axis_*"]),
    ("south", ["clk_core", "clk_aon", "clk_test", "rst_*", "pm_*", "test_mode", "scan_en",
               "scan_in*", "scan_out*"]),
]

# DEF orientation by unit; the basis stack is judged by height
MACRO_ORIENT = {
    "u_bank_etalon_0": "FS", "u_bank_etalon_1": "FS", "u_axis_map_1": "FS",
    "u_bank_gas_0": "N", "u_bank_gas_1": "N", "u_axis_map_0": "N",
}

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"die": die, "components": [], "pins": {}, "blockages": [], "wires": [], "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in row.groups())
        layout["rows"].append((x / units, y / units, (x + count * step) / units))

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            x, y, orient = match.groups()
            layout["components"].append((words[1], words[2], float(x) / units, float(y) / units, orient))
        else:
            layout["components"].append((words[1], words[2], None, None, None))

    for item in statements(text, "PINS"):
        name = item.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        if placed:
            layout["pins"][name] = (float(placed.group(1)) / units, float(placed.group(2)) / units,
                                    layer.group(1) if layer else None)

    for item in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        box = [float(v) / units for v in rect.groups()] if rect else None
        layer = re.match(r"- LAYER (\S+)", item)
        kind = layer.group(1) if layer else ("soft" if "SOFT" in item else "placement")
        layout["blockages"].append((kind, box))

    for item in statements(text, "SPECIALNETS"):
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ \S+ \S+ )*((?:\( [^)]* \) ?)+)", item):
            layer, width, points = segment.groups()
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            if len(coords) < 2:
                continue
            (x1, y1), (x2, y2) = coords[0], coords[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / 2
            xs = sorted([float(x1), float(x2)])
            ys = sorted([float(y1), float(y2)])
            layout["wires"].append((layer, [(xs[0] - half) / units, (ys[0] - half) / units,
                                            (xs[1] + half) / units, (ys[1] + half) / units]))

    layout["nets"] = {}
    for item in statements(text, "NETS"):
        words = item.split()
        layout["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", item)
    return layout


def trace_chains(layout, count):
    """Follows scan_in[i] through SCD and Q, and through buffer trees, to a scan_out port."""
    masters = {c[0]: c[1] for c in layout["components"]}
    outputs = {}
    sinks = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            if pin in ("Q", "X"):
                outputs[component] = net
            elif pin in ("SCD", "A"):
                sinks.setdefault(net, []).append((component, pin))

    def reach(net):
        flops, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [p for c, p in layout["nets"][current] if c == "PIN" and p.startswith("scan_out")]
            for component, pin in sinks.get(current, []):
                if pin == "SCD":
                    flops.append(component)
                elif re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", masters.get(component, "")):
                    if component in outputs:
                        pending.append(outputs[component])
        return flops, ports

    chains = []
    for index in range(count):
        net = next((n for n, pins in layout["nets"].items() if ("PIN", "scan_in[%d]" % index) in pins), None)
        cells, end = [], None
        while net is not None:
            flops, ports = reach(net)
            if ports and not flops:
                end = ports[0]
                break
            if len(flops) != 1 or flops[0] in cells:
                break
            cells.append(flops[0])
            net = outputs.get(flops[0])
        chains.append((index, cells, end))
    return chains


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value if len(value) != 1 else value[0]
    return settings


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def unit_of(name):
    match = re.match(r"\\?(u_[a-z_]+_\d+)", name)
    return match.group(1) if match else name

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail):
        print("%s %-18s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run(args):
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
    sizes = read_sizes([kit + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
                       + glob.glob(kit + "/sky130_sram_macros/lef/sky130_sram_*.lef"))
    settings = read_settings(args.settings)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    checks = Checks()

    # Settings
    checks.judge("settings", float(settings["utilization"]) == UTILIZATION
                 and float(settings["aspect_ratio"]) == ASPECT_RATIO
                 and float(settings["keepout_fraction"]) == KEEPOUT_FRACTION
                 and settings["keepout_layers"] == KEEPOUT_LAYERS
                 and float(settings["macro_channel"]) >= MACRO_CHANNEL,
                 "utilization %s, aspect %s, keep-out %s on %s" % (
                     settings["utilization"], settings["aspect_ratio"], settings["keepout_fraction"],
                     " ".join(settings["keepout_layers"])))
    checks.judge("routing_layers", settings["signal_layers"] == SIGNAL_LAYERS
                 and all(pin[2] in ("met1", "met2", "met3", "met4") for pin in placed["pins"].values()),
                 "signals on %s, pins on %s" % ("-".join(settings["signal_layers"]),
                                                " ".join(sorted({p[2] for p in placed["pins"].values()}))))

    # Outline and utilization
    x1, y1, x2, y2 = placed["die"]
    width, height = x2 - x1, y2 - y1
    checks.judge("aspect_ratio", abs(width / height - ASPECT_RATIO) < 0.01,
                 "die %.1f x %.1f um, ratio %.3f" % (width, height, width / height))

    side = KEEPOUT_FRACTION * width
    keepout = [x1, y2 - side, x1 + side, y2]
    rows = floorplan["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 2.72]
    inside = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]),
              min(core[3], keepout[3])]
    free = (core[2] - core[0]) * (core[3] - core[1]) - max(0, inside[2] - inside[0]) * max(0, inside[3] - inside[1])
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in floorplan["components"]
                    if c[1] in sizes and "tapvpwrvgnd" not in c[1])
    unknown = sorted({c[1] for c in floorplan["components"] if c[1] not in sizes})
    utilization = cell_area / free
    checks.judge("utilization", not unknown and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.1f%% of %.3f mm2 (cells and macros %.3f mm2)%s" % (
                     100 * utilization, free / 1e6, cell_area / 1e6,
                     ", unknown masters " + " ".join(unknown) if unknown else ""))

    # Keep-out
    blocked = {kind for kind, box in placed["blockages"] if box and covers(box, keepout)}
    missing = [k for k in ["placement"] + KEEPOUT_LAYERS if k not in blocked]
    intruders = [c[0] for c in placed["components"]
                 if c[1] in sizes and c[2] is not None and overlap(keepout, [c[2], c[3], c[2] + min(sizes[c[1]]), c[3] + 1.0])]
    wires = [w for w in placed["wires"] if w[0] in KEEPOUT_LAYERS and overlap(keepout, w[1])]
    pins = [n for n, p in placed["pins"].items() if keepout[0] <= p[0] <= keepout[2] and keepout[1] <= p[1] <= keepout[3]]
    checks.judge("keepout", not missing and not intruders and not wires and not pins,
                 "%.1f um square; missing blockages %s, cells %d, met1-met4 supply wires %d, pins %d" % (
                     side, missing or "none", len(intruders), len(wires), len(pins)))

    # Pin sides
    wrong = []
    for name, (x, y, _) in placed["pins"].items():
        edge = min([(abs(x - x1), "west"), (abs(x2 - x), "east"), (abs(y - y1), "south"), (abs(y2 - y), "north")])[1]
        plain = name.replace("\\", "")
        expected = next((s for s, patterns in PIN_SIDES if any(fnmatch.fnmatch(plain, p) for p in patterns)), None)
        if edge != expected:
            wrong.append("%s on %s, planned %s" % (plain, edge, expected))
    checks.judge("pin_sides", not wrong and placed["pins"], "%d pins; %s" % (
        len(placed["pins"]), "; ".join(wrong[:5]) if wrong else "all on their planned edges"))

    # Macros
    macros = [c for c in placed["components"] if c[1].startswith("sky130_sram_")]
    wrong = []
    basis = sorted((c for c in macros if unit_of(c[0]).startswith("u_basis_")), key=lambda c: c[3])
    for index, component in enumerate(basis):
        if component[4] != ("FS" if index == 0 else "N"):
            wrong.append("%s %s" % (unit_of(component[0]), component[4]))
    for component in macros:
        unit = unit_of(component[0])
        if unit in MACRO_ORIENT and component[4] != MACRO_ORIENT[unit]:
            wrong.append("%s %s, planned %s" % (unit, component[4], MACRO_ORIENT[unit]))
    units = sorted(unit_of(c[0]) for c in macros)
    checks.judge("macro_orientation", len(macros) == 8 and len(basis) == 2 and not wrong,
                 "%d macros (%s); %s" % (len(macros), " ".join(units), "; ".join(wrong) or "as planned"))

    boxes = []
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        boxes.append((unit_of(name), [x, y, x + w, y + h]))
    narrow = []
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_CHANNEL - 0.5:
                narrow.append("%s-%s %.1f um" % (name_a, name_b, gap))
    edges = []
    for name, box in boxes:
        gap = min(box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3])
        if not MACRO_EDGE_GAP[0] - 0.5 <= gap <= MACRO_EDGE_GAP[1] + 0.5:
            edges.append("%s %.1f um" % (name, gap))
    checks.judge("macro_spacing", not narrow and not edges,
                 "channels %s; edge gaps %s" % ("; ".join(narrow) or "all >= 60 um",
                                                "; ".join(edges) or "all 50-60 um"))

    # Scan
    planned = {settings["scan_chains"][i]: int(settings["scan_chains"][i + 1])
               for i in range(0, len(settings["scan_chains"]), 2)}
    stitched = settings.get("scan_stitched") == "1"
    if stitched:
        total = sum(SCAN_CHAINS.values())
        chains = trace_chains(placed, total)
        flops = {c[0] for c in placed["components"] if re.match(r"sky130_fd_sc_hd__se?df", c[1])}
        plain = [c[0] for c in placed["components"] if re.match(r"sky130_fd_sc_hd__e?df", c[1])]
        on_chain = [cell for chain in chains for cell in chain[1]]
        broken = ["scan_in[%d] ends at %s" % (i, end) for i, cells, end in chains if end != "scan_out[%d]" % i]
        checks.judge("scan_chains", planned == SCAN_CHAINS and not broken and not plain
                     and set(on_chain) == flops and len(on_chain) == len(flops),
                     "%d chains, %d of %d scan flops on them, %d plain flops; lengths %s%s" % (
                         len(chains) - len(broken), len(set(on_chain)), len(flops), len(plain),
                         " ".join(str(len(c[1])) for c in chains), "; " + "; ".join(broken) if broken else ""))
    else:
        checks.judge("scan_chains", planned == SCAN_CHAINS,
                     "planned %s; note: not stitched yet, so no chain is checked in the layout" % (
                         ", ".join("%d in %s" % (n, c) for c, n in planned.items())))

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    sys.exit(run(parser.parse_args()))
