#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stop_report.py
# Stop and restart regression report from bench logs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import textwrap

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

RESTART_LIMIT = 16
RESTART_AIM = 6
STOPS_PER_DOMAIN = 12
DOMAINS = ("core", "host")
TOLERANCE_NS = 0.001

# Every gate is in the core domain except the host root gate
GATE_CLOCKS = {"u_host_root_gate": "clk_host"}
GATE_CLOCK_DEFAULT = "clk_core"
ROOT_GATES = ("u_core_root_gate", "u_host_root_gate")
ROOT_MUXES = ("u_core_mux", "u_adc_mux", "u_host_mux", "u_aon_mux")

# Runs whose resets may drop records in progress
RESET_RUNS = ("resets",)

VIEWS = ("RTL", "netlist")

RECORD_FIGURES = ["records_counted", "records_completed", "records_aborted", "records_skipped", "records_lost",
                  "records_duplicated", "records_corrupted", "records_reset_lost", "records_open", "adc_sleeps"]

# ------------------------------------------------------------------------------
# Log reading
# ------------------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
RUN_LINE = re.compile(r"run (\w+), case (\w+), seed (\d+), clk_core ([\d.]+) ns")
GATE_LINE = re.compile(rf"gate (.+?) high_ns {NUMBER} low_ns {NUMBER} clock_high_ns {NUMBER} "
                       rf"clock_low_ns {NUMBER} pulses (\d+)")
RESTART_LINE = re.compile(rf"restart (core|host) (\w+) {NUMBER}")


class Run:
    def __init__(self, view, test, case, seed, period):
        self.view = view
        self.test = test
        self.case = case
        self.seed = seed
        self.period = period
        self.figures = {}
        self.gates = {}
        self.logs = []

    @property
    def name(self):
        return f"{self.test} {self.case}" if self.view == "RTL" else f"{self.test} {self.case} ({self.view})"


# The RTL probe sits in the gate wrapper, the netlist probe in the kit cell
# below it, whose flat name keeps the hierarchy with slashes. The clock
# tree copies a gate's cell as u_cell_copyN, which is named GATE_copyN here.
def gate_name(path):
    name = path.replace("\\", "").replace(" ", "").replace("/", ".")
    name = re.sub(r"^cpa_tb\.dut\.", "", name)
    name = re.sub(r"\.u_gate_probe$", "", name)
    return re.sub(r"\.u_cell(_copy\d+)?$", r"\1", name)


# The RTL gate that a cell or its copy stands for
def rtl_gate(name):
    return re.sub(r"_copy\d+$", "", name)


def read_log(path, view, runs, faults):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        faults.append(f"{path}: cannot read ({error.strerror})")
        return

    heads = [RUN_LINE.fullmatch(line) for line in lines if line.startswith("run ")]
    heads = [head for head in heads if head]
    if len(heads) != 1:
        faults.append(f"{path}: {len(heads)} run lines, expected one")
        return
    test, case, seed, period = heads[0].groups()
    run = runs.setdefault((view, test, case), Run(view, test, case, seed, period))
    run.logs.append(path)
    if seed != run.seed:
        faults.append(f"{path}: seed {seed}, other logs of {run.name} have {run.seed}")

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if "BENCH FAIL" in verdicts or verdicts[-1:] != ["BENCH PASS"]:
        faults.append(f"{path}: the bench did not pass")

    found = {}
    figure_line = re.compile(rf"{test} (\w+) {NUMBER}")
    for line in lines:
        if match := figure_line.fullmatch(line):
            found[match[1]] = float(match[2])
        elif line.startswith("gate "):
            match = GATE_LINE.fullmatch(line)
            if not match:
                faults.append(f"{path}: unparsed line {line!r}")
                continue
            values = [float(value) for value in match.groups()[1:]]
            run.gates[gate_name(match[1])] = dict(zip(("high", "low", "clock_high", "clock_low", "pulses"), values))
        elif line.startswith("restart "):
            match = RESTART_LINE.fullmatch(line)
            if not match:
                faults.append(f"{path}: unparsed line {line!r}")
                continue
            found[f"{match[2]}_{match[1]}"] = float(match[3])

    # The probe copy of the bench repeats the bench's own figures
    for key, value in found.items():
        if key in run.figures and run.figures[key] != value:
            faults.append(f"{run.name}: {key} is {run.figures[key]:g} in one log and {value:g} in {path}")
        run.figures[key] = value


