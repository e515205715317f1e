#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_crossings.py
# Structural checks of reset inputs and FIFO halves
# ------------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
from collections import deque

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIFO_MODULE = "cpa_async_fifo"
SAMPLE_SUFFIX = "_sample"
TIED_LOW = ("test_mode", "scan_en")
CELL_LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO_LIBRARY = "sky130A/libs.ref/sky130_sram_macros/lib/{}_TT_1p8V_25C.lib"

# ==============================================================================
# Cell kinds
# ==============================================================================

# Flops: the inputs sampled at the clock edge, and the asynchronous ones
FLOPS = {
    "$dff":    (("D",), ()),
    "$dffe":   (("D", "EN"), ()),
    "$sdff":   (("D", "SRST"), ()),
    "$sdffe":  (("D", "EN", "SRST"), ()),
    "$sdffce": (("D", "EN", "SRST"), ()),
    "$adff":   (("D",), ("ARST",)),
    "$adffe":  (("D", "EN"), ("ARST",)),
    "$aldff":  (("D",), ("ALOAD", "AD")),
    "$aldffe": (("D", "EN"), ("ALOAD", "AD")),
    "$dffsr":  (("D",), ("SET", "CLR")),
    "$dffsre": (("D", "EN"), ("SET", "CLR")),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
REDUCING = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
            "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
CARRYING = {"$add", "$sub", "$neg"}
WHOLE_WORD = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
              "$shift", "$shiftx", "$lut", "$sop", "$bmux", "$demux"}
MULTIPLEXING = {"$mux", "$bwmux", "$pmux"}
IGNORED = {"$scopeinfo", "$meminit_v2", "$meminit"}

# Single-input cells that a reset may pass
PASSING = {"$not", "$pos", "$buf", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
           "$reduce_xnor", "$reduce_bool"}

# Kit cells by name without the drive strength
KIT_COMBINATIONAL = {
    "sky130_fd_sc_hd__buf":    {"X": ("A",)},
    "sky130_fd_sc_hd__clkbuf": {"X": ("A",)},
    "sky130_fd_sc_hd__inv":    {"Y": ("A",)},
    "sky130_fd_sc_hd__clkinv": {"Y": ("A",)},
    "sky130_fd_sc_hd__mux2":   {"X": ("A0", "A1", "S")},
}
KIT_SEQUENTIAL = {"sky130_fd_sc_hd__sdlclkp", "sky130_fd_sc_hd__dlclkp"}


