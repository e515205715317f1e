#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# netlist_sim.sh
# Bench runs on the final netlist
# ------------------------------------------------------------------------------

set -u

usage="usage: $0 --db ODB --out DIR --not-run FILE [--threads N] [--seed N] [--period NS]
       [--timeout S] --sources FILES RUN..."

threads=4
seed=1
period=12.5
timeout_s=1200
db=""
out=""
not_run=""
sources=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --db)      db=$2 ;;
    --out)     out=$2 ;;
    --not-run) not_run=$2 ;;
    --threads) threads=$2 ;;
    --seed)    seed=$2 ;;
    --period)  period=$2 ;;
    --timeout) timeout_s=$2 ;;
    --sources) sources=$2 ;;
    *)         echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
runs=("$@")
if [[ -z $db || -z $out || -z $not_run || -z $sources || ${#runs[@]} -eq 0 ]]; then
  echo "$usage" >&2
  exit 2
fi

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
netlist=$out/$(basename "${db%.odb}").v
mkdir -p "$out/logs" "$out/models"

# A step that cannot be made leaves its reason for the report
skip() {
  echo "$1" >> "$not_run"
  echo "netlist_sim: $1" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Cells without logic are left out to shorten the build
[[ -f $db ]] || skip "netlist runs: no database $db"
removed="sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*"
echo "read_db $(realpath "$db"); write_verilog -remove_cells {$removed} $(realpath -m "$netlist")" \
  | openroad -exit -no_init -threads "$threads" -log "$out/logs/netlist.log" /dev/stdin > /dev/null
[[ -s $netlist ]] || skip "netlist runs: openroad wrote no netlist, see $out/logs/netlist.log"

# ------------------------------------------------------------------------------
# Models and build
# ------------------------------------------------------------------------------

# The kit's SRAM models print every access unless VERBOSE is cleared
models=()
for macro in $(grep -o '^ *sky130_sram_[a-z0-9_]*' "$netlist" | sort -u); do
  [[ -f $srams/$macro.v ]] || skip "netlist runs: no kit model of $macro in $srams"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$srams/$macro.v" > "$out/models/$macro.v"
  models+=("$out/models/$macro.v")
done

rm -rf "$out/obj"
verilator --binary -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCPA_NETLIST \
  --x-initial unique --x-assign unique --Mdir "$out/obj" --prefix Vbench --top-module cpa_tb -o bench -Itb -Irtl \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" "$netlist" $sources \
  > "$out/logs/build.log" 2>&1
[[ -x $out/obj/bench ]] || skip "netlist runs: Verilator build failed, see $out/logs/build.log"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Same plusargs as the RTL runs, so that both see the same stimulus
status=0
pids=()
for run in "${runs[@]}"; do
  name=${run//\//_}
  test=${run%/*}
  case=${run#*/}
  (
    timeout "$timeout_s" "$out/obj/bench" "+verilator+seed+$seed" "+test=$test" "+case=$case" "+period_ns=$period" \
      > "$out/logs/$name.log" 2>&1
    code=$?
    if [[ $code -eq 124 ]]; then
      echo "$test $case on the netlist: stopped after $timeout_s s, see $out/logs/$name.log" >> "$not_run"
    fi
    exit $code
  ) &
  pids+=($!)
  while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
    wait -n
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
