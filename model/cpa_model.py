#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cpa_model.py
# Bit-exact reference model of the cpa block
# ----------------------------------------------------------------------------

import argparse
import math
import random
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

RECORD_LENGTH = 512
GRID_POINTS   = 256
FIRST_ENTRY   = 15
LAST_ENTRY    = 496
MAX_AVG_EXP   = 12
SUM_BITS      = 24
PHASE_BITS    = 16
TURN          = 1 << PHASE_BITS

HI = [6, 0, 3, 20, 32, 0, -65, -82, -21, 0, -170, -442, -464, 0, 690, 1023,
      690, 0, -464, -442, -170, 0, -21, -82, -65, 0, 32, 20, 3, 0, 6]
HQ = [6, 5, -3, 0, 32, 73, 65, 0, -21, 78, 170, 0, -464, -845, -690, 0,
      690, 845, 464, 0, -170, -78, 21, 0, -65, -73, -32, 0, 3, -5, -6]
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
                 1, 1, 0]

# register addresses
REG_RUN          = 0x00
REG_AVG_EXP      = 0x01
REG_AXIS_SCALE   = 0x02
REG_GRID_START   = 0x03
REG_GRID_STEP    = 0x04
REG_RECORD_EVERY = 0x05

REGISTER_WIDTH = {
    REG_RUN:          1,
    REG_AVG_EXP:      4,
    REG_AXIS_SCALE:   16,
    REG_GRID_START:   32,
    REG_GRID_STEP:    16,
    REG_RECORD_EVERY: 8,
}
REGISTER_RESET = {
    REG_RUN:          0,
    REG_AVG_EXP:      0,
    REG_AXIS_SCALE:   0x0100,
    REG_GRID_START:   0,
    REG_GRID_STEP:    0x0100,
    REG_RECORD_EVERY: 0,
}

# packet codes
PKT_NULL   = 0x0
PKT_CONFIG = 0x1
PKT_BASIS  = 0x2
OUT_RESULT = 0xA
OUT_RECORD = 0xB
RECORD_PACKET_WORDS = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(condition, text):
    if not condition:
        raise ArithmeticError(text)


# ----------------------------------------------------------------------------
# Averaging
# ----------------------------------------------------------------------------

def effective_avg_exp(register_value):
    return min(register_value & 0xF, MAX_AVG_EXP)


def accumulate(records):
    sums = list(records[0])
    for record in records[1:]:
        sums = [total + sample for total, sample in zip(sums, record)]
    check(max(sums) < 1 << SUM_BITS, "sum exceeds 24 bits")
    return sums


# ----------------------------------------------------------------------------
# Phase chain
# ----------------------------------------------------------------------------

def cordic(x_in, y_in):
    if x_in < 0:
        x, y, z = -x_in, -y_in, 0x8000
    else:
        x, y, z = x_in, y_in, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check(fits_signed(x, 21) and fits_signed(y, 21), "CORDIC exceeds 21 bits")
    return unsigned(z, PHASE_BITS)


def phase_chain(etalon_sums, avg_exp, axis_scale):
    """Etalon sums to axis; lists are indexed by entry, None outside 15..496."""
    scale = signed(axis_scale, 16)
    v = [(total >> avg_exp) - 2048 for total in etalon_sums]
    in_phase = [None] * RECORD_LENGTH
    quadrature = [None] * RECORD_LENGTH
    phase = [None] * RECORD_LENGTH
    unwrapped = [None] * RECORD_LENGTH
    axis = [None] * RECORD_LENGTH

    for j in range(FIRST_ENTRY, LAST_ENTRY + 1):
        window = v[j - 15:j + 16]
        i_sum = sum(h * w for h, w in zip(HI, window))
        q_sum = sum(h * w for h, w in zip(HQ, window))
        check(fits_signed(i_sum, 25) and fits_signed(q_sum, 25), "FIR exceeds 25 bits")
        in_phase[j] = i_sum >> 7
        quadrature[j] = q_sum >> 7
        check(fits_signed(in_phase[j], 18) and fits_signed(quadrature[j], 18),
              "FIR output exceeds 18 bits")
        phase[j] = cordic(in_phase[j], quadrature[j])

    unwrapped[FIRST_ENTRY] = 0
    for j in range(FIRST_ENTRY + 1, LAST_ENTRY + 1):
        step = signed(phase[j] - phase[j - 1], PHASE_BITS)
        unwrapped[j] = signed(unwrapped[j - 1] + step, 32)

    for j in range(FIRST_ENTRY, LAST_ENTRY + 1):
        product = unwrapped[j] * scale
        axis[j] = signed(product >> 8, 32)

    return dict(v=v, x=in_phase, y=quadrature, phase=phase, unwrapped=unwrapped,
                axis=axis)


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------