class CheckError(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def clean_name(name):
    return name.replace("$flatten\\", "").replace("\\", "").replace("$driver$", "")


def kit_kind(cell_type):
    base = cell_type.rsplit("_", 1)[0]
    if base in KIT_COMBINATIONAL:
        return "combinational", base
    if base in KIT_SEQUENTIAL:
        return "sequential", base
    return None, base


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.macros = macros
        self.driver = {}
        self.names = {}
        self.fifos = []
        self.dependency_cache = {}

        # Bit names, fewest levels first
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                label = name if len(bits) == 1 else f"{name}[{index}]"
                key = (name.count("."), len(label), label)
                if bit not in self.names or key < self.names[bit][0]:
                    self.names[bit] = (key, label)

        # Input ports
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if not isinstance(bit, str):
                        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                        self.driver[bit] = ("port", label, index)

        # Cell outputs
        for cell_name, cell in self.cells.items():
            cell_type = cell["type"]
            if cell_type in IGNORED:
                if cell_type == "$scopeinfo" and cell["attributes"].get("module", "").split("$")[0] == FIFO_MODULE:
                    self.fifos.append(clean_name(cell_name))
                continue
            self.classify(cell_name, cell)
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {cell_name} ({cell_type}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            if bit in self.driver:
                                raise CheckError(f"net {self.name(bit)} has two drivers")
                            self.driver[bit] = (cell_name, port, index)
                elif directions.get(port) != "input":
                    raise CheckError(f"cell {cell_name} port {port} is {directions.get(port)}")
        self.fifos.sort()

    def classify(self, cell_name, cell):
        cell_type = cell["type"]
        known = (cell_type in FLOPS or cell_type in BITWISE or cell_type in REDUCING or cell_type in CARRYING
                 or cell_type in WHOLE_WORD or cell_type in MULTIPLEXING or cell_type in ("$memrd_v2", "$memwr_v2")
                 or cell_type in self.macros or kit_kind(cell_type)[0] is not None)
        if not known:
            raise CheckError(f"cell {cell_name} is of a kind the check does not know: {cell_type}")

    def name(self, bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit in self.names:
            return self.names[bit][1]
        return f"net {bit}"

    def scope_of(self, cell_name):
        clean = clean_name(cell_name)
        for fifo in self.fifos:
            if clean.startswith(fifo + "."):
                return fifo
        return None

    def register_name(self, cell_name, cell, index):
        clean = clean_name(cell_name)
        if "$" in clean.rsplit(".", 1)[-1]:
            return self.name(cell["connections"]["Q"][index])
        width = len(cell["connections"]["Q"])
        return clean if width == 1 else f"{clean}[{index}]"

    # Source of a bit that logic does not pass: (kind, label, scope)
    def source(self, bit):
        if isinstance(bit, str):
            return ("constant", f"1'b{bit}", None)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", f"undriven net {self.name(bit)}", None)
        cell_name, port, index = driver
        if cell_name == "port":
            return ("port", port, None)
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        if cell_type in FLOPS:
            return ("flop", self.register_name(cell_name, cell, index), self.scope_of(cell_name))
        if cell_type == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"]):
            memory = clean_name(cell["parameters"]["MEMID"])
            return ("flop", f"{memory} read data", self.scope_of(cell_name))
        if cell_type in self.macros or kit_kind(cell_type)[0] == "sequential":
            return ("macro", f"{clean_name(cell_name)}.{port}", self.scope_of(cell_name))
        return None

    # Input bits of the cell that drive one output bit
    def dependencies(self, bit):
        if bit in self.dependency_cache:
            return self.dependency_cache[bit]
        cell_name, port, index = self.driver[bit]
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def extended(name, position):
            bits = connections.get(name, [])
            if position < len(bits):
                return [bits[position]]
            signed = number(parameters.get(f"{name}_SIGNED", 0))
            return [bits[-1]] if signed and bits else []

        if cell_type in BITWISE:
            inputs = extended("A", index) + extended("B", index)
        elif cell_type in REDUCING:
            inputs = connections.get("A", []) + connections.get("B", []) if index == 0 else []
        elif cell_type in CARRYING:
            inputs = []
            for position in range(index + 1):
                inputs += extended("A", position) + extended("B", position)
        elif cell_type == "$mux" or cell_type == "$bwmux":
            select = connections["S"][0 if cell_type == "$mux" else index]
            if select == "0":
                inputs = [connections["A"][index]]
            elif select == "1":
                inputs = [connections["B"][index]]
            else:
                inputs = [connections["A"][index], connections["B"][index], select]
        elif cell_type == "$pmux":
            width = len(connections["A"])
            others = connections["B"][index::width]
            inputs = [connections["A"][index]] + others + connections["S"]
        elif cell_type == "$memrd_v2":
            inputs = connections["ADDR"] + connections["EN"]
        elif kit_kind(cell_type)[0] == "combinational":
            pins = KIT_COMBINATIONAL[kit_kind(cell_type)[1]].get(port)
            if pins is None:
                raise CheckError(f"cell {cell_name} output {port} is not known")
            if pins == ("A0", "A1", "S") and connections["S"][0] in ("0", "1"):
                pins = ("A0",) if connections["S"][0] == "0" else ("A1",)
            inputs = [bit for pin in pins for bit in connections[pin]]
        else:
            inputs = [input_bit for name, bits in connections.items()
                      if cell["port_directions"][name] == "input" for input_bit in bits]
        self.dependency_cache[bit] = inputs
        return inputs

    # Sources of a cone, nearest first, with the memories that it reads
    def cone(self, start):
        sources = []
        seen = set()
        queue = deque((bit, 0) for bit in start)
        while queue:
            bit, depth = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            found = self.source(bit)
            if found is not None:
                if found[0] != "constant":
                    sources.append((depth, found))
                continue
            cell_name = self.driver[bit][0]
            cell = self.cells[cell_name]
            if cell["type"] == "$memrd_v2":
                memory = clean_name(cell["parameters"]["MEMID"])
                sources.append((depth, ("memory", memory, self.scope_of(cell_name))))
            for input_bit in self.dependencies(bit):
                queue.append((input_bit, depth + 1))
        return sources


# ==============================================================================
# Rule A: one source on every asynchronous reset or set input
# ==============================================================================

def reset_findings(netlist, reset_ports):
    findings = []
    checked = 0
    for cell_name, cell in sorted(netlist.cells.items(), key=lambda item: clean_name(item[0])):
        if cell["type"] not in FLOPS:
            continue
        asynchronous = FLOPS[cell["type"]][1]
        if not asynchronous:
            continue
        connections = cell["connections"]
        register = clean_name(cell_name)
        if "AD" in asynchronous and any(not isinstance(bit, str) for bit in connections["AD"]):
            findings.append(f"FAIL {register} loads a non-constant value asynchronously")
            continue
        pins = [pin for pin in asynchronous if pin != "AD"]
        reset_bits = []
        for pin in pins:
            for bit in connections[pin]:
                if bit not in reset_bits:
                    reset_bits.append(bit)
        if "SET" in pins:
            reset_bits = [bit for bit in reset_bits if not isinstance(bit, str)] or reset_bits
        for bit in reset_bits:
            checked += 1
            problem = trace_reset(netlist, bit, reset_ports)
            if problem:
                findings.append(f"FAIL {register} reset {problem}")
                break
    return findings, checked


def trace_reset(netlist, bit, reset_ports):
    start = bit
    while True:
        found = netlist.source(bit)
        if found is not None:
            kind, label, _ = found
            if kind == "constant":
                return f"is tied to {label}"
            if kind == "undriven":
                return f"is an {label}"
            if kind == "port" and label not in reset_ports:
                return f"comes from {label}, which is not a reset port"
            if kind == "macro":
                return f"comes from {label}, which is not a flop"
            return None
        cell = netlist.cells[netlist.driver[bit][0]]
        inputs = [input_bit for input_bit in netlist.dependencies(bit) if not isinstance(input_bit, str)]
        passing = cell["type"] in PASSING and len(cell["connections"].get("A", [])) == 1
        passing = passing or cell["type"] in ("$mux", "$bwmux") or kit_kind(cell["type"])[0] == "combinational"
        if passing and len(netlist.dependencies(bit)) == 1 and len(inputs) == 1:
            bit = inputs[0]
            continue
        labels = []
        for _, (kind, label, _) in netlist.cone([start]):
            if label not in labels:
                labels.append(label)
        if len(labels) >= 2:
            shown = ", ".join(sorted(labels)[:4]) + (f" and {len(labels) - 4} more" if len(labels) > 4 else "")
            return f"depends on {shown} ({netlist.name(start)})"
        if labels:
            return f"passes logic from {labels[0]} ({netlist.name(start)})"
        return f"is constant through logic ({netlist.name(start)})"


# ==============================================================================
# Rule B: what FIFO flops and storage writes sample
# ==============================================================================

def outside_source(netlist, fifo, bits):
    nearest = None
    for depth, (kind, label, scope) in netlist.cone(bits):
        allowed = kind == "port" or (kind in ("flop", "memory") and scope == fifo)
        if not allowed and (nearest is None or (depth, label) < nearest):
            nearest = (depth, label)
    return None if nearest is None else nearest[1]


def sample_findings(netlist):
    findings = []
    flops = 0
    writes = 0
    contents = {fifo: set() for fifo in netlist.fifos}
    for cell_name, cell in sorted(netlist.cells.items(), key=lambda item: clean_name(item[0])):
        fifo = netlist.scope_of(cell_name)
        if fifo is None:
            continue
        cell_type = cell["type"]
        connections = cell["connections"]
        contents[fifo].add(cell_type)

        # Flops
        if cell_type in FLOPS:
            register = clean_name(cell_name)
            if register.rsplit(".", 1)[-1].endswith(SAMPLE_SUFFIX):
                continue
            flops += 1
            sampled = FLOPS[cell_type][0]
            shared = [bit for pin in sampled if pin != "D" and len(connections[pin]) == 1 for bit in connections[pin]]
            for index, data_bit in enumerate(connections["D"]):
                bits = [data_bit] + shared
                bits += [connections[pin][index] for pin in sampled if pin != "D" and len(connections[pin]) > 1]
                source = outside_source(netlist, fifo, bits)
                if source is not None:
                    findings.append(f"FAIL {netlist.register_name(cell_name, cell, index)} samples {source}")
                    break

        # Storage writes and synchronous reads
        elif cell_type in ("$memwr_v2", "$memrd_v2"):
            if cell_type == "$memrd_v2" and not number(cell["parameters"]["CLK_ENABLE"]):
                continue
            memory = clean_name(cell["parameters"]["MEMID"])
            writes += 1
            groups = (("enable", "EN"), ("address", "ADDR"), ("data", "DATA")) if cell_type == "$memwr_v2" \
                else (("read enable", "EN"), ("read address", "ADDR"))
            for label, pin in groups:
                for index, bit in enumerate(connections[pin]):
                    source = outside_source(netlist, fifo, [bit])
                    if source is not None:
                        findings.append(f"FAIL {memory} write {label}[{index}] samples {source}"
                                        if cell_type == "$memwr_v2" else f"FAIL {memory} {label}[{index}] samples {source}")
                        break

        elif cell_type in netlist.macros or kit_kind(cell_type)[0] == "sequential":
            raise CheckError(f"{clean_name(cell_name)} ({cell_type}) inside {fifo} is not understood")

    # A FIFO without flops or storage writes means the netlist was not read as expected
    for fifo, kinds in contents.items():
        if not kinds & set(FLOPS) or "$memwr_v2" not in kinds:
            raise CheckError(f"{fifo} has no flops or no storage write port in the netlist")
    return findings, flops, writes


# ==============================================================================
# Rule C: words that a one-sided reset can split
# ==============================================================================

# Steady-state value of a bit with one reset port asserted and the others
# released: '0', '1' or 'x'. Flops pass their asynchronous value while it is
# asserted and their D input otherwise, as after enough clock edges.
class ResetState:
    def __init__(self, netlist, reset_ports, asserted):
        self.netlist = netlist
        self.reset_ports = reset_ports
        self.asserted = asserted
        self.values = {}

    def value(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        if bit in self.values:
            return self.values[bit]
        self.values[bit] = "x"
        self.values[bit] = self.evaluate(bit)
        return self.values[bit]

    def evaluate(self, bit):
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None:
            return "x"
        cell_name, port, index = driver
        if cell_name == "port":
            if port in self.reset_ports:
                return "0" if port == self.asserted else "1"
            return "x"
        cell = netlist.cells[cell_name]
        cell_type = cell["type"]
        connections = cell["connections"]
        if cell_type in FLOPS:
            active = self.asynchronous(cell, index)
            if active[0] == "1":
                return active[1]
            if active[0] == "x":
                return "x"
            if "EN" in connections and self.value(connections["EN"][0]) != polarity(cell, "EN"):
                return "x"
            return self.value(connections["D"][index])
        values = [self.value(input_bit) for input_bit in netlist.dependencies(bit)]
        if cell_type in ("$not", "$logic_not") or kit_kind(cell_type)[1] in ("sky130_fd_sc_hd__inv",
                                                                          "sky130_fd_sc_hd__clkinv"):
            return invert(any_of(values) if cell_type == "$logic_not" else values[0])
        if cell_type in ("$pos", "$buf") or kit_kind(cell_type)[1] in ("sky130_fd_sc_hd__buf",
                                                                     "sky130_fd_sc_hd__clkbuf"):
            return values[0]
        if cell_type in ("$and", "$logic_and", "$reduce_and"):
            if cell_type == "$logic_and":
                values = [any_of(self.bits(connections["A"])), any_of(self.bits(connections["B"]))]
            return "0" if "0" in values else ("1" if all(v == "1" for v in values) else "x")
        if cell_type in ("$or", "$logic_or", "$reduce_or", "$reduce_bool"):
            return any_of(values)
        if cell_type in ("$mux", "sky130_fd_sc_hd__mux2") or kit_kind(cell_type)[1] == "sky130_fd_sc_hd__mux2":
            if len(values) == 1:
                return values[0]
            low, high, select = values
            if select == "x":
                return low if low == high else "x"
            return high if select == "1" else low
        return "x"

    def bits(self, bits):
        return [self.value(bit) for bit in bits]

    # (asserted, value) of a flop bit's asynchronous inputs
    def asynchronous(self, cell, index):
        connections = cell["connections"]
        cell_type = cell["type"]
        if "ALOAD" in connections:
            load = self.value(connections["ALOAD"][0])
            if load == "x":
                return ("x", "x")
            if load != polarity(cell, "ALOAD"):
                return ("0", None)
            return ("1", self.value(connections["AD"][index]))
        if "ARST" in connections:
            reset = self.value(connections["ARST"][0])
            if reset == "x":
                return ("x", "x")
            if reset != polarity(cell, "ARST"):
                return ("0", None)
            value = str(cell["parameters"]["ARST_VALUE"])
            return ("1", value[len(value) - 1 - index] if index < len(value) else "0")
        if "SET" in connections:
            clear = self.value(connections["CLR"][index])
            preset = self.value(connections["SET"][index])
            clear_on = clear == polarity(cell, "CLR")
            preset_on = preset == polarity(cell, "SET")
            if "x" in (clear, preset):
                return ("x", "x")
            if clear_on:
                return ("1", "0")
            return ("1", "1") if preset_on else ("0", None)
        return ("0", None)


def polarity(cell, pin):
    return "1" if number(cell["parameters"].get(f"{pin}_POLARITY", 1)) else "0"


def invert(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def any_of(values):
    return "1" if "1" in values else ("0" if all(v == "0" for v in values) else "x")


def base_name(label):
    head, _, tail = label.rpartition("[")
    return head if head and tail.endswith("]") and tail[:-1].isdigit() else label


def split_findings(netlist, reset_ports):
    # Registers by name, with their flop bits, and the storage write ports
    registers = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in FLOPS:
            for index in range(len(cell["connections"]["Q"])):
                name = base_name(netlist.register_name(cell_name, cell, index))
                registers.setdefault(name, []).append((cell_name, index))
    memories = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "$memwr_v2" or (cell["type"] == "$memrd_v2" and number(cell["parameters"]["CLK_ENABLE"])):
            memories.setdefault(clean_name(cell["parameters"]["MEMID"]), []).append(cell_name)

    findings = []
    words = 0
    for asserted in sorted(reset_ports):
        state = ResetState(netlist, reset_ports, asserted)

        # Flops that the reset clears, by output bit
        cleared = {}
        running = {}
        for cell_name, cell in netlist.cells.items():
            if cell["type"] not in FLOPS or not FLOPS[cell["type"]][1]:
                continue
            for index, bit in enumerate(cell["connections"]["Q"]):
                active = state.asynchronous(cell, index)[0]
                if active == "x":
                    register = netlist.register_name(cell_name, cell, index)
                    raise CheckError(f"the reset of {register} with {asserted} asserted alone is not decided")
                (cleared if active == "1" else running)[(cell_name, index)] = bit
        cleared_bits = {bit: key for key, bit in cleared.items()}
        if not cleared_bits:
            raise CheckError(f"{asserted} asserted alone clears no flop")

        def split_source(bits):
            nearest = None
            for depth, bit in flop_sources(netlist, bits):
                if bit in cleared_bits:
                    cell_name, index = cleared_bits[bit]
                    label = netlist.register_name(cell_name, netlist.cells[cell_name], index)
                    if nearest is None or (depth, label) < nearest:
                        nearest = (depth, label)
            return None if nearest is None else nearest[1]

        # Registers of more than one bit that the reset leaves running
        for name, members in sorted(registers.items()):
            kept = [member for member in members if member in running]
            if len(members) < 2 or not kept:
                continue
            words += 1
            bits = []
            for cell_name, index in kept:
                cell = netlist.cells[cell_name]
                sampled = FLOPS[cell["type"]][0]
                bits += [cell["connections"][pin][index if len(cell["connections"][pin]) > 1 else 0]
                         for pin in sampled]
            source = split_source(bits)
            if source is not None:
                findings.append(f"FAIL {name} ({len(members)} bits) survives {asserted} alone and samples {source}")

        # Storage, which no reset clears
        for memory, cell_names in sorted(memories.items()):
            words += 1
            bits = []
            for cell_name in cell_names:
                connections = netlist.cells[cell_name]["connections"]
                bits += [bit for pin in ("EN", "ADDR", "DATA") for bit in connections.get(pin, [])]
            source = split_source(bits)
            if source is not None:
                findings.append(f"FAIL {memory} survives {asserted} alone and samples {source}")
    return findings, words


# Flop outputs that a cone samples, nearest first
def flop_sources(netlist, start):
    found = []
    seen = set()
    queue = deque((bit, 0) for bit in start)
    while queue:
        bit, depth = queue.popleft()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        cell = netlist.cells[driver[0]]
        if cell["type"] in FLOPS:
            found.append((depth, bit))
            continue
        if netlist.source(bit) is not None:
            continue
        for input_bit in netlist.dependencies(bit):
            queue.append((input_bit, depth + 1))
    return found


# ==============================================================================
# Netlist from the RTL
# ==============================================================================

def build_netlist(out, patch):
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    files = design["files"]
    macros = set(design.get("macros", []))
    reset_ports = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets", [])}

    # Copy of the RTL, patched if asked
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, out / "rtl")
    if patch is not None:
        with open(patch) as stream:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", str(out)], stdin=stream,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            raise CheckError(f"patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
    for name in files:
        if not name.startswith("rtl/"):
            raise CheckError(f"design file {name} is not under rtl/")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    libraries = [pathlib.Path(pdk) / CELL_LIBRARY] + [pathlib.Path(pdk) / MACRO_LIBRARY.format(m) for m in sorted(macros)]
    for library in libraries:
        if not library.is_file():
            raise CheckError(f"{library} is missing")

    # Kit cells and macros are read as black boxes. The scan controls are
    # tied before flattening, since tying the port afterwards cuts it from
    # the flattened instances' copies of it.
    netlist_json = out / "netlist.json"
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [
        f"read_slang -j 1 --ignore-assertions --keep-hierarchy --top {top} " + " ".join(str(out / f) for f in files),
        f"hierarchy -top {top}",
        "proc",
        f"cd {top}",
    ]
    commands += [f"connect -set {port} 1'b0" for port in TIED_LOW]
    commands += [
        "cd ..",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist_json}",
    ]
    script = out / "netlist.ys"
    script.write_text("\n".join(commands) + "\n")
    log = out / "yosys.log"
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not netlist_json.is_file():
        lines = (log.read_text(errors="replace") if log.is_file() else run.stdout + run.stderr).splitlines()
        errors = [line.strip() for line in lines if "error" in line.lower()][:2] or lines[-2:]
        raise CheckError(f"yosys failed ({log}): " + " / ".join(errors))

    netlist = json.loads(netlist_json.read_text())
    if top not in netlist.get("modules", {}):
        raise CheckError(f"{netlist_json} has no module {top}")
    module = netlist["modules"][top]
    for port in TIED_LOW:
        if port not in module["ports"] or module["ports"][port]["bits"] != ["0"]:
            raise CheckError(f"{port} is not tied to 0 in {netlist_json}")
    return Netlist(module, macros), reset_ports


def main():
    parser = argparse.ArgumentParser(description="Reset inputs and FIFO half samples of the RTL")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of rtl/")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "reset_crossings")
    args = parser.parse_args()

    try:
        netlist, reset_ports = build_netlist(args.out.resolve(), args.patch)
        if not netlist.fifos:
            raise CheckError(f"no instance of {FIFO_MODULE} found")
        resets, reset_inputs = reset_findings(netlist, reset_ports)
        if reset_inputs == 0:
            raise CheckError("no flop with an asynchronous reset found")
        samples, flops, writes = sample_findings(netlist)
        splits, words = split_findings(netlist, reset_ports)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        print("RESET CROSSINGS FAIL (check did not run)")
        return 1

    for line in resets + samples + splits:
        print(line)
    if resets or samples or splits:
        print(f"RESET CROSSINGS FAIL ({len(resets)} reset inputs, {len(samples)} FIFO samples, "
              f"{len(splits)} split words)")
        return 1
    print(f"RESET CROSSINGS PASS ({reset_inputs} reset inputs, {len(netlist.fifos)} FIFOs with {flops} flops "
          f"and {writes} storage ports, {words} word registers under {len(reset_ports)} one-sided resets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