# ------------------------------------------------------------------------------
# Pulse width tables
# ------------------------------------------------------------------------------

class PulseTable:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.outputs = {}
        self.gates = []
        self.sinks = []

    @property
    def corner(self):
        return self.header.get("corner", "?")


def read_pulse_table(path, faults):
    table = PulseTable(path)
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        faults.append(f"{path}: cannot read ({error.strerror})")
        return None
    heads = [line for line in lines if line.startswith("# pulse widths,")]
    if len(heads) != 1:
        faults.append(f"{path}: {len(heads)} pulse width headers, expected one")
        return None
    for item in heads[0].removeprefix("# pulse widths,").split(","):
        key, _, value = item.strip().partition(" ")
        table.header[key] = value.strip()

    for line in lines:
        if line.startswith("#") or line.startswith("row\t"):
            continue
        cells = line.split("\t")
        if len(cells) != 9:
            faults.append(f"{path}: unparsed row {line!r}")
            continue
        row, pin, master, source, clock, phase, slew, required, actual = cells
        try:
            actual = float(actual)
            slew = None if slew == "-" else float(slew)
            required = None if required == "-" else float(required)
        except ValueError:
            faults.append(f"{path}: unparsed row {line!r}")
            continue
        entry = {"pin": pin, "master": master, "source": source, "clock": clock, "phase": phase, "slew": slew,
                 "required": required, "actual": actual}
        if row == "output":
            table.outputs.setdefault(pin, {"clock": clock, "master": master, "source": source})[phase] = actual
        elif row == "gate":
            table.gates.append(entry)
        elif row == "sink":
            table.sinks.append(entry)
        else:
            faults.append(f"{path}: unknown row {row!r}")
    return table


def liberty_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return ""


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


# Linear in slew, and extended along the end segments outside the table
def interpolate(index, values, slew):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and slew > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


# Low pulses are the fall constraint of a min_pulse_width arc, high pulses
# the rise constraint
def liberty_width(library, master, pin, phase, slew, cache):
    if library not in cache:
        with open(os.path.expandvars(library)) as handle:
            cache[library] = handle.read()
    text = cache[library]
    cell_at = text.find(f'cell ("{master}")')
    if cell_at < 0:
        return None
    cell = liberty_block(text, cell_at)
    pin_at = cell.find(f'pin ("{pin}")')
    if pin_at < 0:
        return None
    pin_text = liberty_block(cell, pin_at)
    constraint = "fall_constraint" if phase == "low" else "rise_constraint"
    for match in re.finditer(r"timing \(\s*\)", pin_text):
        arc = liberty_block(pin_text, match.start())
        if not re.search(r'timing_type\s*:\s*"?min_pulse_width"?', arc):
            continue
        found = re.search(constraint + r'\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\)\s*;\s*values\s*\(([^)]*)\)', arc)
        if found:
            return interpolate(numbers(found[1]), numbers(found[2]), slew)
    return None


