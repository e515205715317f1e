#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_report.py
# Reset timing and reset trees by domain, mode and corner
# ------------------------------------------------------------------------------

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
DOMAINS = ("core", "adc", "host", "aon")
CHECKS = ("recovery", "removal")

TITLE = re.compile(r"^# reset timing, mode (\S+), corner (\S+), parasitics (\S+)$")
CHECK_HEADER = ["mode", "corner", "domain", "check", "pins", "timed", "untimed", "worst_ns", "failing"]
TREE_HEADER = ["mode", "corner", "domain", "pins", "delay_min_ns", "delay_max_ns", "slew_ns"]
UNTIMED_HEADER = ["check", "domain", "pin", "reason"]
TREE_SECTION = "# reset trees by domain"
UNTIMED_SECTION = "# untimed pins"


# Rows under each heading, up to the next blank line
def split_sections(lines):
    sections = {}
    heading = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            heading = None
        elif line.startswith("#") and heading is None:
            heading = TITLE.sub("# reset timing", line)
            sections.setdefault(heading, [])
        elif heading is not None:
            sections[heading].append((number, line))
    return sections


def section_rows(sections, heading, header, name, faults):
    if heading not in sections:
        faults.append(f"{name} has no '{heading}' section")
        return None
    rows = sections[heading]
    if not rows or rows[0][1].split() != header:
        faults.append(f"{name} has no column header under '{heading}'")
        return None
    return rows[1:]