def grid_values(grid_start, grid_step):
    start = signed(grid_start, 32)
    step = unsigned(grid_step, 16)
    return [signed(start + k * step, 32) for k in range(GRID_POINTS)]


def walk(axis, gas_sums, grid):
    """Returns (values, clamp_low, clamp_high, entries advanced per grid point)."""
    values = []
    advanced = []
    low = 0
    high = 0
    j = FIRST_ENTRY
    for g in grid:
        start_entry = j
        if j == FIRST_ENTRY and g < axis[FIRST_ENTRY]:
            values.append(gas_sums[FIRST_ENTRY])
            advanced.append(0)
            low = 1
            continue
        while j < LAST_ENTRY and not (axis[j] <= g < axis[j + 1]):
            j += 1
        advanced.append(j - start_entry)
        if j == LAST_ENTRY:
            values.append(gas_sums[LAST_ENTRY])
            high = 1
            continue
        width = axis[j + 1] - axis[j]
        offset = g - axis[j]
        fraction = (offset << 16) // width
        check(0 <= fraction < 1 << 16, "fraction out of range")
        value = gas_sums[j] + (((gas_sums[j + 1] - gas_sums[j]) * fraction) >> 16)
        check(0 <= value < 1 << SUM_BITS, "interpolated value out of range")
        values.append(value)
    return values, low, high, advanced


