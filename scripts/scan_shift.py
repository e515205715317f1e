#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of every chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHAINS = 11
PERIOD_NS = 40
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+_\d+$")
PLAIN_STORAGE = re.compile(r"^sky130_fd_sc_hd__(e?df\w+|dl[xr]\w+)_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}

# Port levels in shift mode
HELD = {"test_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_adc_n": 1, "rst_host_n": 1, "rst_aon_n": 1}


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+cpa\s*\((.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module cpa in {path}")

    ports = []
    instances = []
    assigns = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output"):
            width = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            size = abs(int(width.group(3)) - int(width.group(4))) + 1 if width.group(2) else 0
            ports.append((width.group(1), width.group(5), size))
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
        elif head and head not in ("wire", "inout") and "(" in statement:
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", found.group(3), re.S):
                pins[pin] = net.strip()
            instances.append((found.group(1), net_name(found.group(2)), pins))
    return ports, instances, assigns


# Follows scan_out back to scan_in through flops' SCD pins and buffers
def trace_chain(chain, drivers, assigns):
    net = f"scan_out[{chain}]"
    flops = []
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return flops, f"loop at {net}"
        seen.add(net)
        sources = drivers.get(net, []) + ([assigns[net]] if net in assigns else [])
        if re.match(r"\d*'[bh]", net):
            return flops, f"tied to {net}"
        if len(sources) != 1:
            return flops, f"{net} has {len(sources)} drivers"
        if net in assigns:
            net = assigns[net]
            continue
        master, name, pins, pin = sources[0]
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(name)
            net = net_name(pins.get("SCD", ""))
        elif (BUFFER.match(master) and pin == "X") or (INVERTER.match(master) and pin == "Y"):
            net = net_name(pins.get("A", ""))
        else:
            return flops, f"passes through {master} {name} pin {pin}"
    return flops[::-1], ""


def netlist_chains(path):
    ports, instances, assigns = read_netlist(path)
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers.setdefault(net_name(net), []).append((master, name, pins, pin))
    return ports, instances, [trace_chain(chain, drivers, assigns) for chain in range(CHAINS)]


def chain_domains(scan_tcl):
    domains = {}
    text = open(scan_tcl).read()
    ports = re.search(r"set scan_ports \{(.*)\}\s*$", text, re.M)
    for domain, chains in re.findall(r"(\w+) \{([\d ]+)\}", ports.group(1) if ports else ""):
        for chain in chains.split():
            domains[int(chain)] = domain
    return domains


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def prbs7(seed, count):
    state = seed & 0x7F or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


# A 1 after the flush marks the start. The walking bits sit in a different
# cycle on each chain, so that a short between two chains shows.
def pattern(chain):
    walking_one = [int(cycle == chain) for cycle in range(16)]
    walking_zero = [int(cycle != chain) for cycle in range(16)]
    return [1] + walking_one + walking_zero + prbs7(chain * 11 + 5, 127)


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def sram_stub(master, pins):
    declarations = []
    outputs = []
    for pin, net in sorted(pins.items()):
        width = net.count(",") + 1 if net.startswith("{") else 1
        direction = "output" if pin in OUTPUT_PINS else "input"
        declarations.append(f"  {direction} [{width - 1}:0] {pin};")
        if direction == "output":
            outputs.append(f"  assign {pin} = {width}'d0;")
    return "\n".join([f"module {master} ({', '.join(sorted(pins))});"] + declarations + outputs + ["endmodule", ""])


def testbench(ports, cycles):
    lines = ["`timescale 1ns / 1ps", "module cpa_scan_tb;"]
    connections = []
    for direction, name, size in ports:
        vector = f"[{size - 1}:0] " if size else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        else:
            lines.append(f"  reg {vector}{name} = {HELD.get(name, 0)};")
        connections.append(f".{name}({name})")
    half = PERIOD_NS // 2
    lines += [
        f"  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        f"  cpa dut ({', '.join(connections)});",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    log = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        '      $fdisplay(log, "%b", scan_out);',
        "      scan_in = stimulus[cycle];",
        f"      #{half} clk_test = 1;",
        f"      #{half} clk_test = 0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--scan-tcl", default="flow/scan.tcl")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Chains in the netlist
    try:
        ports, instances, traced = netlist_chains(args.netlist)
        domains = chain_domains(args.scan_tcl)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SCAN FAIL")
        return 1
    traced = [(len(flops), problem) for flops, problem in traced]
    for chain in sorted(set(range(CHAINS)) - set(domains)):
        failures.append(f"chain {chain} has no domain in {args.scan_tcl}")
    scan_flops = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    plain = [master for master, _, _ in instances if PLAIN_STORAGE.match(master)]
    longest = max([flops for flops, problem in traced if not problem] or [scan_flops])

    # Stimulus with a flush of zeros, the pattern, and a drain
    flush = longest + 16
    streams = [[0] * flush + pattern(chain) for chain in range(CHAINS)]
    cycles = max(len(stream) for stream in streams) + longest + 16
    streams = [stream + [0] * (cycles - len(stream)) for stream in streams]
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # SRAM macros are in no chain, so stubs with quiet outputs stand in
    stubs = {}
    for master, _, pins in instances:
        if master.startswith("sky130_sram_") and master not in stubs:
            stubs[master] = sram_stub(master, pins)
    with open(os.path.join(args.out, "cpa_scan_tb.v"), "w") as handle:
        handle.write(testbench(ports, cycles) + "\n".join(stubs.values()))

    # Simulation
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "cpa_scan_tb",
                       "-o", "scan.vvp", "cpa_scan_tb.v", os.path.abspath(args.netlist),
                       f"{CELLS}/primitives.v", f"{CELLS}/sky130_fd_sc_hd.v"]
    outputs = []
    try:
        for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "scan.vvp"], "simulate.log")):
            with open(os.path.join(args.out, log), "w") as handle:
                status = subprocess.run(command, cwd=args.out, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            if status:
                failures.append(f"{command[0]} exited with {status}, see {os.path.join(args.out, log)}")
                break
        else:
            outputs = [line.strip() for line in open(os.path.join(args.out, "scan_out.txt"))]
    except subprocess.TimeoutExpired:
        failures.append(f"simulation stopped after {args.timeout} s")
    except OSError as error:
        failures.append(f"simulation not run: {error}")
    if not failures and len(outputs) != cycles:
        failures.append(f"simulation wrote {len(outputs)} of {cycles} cycles")
        outputs = []

    # Length and pattern of each chain
    print(f"{'chain':<7}{'domain':<10}{'netlist':>9}{'shifted':>9}  result")
    for chain in range(CHAINS):
        flops, problem = traced[chain]
        seen = [line[CHAINS - 1 - chain] for line in outputs] if outputs else []
        problems = [f"netlist chain broken {flops} flops before scan_out, {problem}"] if problem else []
        shifted = None
        if not seen:
            problems.append("not simulated")
        elif any(bit not in "01" for bit in seen[flush:]):
            cycle = flush + [bit in "01" for bit in seen[flush:]].index(False)
            problems.append(f"unknown at scan_out in cycle {cycle}")
        elif "1" not in seen:
            problems.append("pattern never seen at scan_out")
        else:
            shifted = seen.index("1") - flush
            stream = streams[chain]
            errors = [cycle for cycle in range(max(shifted, 0), cycles) if seen[cycle] != str(stream[cycle - shifted])]
            if errors:
                problems.append(f"{len(errors)} bits differ, first in cycle {errors[0]}")
            if not problem and shifted != flops:
                problems.append(f"shift length {shifted} against {flops} flops")
        result = "FAIL " + ", ".join(problems) if problems else "pass"
        if problems:
            failures.append(f"chain {chain} {result[5:]}")
        shown = "-" if shifted is None else shifted
        print(f"{chain:<7}{domains.get(chain, '?'):<10}{flops:>9}{shown:>9}  {result}")

    # Every flop in a chain
    chained = sum(flops for flops, _ in traced)
    print(f"scan flops {scan_flops}, in chains {chained}, plain flops and latches {len(plain)}")
    if chained != scan_flops:
        failures.append(f"{scan_flops - chained} scan flops outside every chain")
    if plain:
        kinds = sorted(set(plain))
        failures.append(f"{len(plain)} flops or latches without scan ({', '.join(kinds)})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
