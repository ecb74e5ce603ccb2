#!/usr/bin/env python3
"""Torpoint-ZIC reference model."""

import argparse
import sys
from pathlib import Path

BANDS = 32
MICS = 8
SEATS = 4
ZONES = 4
TAPS = 16
SLOTS = 16
GROUPS = 8
TRANSFERS = BANDS * MICS
MASK32 = (1 << 32) - 1
MU_MAX = 32
STEP_MAX = (1 << 17) - 1
TAG_ERRORS_MAX = 255

TOP_ID = 0x5A
WEIGHT_DEFAULT = 0x40000000

STATUS_OK = 0x01
STATUS_ERROR = 0x05


# Fixed-point helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat28(value):
    return saturate(value, 28)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def split_word(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def join_word(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# Beamformer

def form_beam(weight0, sample0, weight1, sample1):
    w0_re, w0_im = weight0
    x0_re, x0_im = sample0
    w1_re, w1_im = weight1
    x1_re, x1_im = sample1
    acc_re = w0_re * x0_re - w0_im * x0_im + w1_re * x1_re - w1_im * x1_im
    acc_im = w0_re * x0_im + w0_im * x0_re + w1_re * x1_im + w1_im * x1_re
    return (sat16(acc_re >> 15), sat16(acc_im >> 15))


def weight_address(seat, band, mic):
    return (seat << 6) | (band << 1) | (mic & 1)


# Energy and silent flags

def beam_energy(beam):
    return beam[0] * beam[0] + beam[1] * beam[1]


def smooth_energy(energy, accumulated):
    return (energy - (energy >> 3) + (accumulated >> 6)) & MASK32


def silent_flags(energy, silence_shift, silence_votes):
    flags = 0
    for seat in range(SEATS):
        votes = 0
        for group in range(GROUPS):
            loudest = max(energy[other][group] for other in range(SEATS) if other != seat)
            if (energy[seat][group] << silence_shift) < loudest:
                votes += 1
        if votes >= silence_votes:
            flags |= 1 << seat
    return flags


# Zone arithmetic

def reference_seats(zone):
    return [seat for seat in range(SEATS) if seat != zone]


def coefficient_operand(coefficient):
    return (coefficient[0] >> 10, coefficient[1] >> 10)


def filter_sum(operands, samples):
    acc_re = 0
    acc_im = 0
    for (a_re, a_im), (x_re, x_im) in zip(operands, samples):
        acc_re += a_re * x_re - a_im * x_im
        acc_im += a_re * x_im + a_im * x_re
    return (sat16(acc_re >> 14), sat16(acc_im >> 14))


def error_sample(own, estimate):
    return (sat16(own[0] - estimate[0]), sat16(own[1] - estimate[1]))


def reference_power(samples):
    return sum(beam_energy(sample) for sample in samples)


def smooth_power(power_state, power):
    return (power_state - (power_state >> 3) + (power >> 5)) & MASK32


def step_component(mu, error, divisor):
    quotient = min((mu * abs(error) << 19) // divisor, STEP_MAX)
    return -quotient if error < 0 else quotient


def step_gain(mu, delta, power_state, error):
    divisor = power_state + (delta << 12)
    return (step_component(mu, error[0], divisor), step_component(mu, error[1], divisor))


def update_coefficient(coefficient, gain, sample, conjugate=True):
    g_re, g_im = gain
    x_re, x_im = sample
    if not conjugate:
        x_im = -x_im
    u_re = g_re * x_re + g_im * x_im
    u_im = g_im * x_re - g_re * x_im
    return (sat28(coefficient[0] + (u_re >> 5)), sat28(coefficient[1] + (u_im >> 5)))


class Zone:
    """One zone's registers, coefficients and power normalizer."""

    def __init__(self, zone, faults=()):
        self.zone = zone
        self.references = reference_seats(zone)
        self.conjugate = "no_conjugate" not in faults
        self.mu = 8
        self.delta = 16
        self.adapt_mode = 0
        self.adapted = False
        self.clear()

    def clear(self):
        self.coefficients = [[[(0, 0)] * TAPS for _ in range(BANDS)] for _ in self.references]
        self.power = [0] * BANDS

    def write(self, address, data):
        if address == 0x02:
            self.mu = min(data, MU_MAX)
        elif address == 0x03:
            self.delta = data if data else 1
        elif address == 0x04:
            self.adapt_mode = data & 3
        else:
            return STATUS_ERROR
        return STATUS_OK

    def read(self, address):
        registers = {
            0x00: self.zone,
            0x01: 1 | (int(self.adapted) << 1),
            0x02: self.mu,
            0x03: self.delta,
            0x04: self.adapt_mode,
            0x20: 0,
        }
        if address not in registers:
            return None
        return registers[address]

    def adapting(self, flags):
        if self.adapt_mode == 0:
            return bool((flags >> self.zone) & 1)
        return self.adapt_mode == 1

    def process(self, taps, flags):
        # taps[seat][k][band] holds the beam of frame n-k
        adapting = self.adapting(flags)
        errors = []
        for band in range(BANDS):
            samples = [taps[seat][k][band] for seat in self.references for k in range(TAPS)]
            operands = [coefficient_operand(coefficient)
                        for reference in self.coefficients for coefficient in reference[band]]
            estimate = filter_sum(operands, samples)
            error = error_sample(taps[self.zone][0][band], estimate)
            errors.append(error)

            # Update power normalizer
            newest = [taps[seat][0][band] for seat in self.references]
            self.power[band] = smooth_power(self.power[band], reference_power(newest))

            # Adapt coefficients
            if not adapting:
                continue
            gain = step_gain(self.mu, self.delta, self.power[band], error)
            for index, seat in enumerate(self.references):
                row = self.coefficients[index][band]
                for k in range(TAPS):
                    row[k] = update_coefficient(row[k], gain, taps[seat][k][band], self.conjugate)
        self.adapted = adapting
        return errors, adapting


class FrameResult:
    """Outputs of one completed frame."""

    def __init__(self, number, flags, errors, adapted):
        self.number = number
        self.flags = flags
        self.errors = errors
        self.adapted = adapted


class ZicModel:
    """Transaction-level model of zic_top with its four zones."""

    def __init__(self, faults=()):
        self.zones = [Zone(zone, faults) for zone in range(ZONES)]
        self.silence_shift = 4
        self.silence_votes = 6
        self.weight_address = 0
        self.weight_data = 0
        self.weight_read_data = 0
        self.weight_read_valid = False
        self.reset()

    def reset(self):
        self.weights = [WEIGHT_DEFAULT] * (SEATS * BANDS * 2)
        self.history = [[[(0, 0)] * BANDS for _ in range(SLOTS)] for _ in range(SEATS)]
        self.energy = [[0] * GROUPS for _ in range(SEATS)]
        self.energy_sum = [0] * SEATS
        self.pending = [((0, 0), (0, 0))] * SEATS
        self.expected = 0
        self.discarding = False
        self.frame_number = 0
        self.tag_errors = 0
        self.flags = 0
        for zone in self.zones:
            zone.clear()

    # Configuration registers

    def write(self, node, address, data):
        data &= 0xFF
        if node == 0:
            return self.write_top(address, data)
        if 1 <= node <= ZONES:
            return self.zones[node - 1].write(address, data)
        return 0x00

    def write_top(self, address, data):
        if address == 0x02:
            self.silence_shift = data & 7
        elif address == 0x03:
            self.silence_votes = data & 15
        elif address == 0x10:
            self.weight_address = data
        elif 0x11 <= address <= 0x14:
            shift = 8 * (address - 0x11)
            self.weight_data = (self.weight_data & ~(0xFF << shift)) | (data << shift)
        elif address == 0x15:
            self.weight_read_valid = False
            if data == 0x01:
                self.weights[self.weight_address] = self.weight_data
            elif data == 0x02:
                self.weight_read_data = self.weights[self.weight_address]
                self.weight_read_valid = True
        else:
            return STATUS_ERROR
        return STATUS_OK

    def read(self, node, address):
        if node == 0:
            return self.read_top(address)
        if 1 <= node <= ZONES:
            return self.zones[node - 1].read(address)
        return None

    def read_top(self, address):
        registers = {
            0x00: TOP_ID,
            0x01: 1,
            0x02: self.silence_shift,
            0x03: self.silence_votes,
            0x04: self.tag_errors,
            0x07: self.flags,
            0x10: self.weight_address,
            0x15: 0,
            0x16: int(self.weight_read_valid) << 1,
            0x20: 0,
        }
        for index in range(4):
            registers[0x11 + index] = (self.weight_data >> (8 * index)) & 0xFF
            registers[0x18 + index] = (self.weight_read_data >> (8 * index)) & 0xFF
        if address not in registers:
            return None
        return registers[address]

    def weight(self, seat, band, mic):
        return split_word(self.weights[weight_address(seat, band, mic)])

    # Ingress

    def transfer(self, tag, data):
        if self.discarding:
            if tag != 0:
                return None
            self.discarding = False
        elif tag != self.expected:
            self.tag_errors = min(self.tag_errors + 1, TAG_ERRORS_MAX)
            if tag != 0:
                self.discarding = True
                self.expected = 0
                return None

        # Start frame attempt
        if tag == 0:
            self.energy_sum = [0] * SEATS

        band = tag >> 3
        mic = tag & 7
        seat = mic >> 1
        sample = split_word(data)
        self.expected = (tag + 1) & 0xFF
        if mic & 1 == 0:
            self.pending[seat] = (sample, self.weight(seat, band, mic))
        else:
            self.accept_beam(seat, band, sample)
        if tag != TRANSFERS - 1:
            return None
        return self.complete_frame()

    def accept_beam(self, seat, band, sample):
        first_sample, first_weight = self.pending[seat]
        beam = form_beam(first_weight, first_sample, self.weight(seat, band, 1), sample)
        self.history[seat][self.frame_number % SLOTS][band] = beam

        # Accumulate group energy
        self.energy_sum[seat] += beam_energy(beam)
        if band % 4 == 3:
            group = band // 4
            self.energy[seat][group] = smooth_energy(self.energy[seat][group], self.energy_sum[seat])
            self.energy_sum[seat] = 0

    def complete_frame(self):
        number = self.frame_number
        self.flags = silent_flags(self.energy, self.silence_shift, self.silence_votes)
        taps = [[self.history[seat][(number - k) % SLOTS] for k in range(TAPS)] for seat in range(SEATS)]
        errors = []
        adapted = []
        for zone in self.zones:
            zone_errors, zone_adapted = zone.process(taps, self.flags)
            errors.append(zone_errors)
            adapted.append(zone_adapted)
        self.frame_number += 1
        return FrameResult(number, self.flags, errors, adapted)

    def run(self, writes, transfers):
        for node, address, data in writes:
            self.write(node, address, data)
        results = []
        for tag, data in transfers:
            result = self.transfer(tag, data)
            if result is not None:
                results.append(result)
        return results


# Case files

def data_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def read_writes(path):
    writes = []
    for line in data_lines(path):
        node, address, data = (int(field, 16) for field in line.split())
        writes.append((node, address, data))
    return writes


def read_transfers(path):
    transfers = []
    for line in data_lines(path):
        tag, data = (int(field, 16) for field in line.split())
        transfers.append((tag, data))
    return transfers


def expected_lines(results):
    lines = []
    for zone in range(ZONES):
        for result in results:
            for band, error in enumerate(result.errors[zone]):
                lines.append(f"{zone} {band:02x} {join_word(error):08x} {result.number}")
    return lines


def flag_lines(results):
    return [f"{result.number} {result.flags:x}" for result in results]


def run_case(stem):
    model = ZicModel()
    stem = Path(stem)
    writes = read_writes(stem.with_suffix(".cfg"))
    transfers = read_transfers(stem.with_suffix(".in"))
    results = model.run(writes, transfers)
    return model, results


def compare(name, expected, actual):
    mismatches = 0
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            if mismatches < 5:
                print(f"{name} line {index + 1}: expected '{want}', model '{got}'")
            mismatches += 1
    if len(expected) != len(actual):
        print(f"{name}: {len(expected)} lines in file, {len(actual)} from the model")
        mismatches += 1
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/workload")
    parser.add_argument("--check", action="store_true", help="compare with the case's .exp and .flags")
    arguments = parser.parse_args()

    model, results = run_case(arguments.case)
    outputs = expected_lines(results)
    flags = flag_lines(results)
    if not arguments.check:
        print("\n".join(outputs))
        print(f"# frames {len(results)} tag_errors {model.tag_errors}", file=sys.stderr)
        return 0

    stem = Path(arguments.case)
    mismatches = compare(stem.name + ".exp", data_lines(stem.with_suffix(".exp")), outputs)
    mismatches += compare(stem.name + ".flags", data_lines(stem.with_suffix(".flags")), flags)
    status = "PASS" if mismatches == 0 else "FAIL"
    print(f"{status} {stem.name}: {len(results)} frames, {len(outputs)} outputs, {mismatches} mismatches")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