def walk_cycles(advanced):
    """Cycle estimate at one grid point and two axis entries per cycle."""
    return sum(max(1, (count + 1) // 2) for count in advanced)


# ----------------------------------------------------------------------------
# Line fit
# ----------------------------------------------------------------------------

def line_fit(values, basis):
    results = []
    for row in basis:
        total = sum(y * signed(c, 16) for y, c in zip(values, row))
        check(fits_signed(total, 48), "fit sum exceeds 48 bits")
        results.append(unsigned(total >> 16, 32))
    return results


# ----------------------------------------------------------------------------
# One average
# ----------------------------------------------------------------------------

def process_average(records_etalon, records_gas, registers, basis):
    avg_exp = effective_avg_exp(registers[REG_AVG_EXP])
    check(len(records_etalon) == 1 << avg_exp, "record count differs from 2^AVG_EXP")
    check(len(records_gas) == 1 << avg_exp, "record count differs from 2^AVG_EXP")
    etalon_sums = accumulate(records_etalon)
    gas_sums = accumulate(records_gas)
    chain = phase_chain(etalon_sums, avg_exp, registers[REG_AXIS_SCALE])
    grid = grid_values(registers[REG_GRID_START], registers[REG_GRID_STEP])
    values, low, high, advanced = walk(chain["axis"], gas_sums, grid)
    results = line_fit(values, basis)
    return dict(etalon_sums=etalon_sums, gas_sums=gas_sums, chain=chain,
                axis=chain["axis"], grid=grid, values=values, results=results,
                clamp_low=low, clamp_high=high, advanced=advanced,
                walk_cycles=walk_cycles(advanced))


# ----------------------------------------------------------------------------
# Output packets
# ----------------------------------------------------------------------------

def status_word(skipped=0, aborted=0, clamp_low=0, clamp_high=0, packet_error=0):
    return (min(skipped, 255)
            | min(aborted, 255) << 8
            | (clamp_low & 1) << 16
            | (clamp_high & 1) << 17
            | (packet_error & 1) << 18)


def result_packet(sequence, results, status):
    words = [OUT_RESULT << 28 | len(results) << 24 | (sequence & 0xFFF)]
    words += [unsigned(r, 32) for r in results]
    words.append(status)
    return [(int(n == len(words) - 1), word) for n, word in enumerate(words)]


def record_packets(sequence, etalon_sums, gas_sums):
    beats = []
    for channel, sums in ((0, etalon_sums), (1, gas_sums)):
        for offset in range(0, RECORD_LENGTH, RECORD_PACKET_WORDS):
            header = (OUT_RECORD << 28 | channel << 27 | offset << 16
                      | (sequence & 0xFFF))
            beats.append((0, header))
            for i in range(RECORD_PACKET_WORDS):
                last = int(i == RECORD_PACKET_WORDS - 1)
                beats.append((last, sums[offset + i] & 0xFFFFFF))
    return beats


# ----------------------------------------------------------------------------
# Input packets
# ----------------------------------------------------------------------------

def config_packet(address, value):
    return [(0, PKT_CONFIG << 28 | (address & 0xFF)), (1, unsigned(value, 32))]


def basis_packet(term, row):
    beats = [(0, PKT_BASIS << 28 | (term & 0x7))]
    beats += [(0, unsigned(c, 16)) for c in row]
    beats[-1] = (1, beats[-1][1])
    return beats


def null_packet():
    return [(1, PKT_NULL << 28)]


def split_packets(beats):
    packets = []
    current = []
    for last, word in beats:
        current.append(word)
        if last:
            packets.append(current)
            current = []
    check(not current, "input ends inside a packet")
    return packets


# ----------------------------------------------------------------------------
# Block behaviour in record order
# ----------------------------------------------------------------------------

class Core:
    """Core domain after reset, fed in order; assumes the bench skips nothing."""

    def __init__(self, terms):
        self.terms = terms
        self.registers = dict(REGISTER_RESET)
        self.basis = [[0] * GRID_POINTS for _ in range(terms)]
        self.packet_error = 0
        self.sequence = 0
        self.since_output = 0
        self.etalon_records = []
        self.gas_records = []
        self.output = []
        self.averages = []

    # packets
    def apply(self, words):
        kind = words[0] >> 28
        if kind == PKT_NULL:
            return
        if kind == PKT_CONFIG:
            address = words[0] & 0xFF
            if len(words) != 2 or address not in REGISTER_WIDTH:
                self.packet_error = 1
                return
            self.registers[address] = unsigned(words[1], REGISTER_WIDTH[address])
            return
        if kind == PKT_BASIS:
            term = words[0] & 0x7
            if term >= self.terms:
                self.packet_error = 1
                return
            for k, word in enumerate(words[1:GRID_POINTS + 1]):
                self.basis[term][k] = word & 0xFFFF
            if len(words) != GRID_POINTS + 1:
                self.packet_error = 1
            return
        self.packet_error = 1

    def input(self, beats):
        check(not self.etalon_records, "packets inside an average wait for its end")
        for words in split_packets(beats):
            self.apply(words)

    # records
    def record(self, etalon, gas, skipped=0, aborted=0):
        if not self.registers[REG_RUN]:
            return None
        self.etalon_records.append(list(etalon))
        self.gas_records.append(list(gas))
        if len(self.etalon_records) < 1 << effective_avg_exp(self.registers[REG_AVG_EXP]):
            return None

        average = process_average(self.etalon_records, self.gas_records,
                                  self.registers, self.basis)
        self.etalon_records = []
        self.gas_records = []
        status = status_word(skipped, aborted, average["clamp_low"],
                             average["clamp_high"], self.packet_error)
        self.packet_error = 0
        average["sequence"] = self.sequence
        average["status"] = status
        average["result_packet"] = result_packet(self.sequence, average["results"], status)
        average["record_packets"] = []
        self.output += average["result_packet"]

        every = self.registers[REG_RECORD_EVERY]
        if every == 0:
            self.since_output = 0
        elif self.since_output + 1 >= every:
            self.since_output = 0
            average["record_packets"] = record_packets(self.sequence,
                                                       average["etalon_sums"],
                                                       average["gas_sums"])
            self.output += average["record_packets"]
        else:
            self.since_output += 1

        self.sequence = (self.sequence + 1) & 0xFFF
        self.averages.append(average)
        return average


# ----------------------------------------------------------------------------
# Physical records
# ----------------------------------------------------------------------------

def fringe_phase(i, chirp):
    """Fringe count (etalon free spectral ranges) at sample i."""
    t = i / (RECORD_LENGTH - 1)
    start = chirp["rate_start"]
    end = chirp["rate_end"]
    bow = chirp.get("bow", 0.0)
    integral = start * t + (end - start) * t * t / 2 + bow * (t * t / 2 - t ** 3 / 3)
    return chirp.get("phase", 0.0) + (RECORD_LENGTH - 1) * integral


def quantize(value):
    return max(0, min(4095, int(math.floor(value + 0.5))))


def line_center(line, chirp):
    first = fringe_phase(FIRST_ENTRY, chirp)
    last = fringe_phase(LAST_ENTRY, chirp)
    return first + line["position"] * (last - first)


def make_record(chirp, etalon, gas, generator=None, jitter=0.0):
    """One record from a chirp, an etalon and a gas cell description."""
    shift = generator.gauss(0.0, jitter) if generator and jitter else 0.0
    centers = [line_center(line, chirp) for line in gas["lines"]]
    etalon_samples = []
    gas_samples = []
    for i in range(RECORD_LENGTH):
        t = i / (RECORD_LENGTH - 1) - 0.5
        phase = fringe_phase(i, chirp) + shift

        power = 1.0 + etalon.get("ramp", 0.0) * t
        e = (etalon["dc"] + etalon["amplitude"] * math.cos(2 * math.pi * phase)) * power

        transmission = 1.0
        for line, center in zip(gas["lines"], centers):
            offset = (phase - center) / line["width"]
            transmission -= line["depth"] / (1.0 + offset * offset)
        g = gas["level"] * (1.0 + gas.get("slope", 0.0) * t) * transmission

        if generator:
            e += generator.gauss(0.0, etalon.get("noise", 0.0))
            g += generator.gauss(0.0, gas.get("noise", 0.0))
        etalon_samples.append(quantize(e))
        gas_samples.append(quantize(g))
    return etalon_samples, gas_samples


def adc_words(etalon_samples, gas_samples):
    return [e << 12 | g for e, g in zip(etalon_samples, gas_samples)]


# ----------------------------------------------------------------------------
# Grid and basis
# ----------------------------------------------------------------------------

def axis_value(phase, chirp, axis_scale):
    """Nominal axis for a fringe count; the measured phase falls for every chirp."""
    span = abs(phase - fringe_phase(FIRST_ENTRY, chirp))
    return -TURN * span * signed(axis_scale, 16) / 256


def grid_for(chirp, axis_scale, below=0.0, above=0.0):
    """GRID_START and GRID_STEP spanning the nominal axis; below/above in fringes."""
    end = axis_value(fringe_phase(LAST_ENTRY, chirp), chirp, axis_scale)
    unit = TURN * abs(signed(axis_scale, 16)) / 256
    start = -below * unit
    stop = end + above * unit
    step = int((stop - start) / (GRID_POINTS - 1))
    check(0 < step < 1 << 16, "grid step out of range")
    return unsigned(int(start), 32), step


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def baseline_terms(terms):
    return 2 if terms <= 4 else 3


def design_columns(terms, lines):
    """Unit-area dips for terms - baseline lines, then 1, x, (x^2)."""
    baseline = baseline_terms(terms)
    line_count = terms - baseline
    check(len(lines) >= line_count, "not enough lines for the basis")
    columns = []
    for center, width in lines[:line_count]:
        columns.append([-1.0 / (math.pi * width * (1.0 + ((k - center) / width) ** 2))
                        for k in range(GRID_POINTS)])
    for power in range(baseline):
        columns.append([((k - 127.5) / 128.0) ** power for k in range(GRID_POINTS)])
    return columns


def make_basis(terms, lines):
    """Pseudo-inverse rows quantized to 16 bits. lines: (center, half width) in grid points."""
    columns = design_columns(terms, lines)
    gram = [[sum(a * b for a, b in zip(ca, cb)) for cb in columns] for ca in columns]
    inverse_columns = []
    for t in range(terms):
        unit = [1.0 if r == t else 0.0 for r in range(terms)]
        inverse_columns.append(solve(gram, unit))
    inverse = [[inverse_columns[c][r] for c in range(terms)] for r in range(terms)]
    rows = []
    shifts = []
    for t in range(terms):
        real = [sum(inverse[t][s] * columns[s][k] for s in range(terms))
                for k in range(GRID_POINTS)]
        peak = max(abs(value) for value in real)
        shift = math.floor(math.log2(32767 / peak))
        scaled = [value * 2 ** shift for value in real]
        row = [int(math.floor(value + 0.5)) for value in scaled]

        # Rounding leaks the baseline level into every other term. Nudge the
        # coefficients nearest a rounding boundary so that the row sum is exact.
        target = 2 ** shift if t == terms - baseline_terms(terms) else 0
        excess = sum(row) - target
        direction = -1 if excess > 0 else 1
        order = sorted(range(GRID_POINTS),
                       key=lambda k: direction * (row[k] - scaled[k]))
        for k in order[:abs(excess)]:
            row[k] += direction
        rows.append(row)
        shifts.append(shift)
    return dict(rows=rows, shifts=shifts, columns=columns)


def result_value(word, shift):
    """Fit term in the units of its column."""
    return signed(word, 32) * 2.0 ** (16 - shift)


def grid_lines(gas, chirp, axis_scale, grid_start, grid_step):
    lines = []
    unit = TURN * abs(signed(axis_scale, 16)) / 256
    for line in gas["lines"]:
        center = axis_value(line_center(line, chirp), chirp, axis_scale)
        lines.append(((center - signed(grid_start, 32)) / grid_step,
                      line["width"] * unit / grid_step))
    return lines


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

UP_CHIRP   = dict(rate_start=0.07, rate_end=0.16, bow=0.04, phase=0.1)
DOWN_CHIRP = dict(rate_start=0.19, rate_end=0.06, bow=-0.03, phase=0.3)
ETALON     = dict(dc=2040, amplitude=1500, ramp=0.3, noise=0.0)
GAS        = dict(level=3000, slope=0.4, noise=0.0,
                  lines=[dict(position=0.30, depth=0.20, width=0.6),
                         dict(position=0.62, depth=0.12, width=0.8),
                         dict(position=0.85, depth=0.06, width=0.5),
                         dict(position=0.10, depth=0.04, width=0.7)])
AXIS_TOLERANCE = TURN // 50


def selftest(verbose=True):
    failures = []

    def report(name, passed, detail):
        if verbose:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    # axis against the known fringe count
    for name, chirp in (("up-chirp", UP_CHIRP), ("down-chirp", DOWN_CHIRP)):
        etalon, _ = make_record(chirp, ETALON, GAS)
        chain = phase_chain(etalon, 0, unsigned(-256, 16))
        origin = fringe_phase(FIRST_ENTRY, chirp)
        error = max(abs(chain["axis"][j] - TURN * abs(fringe_phase(j, chirp) - origin))
                    for j in range(FIRST_ENTRY, LAST_ENTRY + 1))
        span = chain["axis"][LAST_ENTRY] / TURN
        report(f"axis {name}", error <= AXIS_TOLERANCE,
               f"span {span:.2f} fringes, worst error {error / TURN:.4f} fringe"
               f" (limit {AXIS_TOLERANCE / TURN:.4f})")

    # axis with noise and averaging
    generator = random.Random(7)
    noisy = dict(ETALON, noise=20.0)
    records = [make_record(UP_CHIRP, noisy, GAS, generator)[0] for _ in range(4)]
    chain = phase_chain(accumulate(records), 2, unsigned(-256, 16))
    origin = fringe_phase(FIRST_ENTRY, UP_CHIRP)
    error = max(abs(chain["axis"][j] - TURN * (fringe_phase(j, UP_CHIRP) - origin))
                for j in range(FIRST_ENTRY, LAST_ENTRY + 1))
    report("axis with noise, N=4", error <= AXIS_TOLERANCE,
           f"worst error {error / TURN:.4f} fringe")

    # CORDIC against atan2
    generator = random.Random(3)
    worst = 0
    for _ in range(2000):
        x = generator.randint(-(1 << 17), (1 << 17) - 1)
        y = generator.randint(-(1 << 17), (1 << 17) - 1)
        if abs(x) + abs(y) < 1024:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * TURN
        worst = max(worst, abs(signed(cordic(x, y) - round(exact), 16)))
    report("CORDIC", worst <= 4, f"worst error {worst} LSB of 2^-16 turn")

    # walk on a straight axis
    axis = [None] * RECORD_LENGTH
    gas_sums = [None] * RECORD_LENGTH
    for j in range(FIRST_ENTRY, LAST_ENTRY + 1):
        axis[j] = 1000 * (j - FIRST_ENTRY)
        gas_sums[j] = 7 * j + 100
    grid = grid_values(unsigned(-2500, 32), 1900)
    values, low, high, advanced = walk(axis, gas_sums, grid)
    expected = []
    for g in grid:
        if g < 0:
            expected.append(gas_sums[FIRST_ENTRY])
        elif g >= axis[LAST_ENTRY]:
            expected.append(gas_sums[LAST_ENTRY])
        else:
            expected.append(100 + 7 * FIRST_ENTRY + (7 * g) // 1000)
        # the fraction is floored before the product, so allow one count
    mismatch = max(abs(a - b) for a, b in zip(values, expected))
    report("walk on a straight axis", mismatch <= 1 and low == 1 and high == 1,
           f"worst difference {mismatch}, clamps {low}/{high},"
           f" cycles {walk_cycles(advanced)}")

    # basis recovers its own columns
    for terms in range(3, 7):
        lines = [(60.0, 4.0), (150.0, 5.0), (210.0, 3.0), (30.0, 4.0)]
        basis = make_basis(terms, lines)
        truth = [4.0e5 * (t + 1) for t in range(terms - baseline_terms(terms))]
        truth += [1.0e6, -2.0e5, 3.0e4][:baseline_terms(terms)]
        values = [int(round(sum(truth[t] * basis["columns"][t][k] for t in range(terms))))
                  for k in range(GRID_POINTS)]
        words = line_fit(values, basis["rows"])
        fitted = [result_value(w, s) for w, s in zip(words, basis["shifts"])]
        error = max(abs(f - v) / abs(v) for f, v in zip(fitted, truth))
        report(f"basis K={terms}", error < 0.01, f"worst relative error {error:.5f}")

    # line areas from a physical gas record
    scale = unsigned(-256, 16)
    start, step = grid_for(UP_CHIRP, scale, below=-0.5, above=-0.5)
    lines = grid_lines(GAS, UP_CHIRP, scale, start, step)
    basis = make_basis(6, lines)
    registers = dict(REGISTER_RESET)
    registers.update({REG_AXIS_SCALE: scale, REG_GRID_START: start, REG_GRID_STEP: step})
    etalon, gas = make_record(UP_CHIRP, ETALON, GAS)
    average = process_average([etalon], [gas], registers, basis["rows"])
    worst = 0.0
    for t, line in enumerate(GAS["lines"][:6 - baseline_terms(6)]):
        center = line_center(line, UP_CHIRP)
        sample = min(range(RECORD_LENGTH), key=lambda i: abs(fringe_phase(i, UP_CHIRP) - center))
        level = GAS["level"] * (1.0 + GAS["slope"] * (sample / (RECORD_LENGTH - 1) - 0.5))
        area = math.pi * lines[t][1] * line["depth"] * level
        fitted = result_value(average["results"][t], basis["shifts"][t])
        worst = max(worst, abs(fitted / area - 1.0))
    report("line areas, K=6", worst < 0.08 and not average["clamp_low"]
           and not average["clamp_high"],
           f"worst relative error {worst:.3f}, walk cycles {average['walk_cycles']}")

    # sums and packets at full scale
    full = [[4095] * RECORD_LENGTH for _ in range(2)]
    report("24-bit sum", 4095 << MAX_AVG_EXP < 1 << SUM_BITS and accumulate(full)[0] == 8190,
           "4096 x 4095 fits")
    packet = result_packet(4097, [1, 2, 3, 4], status_word(300, 1, 1, 0, 1))
    report("result packet", len(packet) == 6 and packet[-1] == (1, 0x501FF)
           and packet[0][1] == 0xA4000001, f"{[hex(w) for _, w in packet]}")

    if failures:
        print(f"SELFTEST FAILED: {', '.join(failures)}")
        return 1
    print("SELFTEST PASSED")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def fit_terms(package=Path(__file__).resolve().parent.parent / "rtl" / "cpa_pkg.sv"):
    text = package.read_text()
    return int(re.search(r"FIT_TERMS\s*=\s*(\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser(description="cpa reference model")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
