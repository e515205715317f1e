#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_report.py
# Insertion delay and skew per clock tree
# ------------------------------------------------------------------------------

import csv
import sys

# Specification's limits in ns. In shift mode clk_test reaches every sink
# through the domain trees, so its 3.5 ns binds the core tree too.
INSERTION = {("func", "clk_core"): 4.0}
INSERTION_DEFAULT = 3.5
SKEW = 0.6
CORE_TREE = 3.0
TREES = ("clk_core", "clk_adc", "clk_host", "clk_aon")


def read_tables(paths):
    sinks = {}
    for path in paths:
        with open(path) as handle:
            rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
            for row in rows:
                key = (row["mode"], row["tree"], row["corner"])
                sinks.setdefault(key, []).append((float(row["latency_ns"]), float(row["from_root_ns"]), row["pin"]))
    return sinks


def main(paths):
    if not paths:
        print("FAIL no sink tables given")
        return 1
    sinks = read_tables(paths)
    misses = 0
    for mode, tree, corner in sinks:
        if tree not in TREES:
            print(f"FAIL {len(sinks[(mode, tree, corner)])} sinks in {mode} at {corner} reach no known root")
            misses += 1

    print(f"{'mode':<6} {'tree':<9} {'corner':<6} {'sinks':>6} {'insertion':>10} {'from_root':>10} {'skew':>7}  result")
    modes = sorted({mode for mode, _, _ in sinks})
    corners = sorted({corner for _, _, corner in sinks})
    for mode in modes:
        for tree in TREES:
            for corner in corners:
                entries = sinks.get((mode, tree, corner), [])
                if not entries:
                    print(f"{mode:<6} {tree:<9} {corner:<6} {0:>6} {'-':>10} {'-':>10} {'-':>7}  FAIL no sinks")
                    misses += 1
                    continue
                insertion = max(entry[0] for entry in entries)
                from_root = max(entry[1] for entry in entries)
                skew = insertion - min(entry[0] for entry in entries)
                limit = INSERTION.get((mode, tree), INSERTION_DEFAULT)
                faults = []
                if insertion > limit:
                    faults.append(f"insertion over {limit}")
                if skew > SKEW:
                    faults.append(f"skew over {SKEW}")
                if tree == "clk_core" and corner == "ss" and from_root > CORE_TREE:
                    faults.append(f"core tree over {CORE_TREE}")
                misses += bool(faults)
                result = "FAIL " + ", ".join(faults) if faults else "pass"
                print(f"{mode:<6} {tree:<9} {corner:<6} {len(entries):>6} {insertion:>10.3f} {from_root:>10.3f} "
                      f"{skew:>7.3f}  {result}")

    print(f"CLOCKS {'FAIL' if misses else 'PASS'} ({misses} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
