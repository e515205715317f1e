#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cut_chain.py
# Netlist copy with one scan chain cut
# ------------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from scan_shift import netlist_chains  # noqa: E402

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
flops, problem = netlist_chains(source)[2][chain]
if problem or not flops:
    sys.exit(f"cut_chain: chain {chain} in {source} is not whole ({problem})")

# The middle flop's scan input is tied low
name = flops[len(flops) // 2]
text = open(source).read()
start = re.search(r"\s(\\%s |%s)\s*\(" % (re.escape(name), re.escape(name)), text)
if not start:
    sys.exit(f"cut_chain: {name} not found in {source}")
end = text.index(";", start.end())
statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start.start():end])
if count != 1:
    sys.exit(f"cut_chain: {name} has no SCD pin")
open(target, "w").write(text[:start.start()] + statement + text[end:])
print(f"chain {chain} cut at {name}, flop {len(flops) // 2 + 1} of {len(flops)}")