def check_pulse_table(table, faults, cache):
    name = os.path.basename(table.path)
    library = table.header.get("library")
    results = {}
    for pin, output in table.outputs.items():
        results[pin] = dict(output, limit={"high": None, "low": None}, sinks=0, worst=None, worst_pin="")
        for phase in ("high", "low"):
            if phase not in output:
                faults.append(f"{name}: no {phase} width at {pin}")

    # Sinks reached by each output, with their Liberty checks from OpenSTA
    unplaced = 0
    for sink in table.sinks:
        result = results.get(sink["source"])
        if result is None:
            unplaced += 1
            continue
        slack = sink["actual"] - sink["required"]
        limit = result["limit"][sink["phase"]]
        result["limit"][sink["phase"]] = sink["required"] if limit is None else max(limit, sink["required"])
        result["sinks"] += sink["phase"] == "low"
        if result["worst"] is None or slack < result["worst"]:
            result["worst"] = slack
            result["worst_pin"] = f"{sink['pin']} ({sink['phase']})"
        if slack < -TOLERANCE_NS:
            faults.append(f"{name}: {sink['pin']} {sink['phase']} pulse {sink['actual']:.3f} ns, "
                          f"under {sink['required']:.3f} ns")
    if unplaced:
        faults.append(f"{name}: {unplaced} sink checks reach no clock-gate or root mux output")

    # The gates' own clock pins, judged here against the Liberty table
    for gate in table.gates:
        required = None
        if library:
            try:
                required = liberty_width(library, gate["master"], gate["pin"].rsplit("/", 1)[-1], gate["phase"],
                                         gate["slew"], cache)
            except OSError as error:
                faults.append(f"{name}: cannot read {library} ({error.strerror})")
        gate["required"] = required
        if required is None:
            faults.append(f"{name}: no Liberty {gate['phase']} pulse width for {gate['master']} at {gate['pin']}")
            continue
        result = results.get(gate["source"])
        if result is None:
            faults.append(f"{name}: {gate['pin']} reaches no clock-gate or root mux output")
            continue
        limit = result["limit"][gate["phase"]]
        result["limit"][gate["phase"]] = required if limit is None else max(limit, required)
        if gate["actual"] < required - TOLERANCE_NS:
            faults.append(f"{name}: {gate['pin']} {gate['phase']} pulse {gate['actual']:.3f} ns, "
                          f"under its Liberty {required:.3f} ns")

    for pin, result in results.items():
        for phase in ("high", "low"):
            limit = result["limit"][phase]
            if phase not in result:
                continue
            if limit is None:
                faults.append(f"{name}: {pin} drives no pin with a Liberty {phase} pulse width")
            elif result[phase] < limit - TOLERANCE_NS:
                faults.append(f"{name}: {pin} {phase} pulse {result[phase]:.3f} ns, under {limit:.3f} ns")
    return results


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def required(run):
    names = list(RECORD_FIGURES)
    for domain in DOMAINS:
        names += [f"restarts_{domain}", f"first_edge_restarts_{domain}"]
        if run.figures.get(f"restarts_{domain}", 0) > 0:
            names += [f"restart_{domain}_worst_aon_cycles", f"restart_{domain}_best_aon_cycles",
                      f"first_edge_worst_aon_cycles_{domain}", f"first_edge_best_aon_cycles_{domain}"]
    return names


def check_run(run, half_periods, faults):
    figures = run.figures
    missing = [name for name in required(run) if name not in figures]
    if missing:
        faults.append(f"{run.name}: missing {', '.join(missing)}")
        return
    if not run.gates:
        faults.append(f"{run.name}: no clock gate phases")

    if figures["records_counted"] <= 0 or figures["records_completed"] <= 0:
        faults.append(f"{run.name}: no completed records")
    for name in ("records_lost", "records_duplicated", "records_corrupted"):
        if figures[name] != 0:
            faults.append(f"{run.name}: {name.removeprefix('records_')} records {figures[name]:g}")
    if run.test not in RESET_RUNS and figures["records_reset_lost"] != 0:
        faults.append(f"{run.name}: {figures['records_reset_lost']:g} records lost to resets in a run without them")

    if run.test == "stops":
        for name in ("restarts_core", "restarts_host", "adc_sleeps"):
            if figures[name] < STOPS_PER_DOMAIN:
                faults.append(f"{run.name}: {name} {figures[name]:g}, fewer than {STOPS_PER_DOMAIN}")

    for domain in DOMAINS:
        restarts = figures[f"restarts_{domain}"]
        if figures[f"first_edge_restarts_{domain}"] != restarts:
            faults.append(f"{run.name}: {figures[f'first_edge_restarts_{domain}']:g} {domain} restarts reached a "
                          f"clock edge, the bench made {restarts:g}")
        if restarts == 0:
            continue
        for name in (f"restart_{domain}_worst_aon_cycles", f"first_edge_worst_aon_cycles_{domain}"):
            if figures[name] > RESTART_LIMIT:
                faults.append(f"{run.name}: {name} {figures[name]:g} over {RESTART_LIMIT}")

    for gate, phases in run.gates.items():
        clock = GATE_CLOCKS.get(gate.split(".")[-1], GATE_CLOCK_DEFAULT)
        if phases["pulses"] == 0:
            faults.append(f"{run.name}: {gate} never pulsed")
            continue
        limit = max(half_periods[clock], phases["clock_high"], phases["clock_low"])
        for phase in ("high", "low"):
            if phases[phase] < limit - TOLERANCE_NS:
                faults.append(f"{run.name}: {gate} {phase} phase {phases[phase]:.3f} ns, under {limit:.3f} ns")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def count(value):
    return f"{value:,.0f}"


