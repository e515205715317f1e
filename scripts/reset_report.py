#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_report.py
# Recovery and removal table by mode and corner
# ------------------------------------------------------------------------------

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("recovery", "removal")

TITLE = re.compile(r"^# reset timing, mode (\S+), corner (\S+), parasitics (\S+)$")
HEADER = ["mode", "corner", "check", "pins", "timed", "untimed", "worst_ns", "failing"]


def read_report(path, rows, faults):
    name = path.rsplit("/", 1)[-1]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append(f"{name} unreadable: {error.strerror}")
        return

    # Free comments may stand above the session's own title
    index = 0
    while index < len(lines) and lines[index].startswith("#") and not TITLE.match(lines[index]):
        index += 1
    title = TITLE.match(lines[index]) if index < len(lines) else None
    if not title:
        faults.append(f"{name} has no title line")
        return
    mode, corner, parasitics = title.groups()
    if index + 1 >= len(lines) or lines[index + 1].split() != HEADER:
        faults.append(f"{name} has no column header")
        return

    found = set()
    for number, line in enumerate(lines[index + 2:], index + 3):
        if not line.strip():
            break
        fields = line.split()
        try:
            if len(fields) != len(HEADER) or fields[:2] != [mode, corner] or fields[2] not in CHECKS:
                raise ValueError
            pins, timed, untimed = (int(field) for field in fields[3:6])
            worst = float(fields[6])
            failing = int(fields[7])
        except ValueError:
            faults.append(f"{name} line {number} unparsed: {line.strip()}")
            continue
        check = fields[2]
        if pins == 0 or timed == 0 or pins != timed + untimed or not 0 <= failing <= timed:
            faults.append(f"{name} line {number} inconsistent counts: {line.strip()}")
            continue
        if (worst < 0) != (failing > 0):
            faults.append(f"{name} line {number} slack and failing count disagree: {line.strip()}")
            continue
        if (mode, corner, check) in rows:
            faults.append(f"{name} repeats {mode} {corner} {check}")
            continue
        rows[(mode, corner, check)] = (parasitics, pins, timed, untimed, worst, failing)
        found.add(check)
    for check in CHECKS:
        if check not in found:
            faults.append(f"{name} has no {check} row")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    rows = {}
    faults = []
    if not arguments.reports:
        faults.append("no session reports given")
    for path in arguments.reports:
        read_report(path, rows, faults)

    table = [f"{'mode':<6} {'corner':<6} {'check':<9} {'parasitics':<16} {'pins':>6} {'timed':>6} "
             f"{'untimed':>7} {'worst_ns':>9} {'failing':>7}"]
    failing_pins = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                if (mode, corner, check) not in rows:
                    faults.append(f"no {check} result for {mode} at {corner}")
                    table.append(f"{mode:<6} {corner:<6} {check:<9} {'-':<16} {'-':>6} {'-':>6} {'-':>7} "
                                 f"{'-':>9} {'-':>7}")
                    continue
                parasitics, pins, timed, untimed, worst, failing = rows[(mode, corner, check)]
                failing_pins += failing
                table.append(f"{mode:<6} {corner:<6} {check:<9} {parasitics:<16} {pins:>6} {timed:>6} "
                             f"{untimed:>7} {worst:>9.3f} {failing:>7}")
    for key in sorted(set(rows) - {(m, c, k) for m in MODES for c in CORNERS for k in CHECKS}):
        faults.append(f"unexpected result for {' '.join(key)}")

    lines = table + [f"FAIL {fault}" for fault in faults]
    if faults:
        lines.append(f"RESET FAIL ({len(faults)} read faults, {failing_pins} failing pins)")
    elif failing_pins:
        lines.append(f"RESET FAIL ({failing_pins} failing pins)")
    else:
        lines.append("RESET PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if faults or failing_pins else 0


if __name__ == "__main__":
    sys.exit(main())