def read_report(path, checks, trees, untimed, faults):
    name = path.rsplit("/", 1)[-1]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append(f"{name} unreadable: {error.strerror}")
        return

    # Free comments may stand above the session's own title
    titles = [TITLE.match(line) for line in lines if TITLE.match(line)]
    if len(titles) != 1:
        faults.append(f"{name} has {len(titles)} title lines")
        return
    mode, corner, parasitics = titles[0].groups()
    if (mode, corner) in untimed:
        faults.append(f"{name} repeats {mode} at {corner}")
        return
    sections = split_sections(lines[lines.index(titles[0].group(0)):])

    # Recovery and removal by domain
    pins_of = {}
    rows = section_rows(sections, "# reset timing", CHECK_HEADER, name, faults)
    for number, line in rows or []:
        fields = line.split()
        try:
            if len(fields) != len(CHECK_HEADER) or fields[:2] != [mode, corner] \
                    or fields[2] not in DOMAINS or fields[3] not in CHECKS:
                raise ValueError
            pins, timed, untimed_count = (int(field) for field in fields[4:7])
            worst = None if fields[7] == "-" else float(fields[7])
            failing = int(fields[8])
        except ValueError:
            faults.append(f"{name} line {number} unparsed: {line.strip()}")
            continue
        domain, check = fields[2], fields[3]
        if pins == 0 or timed == 0 or worst is None or pins != timed + untimed_count \
                or not 0 <= failing <= timed:
            faults.append(f"{name} line {number} inconsistent counts: {line.strip()}")
            continue
        if (worst < 0) != (failing > 0):
            faults.append(f"{name} line {number} slack and failing count disagree: {line.strip()}")
            continue
        if (mode, corner, domain, check) in checks:
            faults.append(f"{name} repeats {domain} {check}")
            continue
        if pins_of.setdefault(domain, pins) != pins:
            faults.append(f"{name} line {number} gives {domain} {pins} pins, not {pins_of[domain]}")
            continue
        checks[(mode, corner, domain, check)] = (parasitics, pins, timed, untimed_count, worst, failing)
    for domain in DOMAINS:
        for check in CHECKS:
            if rows is not None and (mode, corner, domain, check) not in checks:
                faults.append(f"{name} has no {domain} {check} row")

    # Tree delay and transition by domain
    rows = section_rows(sections, TREE_SECTION, TREE_HEADER, name, faults)
    for number, line in rows or []:
        fields = line.split()
        try:
            if len(fields) != len(TREE_HEADER) or fields[:2] != [mode, corner] or fields[2] not in DOMAINS:
                raise ValueError
            pins = int(fields[3])
            low, high, slew = (float(field) for field in fields[4:7])
        except ValueError:
            faults.append(f"{name} line {number} unparsed: {line.strip()}")
            continue
        domain = fields[2]
        if (mode, corner, domain) in trees:
            faults.append(f"{name} repeats the {domain} tree")
            continue
        if pins != pins_of.get(domain, pins):
            faults.append(f"{name} line {number} measures the {domain} tree at {pins} of {pins_of[domain]} pins")
            continue
        if not 0 <= low <= high or slew <= 0:
            faults.append(f"{name} line {number} inconsistent tree figures: {line.strip()}")
            continue
        trees[(mode, corner, domain)] = (pins, low, high, slew)
    for domain in DOMAINS:
        if rows is not None and (mode, corner, domain) not in trees:
            faults.append(f"{name} has no {domain} tree row")

    # Every untimed pin is listed with its reason
    listed = {}
    entries = []
    rows = section_rows(sections, UNTIMED_SECTION, UNTIMED_HEADER, name, faults)
    for number, line in rows or []:
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[0] not in CHECKS or fields[1] not in DOMAINS:
            faults.append(f"{name} line {number} unparsed: {line.strip()}")
            continue
        listed[(fields[1], fields[0])] = listed.get((fields[1], fields[0]), 0) + 1
        entries.append(tuple(fields))
    if rows is not None:
        for domain in DOMAINS:
            for check in CHECKS:
                row = checks.get((mode, corner, domain, check))
                if row and row[3] != listed.get((domain, check), 0):
                    faults.append(f"{name} lists {listed.get((domain, check), 0)} untimed {domain} {check} "
                                  f"pins for a count of {row[3]}")
    untimed[(mode, corner)] = entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    checks = {}
    trees = {}
    untimed = {}
    faults = []
    if not arguments.reports:
        faults.append("no session reports given")
    for path in arguments.reports:
        read_report(path, checks, trees, untimed, faults)
    expected = {(m, c) for m in MODES for c in CORNERS}
    for mode, corner in sorted(set(untimed) - expected):
        faults.append(f"unexpected session for {mode} at {corner}")

    # Recovery and removal
    table = [f"{'mode':<6} {'corner':<6} {'domain':<6} {'check':<9} {'parasitics':<16} {'pins':>6} {'timed':>6} "
             f"{'untimed':>7} {'worst_ns':>9} {'failing':>7}"]
    failing_pins = 0
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS:
                for check in CHECKS:
                    if (mode, corner, domain, check) not in checks:
                        faults.append(f"no {domain} {check} result for {mode} at {corner}")
                        table.append(f"{mode:<6} {corner:<6} {domain:<6} {check:<9} {'-':<16} {'-':>6} {'-':>6} "
                                     f"{'-':>7} {'-':>9} {'-':>7}")
                        continue
                    parasitics, pins, timed, untimed_count, worst, failing = checks[(mode, corner, domain, check)]
                    failing_pins += failing
                    table.append(f"{mode:<6} {corner:<6} {domain:<6} {check:<9} {parasitics:<16} {pins:>6} "
                                 f"{timed:>6} {untimed_count:>7} {worst:>9.3f} {failing:>7}")

    # One netlist stands behind every session
    for domain in DOMAINS:
        counts = sorted({row[1] for key, row in checks.items() if key[2] == domain})
        if len(counts) > 1:
            faults.append(f"{domain} pin counts differ between sessions: {', '.join(map(str, counts))}")

    # Reset trees
    table += ["", f"{'mode':<6} {'corner':<6} {'domain':<6} {'pins':>6} {'delay_min_ns':>13} {'delay_max_ns':>13} "
                  f"{'slew_ns':>8}"]
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS:
                if (mode, corner, domain) not in trees:
                    faults.append(f"no {domain} tree result for {mode} at {corner}")
                    table.append(f"{mode:<6} {corner:<6} {domain:<6} {'-':>6} {'-':>13} {'-':>13} {'-':>8}")
                    continue
                pins, low, high, slew = trees[(mode, corner, domain)]
                table.append(f"{mode:<6} {corner:<6} {domain:<6} {pins:>6} {low:>13.3f} {high:>13.3f} {slew:>8.3f}")

    # Untimed pins, with the corners where each is untimed
    corners_of = {}
    for (mode, corner), entries in untimed.items():
        for check, domain, pin, reason in entries:
            corners_of.setdefault((mode, check, domain, pin, reason), []).append(corner)
    width = max([len(key[3]) for key in corners_of] + [len("pin")])
    table += ["", f"{'mode':<6} {'check':<9} {'domain':<6} {'corners':<7} {'pin':<{width}}  reason"]
    order = {name: index for index, name in enumerate(MODES + CHECKS + DOMAINS)}
    for key in sorted(corners_of, key=lambda key: (order.get(key[0], 9), order.get(key[1], 9),
                                                    order.get(key[2], 9), key[3])):
        mode, check, domain, pin, reason = key
        corners = ",".join(sorted(corners_of[key], key=lambda corner: CORNERS.index(corner)
                                  if corner in CORNERS else 9))
        table.append(f"{mode:<6} {check:<9} {domain:<6} {corners:<7} {pin:<{width}}  {reason}")
    if not corners_of:
        table.append("none")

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