def width(value):
    return "-" if value is None else f"{value:.3f}"


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def most(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def restart_cell(run, domain, worst, best, digits):
    if run.figures.get(f"restarts_{domain}", 0) == 0:
        return "-"
    if worst not in run.figures or best not in run.figures:
        return "?"
    return f"{run.figures[worst]:.{digits}f} ({run.figures[best]:.{digits}f})"


def shortest(run, clock):
    phases = [min(phases["high"], phases["low"]) for gate, phases in run.gates.items()
              if GATE_CLOCKS.get(gate.split(".")[-1], GATE_CLOCK_DEFAULT) == clock and phases["pulses"] > 0]
    return f"{min(phases):.3f}" if phases else "-"


def output_name(pin):
    return re.sub(r"\.u_cell(_copy\d+)?/(GCLK|X)$", r"\1", pin).replace("/", ".")


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def section(title):
    return [title, "-" * len(title), ""]


def write_report(path, command, runs, half_periods, pulses, not_run, faults):
    seeds = ", ".join(sorted({run.seed for run in runs})) or "-"
    periods = ", ".join(sorted({run.period for run in runs})) or "-"
    lines = [f".. Generated by {command} (scripts/stop_report.py) and copied to runs/ by {command}-runs.",
             ".. ----------------------------------------------------------------------------",
             ".. stop_restart.rst",
             ".. Stop and restart regression results",
             ".. ----------------------------------------------------------------------------",
             "",
             "Stop and restart regression",
             "===========================",
             ""]
    lines += section("1. Runs")
    lines += paragraph(f"The stop, wake and reset runs of the sign-off bench were run with clk_core at {periods} ns "
                       f"and seed {seeds}, on the RTL and on the final netlist written from the routed database. "
                       "The netlist runs use the kit's functional cell models without delays, so they check the "
                       "logic as built and its clock gates, and say nothing of delays. Both views start from "
                       "zeros with the same seed, so they see the same stimulus. The bench matches every "
                       "result to the records that it drove. Aborted and skipped records are those that the "
                       "result status counts. Records lost to a reset are those that a reset was allowed to "
                       "drop, and open records follow the last result.")
    lines += paragraph("The records of each run are given in the following table.")
    rows = []
    for run in runs:
        rows.append([f"{run.test} {run.case}", run.view] +
                    [count(run.figures[name]) if name in run.figures else "?" for name in
                     ("records_counted", "records_completed", "records_aborted", "records_skipped", "records_lost",
                      "records_duplicated", "records_corrupted", "records_reset_lost", "records_open")])
    lines += table(["Run", "View", "Driven", "Completed", "Aborted", "Skipped", "Lost", "Duplicated", "Corrupted",
                    "Reset lost", "Open"], rows)
    lines += [""]

    lines += paragraph("Restart times are in clk_aon cycles from the stop request falling, to the first edge of the "
                       "gated clock (edge) and to the acknowledge falling (ack), given as the worst with the best "
                       "in parentheses. The request falls 1 ns after a clk_aon edge, and the acknowledge is read "
                       "at clk_aon edges. Phases are the shortest high or low time at any clock-gate output of "
                       "the domain, in ns.")
    lines += paragraph("The restarts and gated clock phases of each run are given in the following table.")
    rows = []
    for run in runs:
        figures = run.figures
        rows.append([f"{run.test} {run.case}", run.view,
                     count(figures.get("restarts_core", 0)), count(figures.get("restarts_host", 0)),
                     count(figures.get("adc_sleeps", 0)),
                     restart_cell(run, "core", "first_edge_worst_aon_cycles_core", "first_edge_best_aon_cycles_core", 2),
                     restart_cell(run, "core", "restart_core_worst_aon_cycles", "restart_core_best_aon_cycles", 0),
                     restart_cell(run, "host", "first_edge_worst_aon_cycles_host", "first_edge_best_aon_cycles_host", 2),
                     restart_cell(run, "host", "restart_host_worst_aon_cycles", "restart_host_best_aon_cycles", 0),
                     shortest(run, "clk_core"), shortest(run, "clk_host")])
    lines += table(["Run", "View", "Core stops", "Host stops", "ADC sleeps", "Core edge", "Core ack", "Host edge",
                    "Host ack", "Core phase", "Host phase"], rows)
    lines += [""]

    lines += paragraph(f"Limits: no lost, duplicated or corrupted record in any run, and no record lost to a reset "
                       f"outside the resets run. Each stops run makes at least {STOPS_PER_DOMAIN} stops of each "
                       f"gated clock and {STOPS_PER_DOMAIN} ADC sleeps. Every restart reaches its first edge and "
                       f"its acknowledge within the specification's {RESTART_LIMIT} clk_aon cycles (the design "
                       f"aims at {RESTART_AIM}). In simulation every gated phase must last at least half its "
                       f"clock's period ({half_periods['clk_core']:.3f} ns on clk_core, "
                       f"{half_periods['clk_host']:.3f} ns on clk_host), the phase of a whole pulse, and no less "
                       "than the shortest phase of the ungated clock.")

    lines += section("2. Clock gates in simulation")
    lines += paragraph("The phases were measured by copies of the bench built with a probe bound to every clock "
                       "gate, the RTL wrapper in one and the kit's clock-gate cell in the netlist, because the "
                       "sign-off bench does not reach inside the design. The RTL copy repeats the record and "
                       "restart figures of the bench exactly. The shortest phases at each gate over all runs of "
                       "each view are given in the following table.")
    lines += paragraph("In the netlist each gate stands for its cell and every copy of it that the clock tree "
                       "made, and the Cells column counts them.")
    rows = []
    for gate in sorted({rtl_gate(gate) for run in runs for gate in run.gates}):
        clock = GATE_CLOCKS.get(gate.split(".")[-1], GATE_CLOCK_DEFAULT)
        for view in VIEWS:
            cells = {name for run in runs if run.view == view for name in run.gates if rtl_gate(name) == gate}
            entries = [run.gates[name] for run in runs if run.view == view for name in run.gates
                       if rtl_gate(name) == gate]
            if not entries:
                continue
            rows.append([f"``{gate}``", view, count(len(cells)), clock,
                         f"{min(entry['high'] for entry in entries):.3f}",
                         f"{min(entry['low'] for entry in entries):.3f}",
                         f"{half_periods[clock]:.3f}",
                         count(sum(entry["pulses"] for entry in entries))])
    lines += table(["Gate", "View", "Cells", "Clock", "High (ns)", "Low (ns)", "Limit (ns)", "Pulses"], rows)
    lines += [""]

    lines += section("3. Pulse widths in the clock tree")
    if pulses:
        headers = sorted({(table_.corner, table_.header.get("mode", "?"), table_.header.get("parasitics", "?"))
                          for table_, _ in pulses})
        lines += paragraph("Pulse widths at every clock-gate and root mux output were taken from static timing of "
                           "the routed database in mode " + ", ".join(sorted({mode for _, mode, _ in headers})) +
                           ", one corner per session, with parasitics from " +
                           ", ".join(sorted({spef for _, _, spef in headers})) + ". A width at an output is its "
                           "closing edge's early arrival less its opening edge's late arrival, with the mode's "
                           "derates and without the common path credit. Its limit is the largest Liberty minimum "
                           "pulse width among the pins that the output reaches before the next gate: register and "
                           "macro clock pins, as OpenSTA checks them with the common path credit, and the low "
                           "pulse at each clock-gate cell's CLK pin, read from its Liberty table at the pin's "
                           "slew. The worst sink is the smallest margin of those register and macro checks. The SRAM "
                           "clock pins take their limits from the macros' typical view at every corner, so those "
                           "limits are estimates.")
        lines += paragraph("The widths at each output are given in the following table, where a gate's row "
                           "holds its cell and every copy of it (Cells), with the shortest widths, the largest "
                           "limits and the smallest sink margin among them.")
        rows = []
        for pulse_table, results in pulses:
            groups = {}
            for pin, result in results.items():
                groups.setdefault((result["clock"], rtl_gate(output_name(pin))), []).append(result)
            for (clock, name), members in sorted(groups.items()):
                rows.append([f"``{name}``", pulse_table.corner, clock, count(len(members)),
                             width(least(member.get("high") for member in members)),
                             width(least(member.get("low") for member in members)),
                             width(most(member["limit"]["high"] for member in members)),
                             width(most(member["limit"]["low"] for member in members)),
                             count(sum(member["sinks"] for member in members)),
                             width(least(member["worst"] for member in members))])
        lines += table(["Output", "Corner", "Clock", "Cells", "High (ns)", "Low (ns)", "High limit", "Low limit",
                        "Sinks", "Worst sink (ns)"], rows)
        lines += [""]
        lines += paragraph("The low pulse at the clock pin of each clock-gate cell is given in the following table, "
                           "with the largest slew, the shortest pulse and the largest Liberty width among a gate's "
                           "cell and its copies.")
        rows = []
        for pulse_table, _ in pulses:
            groups = {}
            for gate in pulse_table.gates:
                groups.setdefault(rtl_gate(output_name(gate["pin"].rsplit("/", 1)[0] + "/X")), []).append(gate)
            for name, members in sorted(groups.items()):
                rows.append([f"``{name}``", pulse_table.corner, count(len(members)),
                             width(most(member["slew"] for member in members)),
                             width(least(member["actual"] for member in members)),
                             width(most(member.get("required") for member in members))])
        lines += table(["Gate", "Corner", "Cells", "Slew (ns)", "Low (ns)", "Liberty (ns)"], rows)
        lines += [""]
    else:
        lines += paragraph("No pulse width table was read.")

    if not_run:
        lines += section("4. Not run")
        lines += paragraph("The following parts of the regression were not run.")
        lines += [f"* {item}" for item in not_run]
        lines += [""]

    lines += section(f"{5 if not_run else 4}. Result")
    if faults:
        lines += paragraph("The regression failed on the following items.")
        lines += [f"* {fault}" for fault in faults]
    else:
        lines += paragraph("Every run met every limit.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stop and restart regression report")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", default="make stop-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="", help="expected runs as TEST/CASE, each on the RTL and the netlist")
    parser.add_argument("--corners", default="", help="expected pulse width corners")
    parser.add_argument("--netlist", nargs="*", default=[], help="bench logs of the final netlist")
    parser.add_argument("--pulse", nargs="*", default=[], help="pulse width tables")
    parser.add_argument("--not-run", default=None, help="parts that could not be run, one a line")
    parser.add_argument("logs", nargs="*", help="bench logs of the RTL")
    args = parser.parse_args()

    faults = []
    with open(args.design) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    half_periods = {clock: clocks[clock] / 2.0 for clock in ("clk_core", "clk_host")}

    not_run = []
    if args.not_run and os.path.exists(args.not_run):
        with open(args.not_run) as handle:
            not_run = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    runs = {}
    for view, logs in (("RTL", args.logs), ("netlist", args.netlist)):
        for path in logs:
            if os.path.exists(path):
                read_log(path, view, runs, faults)
    for run in runs.values():
        check_run(run, half_periods, faults)

    # Every expected run and corner must have been made
    for item in args.runs.split():
        test, _, case = item.partition("/")
        for view in VIEWS:
            if (view, test, case) not in runs:
                not_run.append(f"{test} {case} on the {view}: no log")
    cache = {}
    pulses = []
    for path in args.pulse:
        if os.path.exists(path) and (pulse_table := read_pulse_table(path, faults)):
            pulses.append((pulse_table, check_pulse_table(pulse_table, faults, cache)))
    for corner in args.corners.split():
        if corner not in {pulse_table.corner for pulse_table, _ in pulses}:
            not_run.append(f"pulse widths at {corner}: no table")
    faults += [f"not run: {item}" for item in not_run]

    # The same gates in every run, and in the clock tree
    for view in VIEWS:
        gate_sets = {tuple(sorted(run.gates)) for run in runs.values() if run.view == view}
        if len(gate_sets) > 1:
            faults.append(f"the {view} runs saw different sets of clock gates")
    view_gates = [{rtl_gate(gate) for run in runs.values() if run.view == view for gate in run.gates}
                  for view in VIEWS]
    if all(view_gates) and view_gates[0] != view_gates[1]:
        faults.append("the RTL and netlist runs saw different sets of clock gates")
    simulated = {gate for run in runs.values() for gate in run.gates}
    for gate in ROOT_GATES:
        for run in runs.values():
            if gate not in run.gates:
                faults.append(f"{run.name}: no phases of {gate}")
    for pulse_table, results in pulses:
        timed = {output_name(pin) for pin in results}
        for name in sorted((simulated | set(ROOT_MUXES)) - timed):
            faults.append(f"{os.path.basename(pulse_table.path)}: no pulse width at {name}")
        for name in sorted(timed - simulated - set(ROOT_MUXES)):
            if simulated:
                faults.append(f"{os.path.basename(pulse_table.path)}: clock gate {name} was never simulated")

    first = {}
    for view, test, case in runs:
        first.setdefault((test, case), len(first))
    ordered = sorted(runs.values(), key=lambda run: (first[(run.test, run.case)], VIEWS.index(run.view)))
    write_report(args.out, args.command, ordered, half_periods, pulses, not_run, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"STOP REPORT {'FAIL' if faults else 'PASS'} ({len(runs)} runs, {len(pulses)} pulse width tables, "
          f"{len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
