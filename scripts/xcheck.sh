#!/bin/bash
# ------------------------------------------------------------------------------
# xcheck.sh
# Four-state reset check of the RTL in Icarus
# ------------------------------------------------------------------------------
# Usage: scripts/xcheck.sh [PATCH]   (a patch is applied to a copy, which must fail)

set -euo pipefail

out=build/xcheck
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if [ $# -gt 0 ]; then
  patch -s -d "$out" -p1 < "$1"
fi

# Run-time copies of the SRAM models without their access printing, which
# Icarus cannot elaborate
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/\$display(.*);/;/' \
    "$srams/$macro.v" > "$out/$macro.v"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=("$out/rtl/cpa_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$file" = "$out/rtl/cpa_pkg.sv" ] || rtl+=("$file")
done

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s cpa_xcheck_tb -o "$out/xcheck.vvp" \
  tb/cpa_xcheck_tb.sv "${rtl[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$out"/sky130_sram_*.v 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS$" "$out/xcheck.log"
