#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stop_report.py
# Stop and restart regression report from bench logs
# ------------------------------------------------------------------------------

import argparse
import json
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

# Runs whose resets may drop records in progress
RESET_RUNS = ("resets",)

RECORD_FIGURES = ["records_counted", "records_completed", "records_aborted", "records_skipped", "records_lost",
                  "records_duplicated", "records_corrupted", "records_reset_lost", "records_open", "adc_sleeps"]

# ------------------------------------------------------------------------------
# Log reading
# ------------------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
RUN_LINE = re.compile(r"run (\w+), case (\w+), seed (\d+), clk_core ([\d.]+) ns")
GATE_LINE = re.compile(rf"gate (\S+) high_ns {NUMBER} low_ns {NUMBER} clock_high_ns {NUMBER} "
                       rf"clock_low_ns {NUMBER} pulses (\d+)")
RESTART_LINE = re.compile(rf"restart (core|host) (\w+) {NUMBER}")


class Run:
    def __init__(self, test, case, seed, period):
        self.test = test
        self.case = case
        self.seed = seed
        self.period = period
        self.figures = {}
        self.gates = {}
        self.logs = []

    @property
    def name(self):
        return f"{self.test} {self.case}"


def gate_name(path):
    return re.sub(r"\.u_gate_probe$", "", re.sub(r"^cpa_tb\.dut\.", "", path))


def read_log(path, runs, faults):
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
    run = runs.setdefault((test, case), Run(test, case, seed, period))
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


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def write_report(path, command, runs, half_periods, faults):
    seeds = ", ".join(sorted({run.seed for run in runs}))
    periods = ", ".join(sorted({run.period for run in runs}))
    lines = [f".. Generated by {command} (scripts/stop_report.py) and copied to runs/ by {command}-runs.",
             ".. ----------------------------------------------------------------------------",
             ".. stop_restart.rst",
             ".. Stop and restart regression results",
             ".. ----------------------------------------------------------------------------",
             "",
             "Stop and restart regression",
             "===========================",
             "",
             "1. Runs",
             "-------",
             ""]
    lines += paragraph(f"The stop, wake and reset runs of the sign-off bench were run with clk_core at {periods} ns "
                       f"and seed {seeds}. The bench matches every result to the records that it drove. Aborted "
                       "and skipped records are those that the result status counts. Records lost to a reset are "
                       "those that a reset was allowed to drop, and open records follow the last result.")
    lines += paragraph("The records of each run are given in the following table.")
    rows = []
    for run in runs:
        rows.append([run.name] + [count(run.figures[name]) if name in run.figures else "?" for name in
                                  ("records_counted", "records_completed", "records_aborted", "records_skipped",
                                   "records_lost", "records_duplicated", "records_corrupted",
                                   "records_reset_lost", "records_open")])
    lines += table(["Run", "Driven", "Completed", "Aborted", "Skipped", "Lost", "Duplicated", "Corrupted",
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
        rows.append([run.name,
                     count(figures.get("restarts_core", 0)), count(figures.get("restarts_host", 0)),
                     count(figures.get("adc_sleeps", 0)),
                     restart_cell(run, "core", "first_edge_worst_aon_cycles_core", "first_edge_best_aon_cycles_core", 2),
                     restart_cell(run, "core", "restart_core_worst_aon_cycles", "restart_core_best_aon_cycles", 0),
                     restart_cell(run, "host", "first_edge_worst_aon_cycles_host", "first_edge_best_aon_cycles_host", 2),
                     restart_cell(run, "host", "restart_host_worst_aon_cycles", "restart_host_best_aon_cycles", 0),
                     shortest(run, "clk_core"), shortest(run, "clk_host")])
    lines += table(["Run", "Core stops", "Host stops", "ADC sleeps", "Core edge", "Core ack", "Host edge",
                    "Host ack", "Core phase", "Host phase"], rows)
    lines += [""]

    lines += paragraph(f"Limits: no lost, duplicated or corrupted record in any run, and no record lost to a reset "
                       f"outside the resets run. Each stops run makes at least {STOPS_PER_DOMAIN} stops of each "
                       f"gated clock and {STOPS_PER_DOMAIN} ADC sleeps. Every restart reaches its first edge and "
                       f"its acknowledge within the specification's {RESTART_LIMIT} clk_aon cycles (the design "
                       f"aims at {RESTART_AIM}). The specification names no pulse width of its own, so every gated "
                       f"phase must last at least half its clock's period ({half_periods['clk_core']:.3f} ns on "
                       f"clk_core, {half_periods['clk_host']:.3f} ns on clk_host), the phase of a whole pulse, and "
                       "no less than the shortest phase of the ungated clock.")

    lines += ["2. Clock gates", "--------------", ""]
    lines += paragraph("The phases were measured by a copy of the bench built with a probe bound to every clock "
                       "gate, because the sign-off bench does not reach inside the design. The copy repeats the "
                       "record and restart figures of the bench exactly. The shortest phases at each gate over "
                       "all runs are given in the following table.")
    gates = sorted({gate for run in runs for gate in run.gates})
    rows = []
    for gate in gates:
        entries = [run.gates[gate] for run in runs if gate in run.gates]
        clock = GATE_CLOCKS.get(gate.split(".")[-1], GATE_CLOCK_DEFAULT)
        rows.append([f"``{gate}``", clock,
                     f"{min(entry['high'] for entry in entries):.3f}",
                     f"{min(entry['low'] for entry in entries):.3f}",
                     f"{half_periods[clock]:.3f}",
                     count(sum(entry["pulses"] for entry in entries))])
    lines += table(["Gate", "Clock", "High (ns)", "Low (ns)", "Limit (ns)", "Pulses"], rows)
    lines += [""]

    lines += ["3. Result", "---------", ""]
    if faults:
        lines += paragraph("The regression failed on the following items.")
        lines += [f"* {fault}" for fault in faults]
    else:
        lines += paragraph("Every run met every limit. The figures come from RTL simulation with ideal clocks, so "
                           "the phases show that every gate passes whole pulses, and they say nothing of pulse "
                           "widths in the clock tree.")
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
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    faults = []
    with open(args.design) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    half_periods = {clock: clocks[clock] / 2.0 for clock in ("clk_core", "clk_host")}

    runs = {}
    for path in args.logs:
        read_log(path, runs, faults)
    for run in runs.values():
        check_run(run, half_periods, faults)
    gate_sets = {tuple(sorted(run.gates)) for run in runs.values()}
    if len(gate_sets) > 1:
        faults.append("the runs saw different sets of clock gates")
    for gate in ("u_core_root_gate", "u_host_root_gate"):
        for run in runs.values():
            if gate not in run.gates:
                faults.append(f"{run.name}: no phases of {gate}")

    write_report(args.out, args.command, list(runs.values()), half_periods, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"STOP REPORT {'FAIL' if faults else 'PASS'} ({len(runs)} runs, {len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
