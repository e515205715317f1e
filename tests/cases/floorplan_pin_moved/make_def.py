#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_def.py
# Placed DEF with adc_trigger moved east
# ------------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die_right = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1))


def move(match):
    pin = match.group(0)
    return re.sub(r"\+ PLACED \( (-?\d+) (-?\d+) \) \S+", "+ PLACED ( %d \\2 ) W" % die_right, pin)


moved, count = re.subn(r"- adc_trigger \+.*?;", move, text, flags=re.S)
if count != 1:
    sys.exit("make_def: adc_trigger not found in " + source)
open(target, "w").write(moved)
