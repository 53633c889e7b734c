#!/usr/bin/env python3
"""Lodos-TU reference model"""

import argparse
import os
import re
import sys

MODES = 6
SLICES = 4
TAPS = 64
UPDATE_CYCLES = 96
LATENCY = 11
QUEUE_DEPTH = 4

# A settings read shows every setting packet accepted up to edge E - 3, where the
# response is on the east pins in the cycle after edge E
READ_CUTOFF = 3

KIND_SAMPLE = 1
KIND_ERROR = 2
KIND_PACKET = 3

TYPE_STEP = 1
TYPE_FREEZE = 2
TYPE_PRESET = 3
TYPE_LEAK = 4
TYPE_READ = 5

STATUS_OK = 0
STATUS_UNKNOWN = 1
STATUS_RANGE = 2
STATUS_ORDER = 3

EAST_UPDATE = 1
EAST_PRESET = 2
EAST_RESPONSE = 3

DEFAULT_STEP = 8
DEFAULT_PRESET = (32, 1 << 22, 0)

# First bit of each setting in a settings read's e_data
READ_STEP_BIT = 20
READ_FREEZE_BIT = 24
READ_LEAK_BIT = 60

# e_data bit of each update count bit in a settings read, count revision
COUNT_BITS = (105, 128, 151, 173, 191, 192, 202, 226, 248, 271, 287, 288, 305, 326, 347, 375)
COUNT_MODULO = 1 << 16

PERTURBATIONS = ("latency", "queue", "rounding", "cutoff", "count", "closing")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def both(first, second):
    if first == 0 or second == 0:
        return 0
    if first == 1 and second == 1:
        return 1
    return None


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def quantize(error):
    return saturate((error + 4) >> 3, 5)


def round_tap(tap):
    return saturate((tap + (1 << 15)) >> 16, 8)


def sample_fields(data):
    fields = []
    for mode in range(MODES):
        real = signed(data >> (12 * mode), 6)
        imag = signed(data >> (12 * mode + 6), 6)
        fields.append((real, imag))
    return fields


def error_fields(data):
    fields = []
    for mode in range(MODES):
        real = quantize(signed(data >> (16 * mode), 8))
        imag = quantize(signed(data >> (16 * mode + 8), 8))
        fields.append((real, imag))
    return fields


def slot_tap(cycle, slice_index):
    return 16 * slice_index + 15 - cycle // 6


def response_data(tag, packet_type, status, kind):
    return tag | (packet_type << 8) | (status << 12) | (kind << 16)


def settings_data(step, freeze, leak):
    return step << READ_STEP_BIT | freeze << READ_FREEZE_BIT | leak << READ_LEAK_BIT


def count_data(count):
    data = 0
    for bit, position in enumerate(COUNT_BITS):
        data |= (count >> bit & 1) << position
    return data


def count_of(data):
    """Update count carried in a response's e_data."""
    return sum((data >> position & 1) << bit for bit, position in enumerate(COUNT_BITS))


def is_read(data):
    """True for a response that carries the settings."""
    return data >> 8 & 0xF == TYPE_READ and data >> 12 & 0xF == STATUS_OK


class Response:
    def __init__(self, accepted, tag=0, packet_type=0, status=STATUS_ORDER,
                 kind=0, preset=None):
        self.accepted = accepted
        self.tag = tag
        self.packet_type = packet_type
        self.status = status
        self.kind = kind
        self.preset = preset
        self.read = False

    def data(self):
        return response_data(self.tag, self.packet_type, self.status, self.kind)


class Framing:
    def __init__(self, lanes):
        self.lanes = lanes
        self.samples = [None] * (63 + lanes)
        self.errors = [None] * lanes
        self.clear()

    def clear(self):
        self.nsamp = 0
        self.nerr = 0
        self.discard = False
        self.last_error = False

    def start(self, data):
        self.samples[0] = sample_fields(data)
        self.nsamp = 1
        self.nerr = 0

    def drop(self):
        self.nsamp = 0
        self.nerr = 0
        self.discard = True

    def almost_complete(self):
        full = self.nsamp == 63 + self.lanes
        return not self.discard and full and self.nerr == self.lanes - 1

    def take(self, kind, data):
        """Return 'order', 'last' or None for one sample or error beat."""
        full = 63 + self.lanes
        is_error = kind == KIND_ERROR

        # discard until a sample follows an error
        if self.discard:
            if not is_error and self.last_error:
                self.discard = False
                self.last_error = False
                self.start(data)
            else:
                self.last_error = is_error
            return None
        self.last_error = is_error

        # sample beats
        if not is_error:
            if self.nerr == 0 and self.nsamp < full:
                self.samples[self.nsamp] = sample_fields(data)
                self.nsamp += 1
                return None
            if self.nerr == 0:
                self.drop()
                return "order"
            self.start(data)
            return "order"

        # error beats
        if self.nsamp < full:
            self.drop()
            return "order"
        self.errors[self.nerr] = error_fields(data)
        self.nerr += 1
        if self.nerr == self.lanes:
            self.nsamp = 0
            self.nerr = 0
            return "last"
        return None

    def snapshot(self):
        return [list(beat) for beat in self.samples], [list(beat) for beat in self.errors]


class LodosModel:
    def __init__(self, lanes=4, final=False, perturb=None, readback=False, count=False):
        if not 3 <= lanes <= 5:
            raise ValueError("LANES must be 3 to 5")
        if perturb is not None and perturb not in PERTURBATIONS:
            raise ValueError("unknown perturbation %s" % perturb)
        if readback and not final:
            raise ValueError("the readback revision is built on the final revision")
        if count and not readback:
            raise ValueError("the count revision is built on the readback revision")
        self.lanes = lanes
        self.final = final
        self.readback = readback
        self.count = count
        self.perturb = perturb
        self.latency = LATENCY + (1 if perturb == "latency" else 0)
        self.queue_depth = QUEUE_DEPTH + (1 if perturb == "queue" else 0)
        self.read_cutoff = READ_CUTOFF - (1 if perturb == "cutoff" else 0)
        self.reads = set()
        self.count_reads = set()
        self.update_count = 0
        self.count_cleared = False
        self.cycle = 0
        self.known = False
        self.reset_history = [None, None, None]
        self.w_ready = 0
        self.east = {}
        self.taps = [[[(0, 0)] * TAPS for _ in range(MODES)] for _ in range(MODES)]
        self.events = []
        self.framing = Framing(lanes)
        self.reset_state()

    # state after reset
    def reset_state(self):
        self.step = DEFAULT_STEP
        self.freeze = 0
        self.leak = 0
        self.framing.clear()
        self.queue = []
        self.busy_until = 0
        self.preset_due = None
        self.default_due = True

    def outputs(self):
        """Outputs in the current cycle, or None before the first reset has acted."""
        if not self.known:
            return None
        kind, index, data = self.east.get(self.cycle, (0, 0, 0))
        return {
            "w_ready": self.w_ready,
            "e_valid": 1 if kind else 0,
            "e_kind": kind,
            "e_index": index,
            "e_data": data,
        }

    # tap arithmetic
    def update_taps(self, samples, errors, step, freeze, leak):
        lanes = self.lanes
        for out_mode in range(MODES):
            for in_mode in range(MODES):
                if freeze >> (6 * out_mode + in_mode) & 1:
                    continue
                row = self.taps[out_mode][in_mode]
                for tap in range(TAPS):
                    grad_real = 0
                    grad_imag = 0
                    for lane in range(lanes):
                        error_real, error_imag = errors[lane][out_mode]
                        x_real, x_imag = samples[63 - tap + lane][in_mode]
                        grad_real += error_real * x_real + error_imag * x_imag
                        grad_imag += error_imag * x_real - error_real * x_imag
                    delta_real = (grad_real << 8) >> step
                    delta_imag = (grad_imag << 8) >> step
                    real, imag = row[tap]
                    new_real = real + delta_real
                    new_imag = imag + delta_imag
                    if leak:
                        new_real -= real >> leak
                        new_imag -= imag >> leak
                    row[tap] = (saturate(new_real, 24), saturate(new_imag, 24))

    def preset_taps(self, preset):
        position, real, imag = preset
        for out_mode in range(MODES):
            for in_mode in range(MODES):
                row = [(0, 0)] * TAPS
                if out_mode == in_mode:
                    row[position] = (real, imag)
                self.taps[out_mode][in_mode] = row

    def write_data(self, cycle):
        in_mode = cycle % 6
        data = 0
        for slice_index in range(SLICES):
            tap = slot_tap(cycle, slice_index)
            for out_mode in range(MODES):
                real, imag = self.taps[out_mode][in_mode][tap]
                if self.perturb == "rounding":
                    real += 1 << 15
                byte_real = round_tap(real) & 0xFF
                byte_imag = round_tap(imag) & 0xFF
                data |= (byte_real | byte_imag << 8) << (96 * slice_index + 16 * out_mode)
        return data

    def schedule(self, cycle, entry):
        if cycle in self.east:
            raise AssertionError("east link collision in cycle %d" % cycle)
        self.east[cycle] = entry

    def start_slot(self, edge, kind, preset=None):
        if kind == EAST_PRESET:
            self.preset_taps(preset)
            self.events.append(("preset", edge, preset))
        else:
            samples, errors = self.framing.snapshot()
            leak = self.leak if self.final else 0
            self.update_taps(samples, errors, self.step, self.freeze, leak)
            self.events.append(("update", edge, (self.step, self.freeze, leak)))
        first = edge + self.latency - 1
        for cycle in range(UPDATE_CYCLES):
            self.schedule(first + cycle, (kind, cycle, self.write_data(cycle)))
        self.busy_until = edge + UPDATE_CYCLES

    # packet decoding
    def decode(self, edge, data):
        kind = data >> 124 & 0xF
        packet_type = data >> 120 & 0xF
        tag = data >> 112 & 0xFF
        response = Response(edge, tag, packet_type, STATUS_UNKNOWN, kind)
        change = None
        if kind != KIND_PACKET:
            return response, change
        if packet_type == TYPE_STEP:
            response.status = STATUS_OK
            change = ("step", data & 0xF)
        elif packet_type == TYPE_FREEZE:
            response.status = STATUS_OK
            change = ("freeze", data & ((1 << 36) - 1))
        elif packet_type == TYPE_PRESET:
            response.status = STATUS_OK
            position = data >> 48 & 0x3F
            imag = signed(data >> 24, 24)
            real = signed(data, 24)
            response.preset = (position, real, imag)
        elif packet_type == TYPE_LEAK and self.final:
            shift = data & 0x1F
            if shift == 0 or 10 <= shift <= 17:
                response.status = STATUS_OK
                change = ("leak", shift)
            else:
                response.status = STATUS_RANGE
        elif packet_type == TYPE_READ and self.readback:
            response.status = STATUS_OK
            response.read = True
        return response, change

    # settings reads take the settings in force at the cut-off edge
    def fill_reads(self, edge):
        cycle = edge + self.read_cutoff
        if cycle in self.reads:
            self.reads.discard(cycle)
            kind, index, data = self.east[cycle]
            self.east[cycle] = (kind, index, data | settings_data(self.step, self.freeze, self.leak))

    # one edge of the abstract machine
    def edge(self, edge, accepted, data):
        change = None
        last_beat = False
        if accepted:
            kind = data >> 124 & 0xF
            if kind in (KIND_SAMPLE, KIND_ERROR):
                outcome = self.framing.take(kind, data)
                if outcome == "order":
                    self.queue.append(Response(edge))
                    self.events.append(("order", edge, None))
                last_beat = outcome == "last"
            else:
                response, change = self.decode(edge, data)
                self.queue.append(response)

        # sequencer
        issued = 0
        started = False
        if edge >= self.busy_until:
            if self.preset_due is not None and self.preset_due[0] == edge:
                self.start_slot(edge, EAST_PRESET, self.preset_due[1])
                started = True
            elif self.default_due:
                self.default_due = False
                self.start_slot(edge, EAST_PRESET, DEFAULT_PRESET)
                started = True
            elif self.queue and self.queue[0].accepted < edge:
                response = self.queue.pop(0)
                self.schedule(edge + self.latency - 1, (EAST_RESPONSE, 0, response.data()))
                if response.read:
                    self.reads.add(edge + self.latency - 1)
                    if self.count:
                        self.count_reads.add(edge + self.latency - 1)
                self.busy_until = edge + 1
                self.events.append(("response", edge, response))
                issued = 1
                if response.preset is not None:
                    self.preset_due = (edge + 1, response.preset)
            elif last_beat:
                self.start_slot(edge, EAST_UPDATE)
                started = True
        if last_beat and not started:
            raise AssertionError("last beat at edge %d found the sequencer busy" % edge)

        # settings change after the edge
        if change is not None:
            setattr(self, change[0], change[1])
        return issued

    def ready_rule(self, edge, issued):
        owed = len(self.queue) + issued
        if owed >= self.queue_depth:
            return 0
        if self.framing.almost_complete():
            if owed:
                return 0
            if self.busy_until > edge + 1:
                return 0
            if self.default_due:
                return 0
            if self.preset_due is not None and self.preset_due[0] == edge + 1:
                return 0
        return 1

    # The count takes the last write sampled at this edge, then the clear of a reset
    def count_edge(self, edge):
        kind, index, _ = self.east.get(edge - 1, (0, 0, 0))
        counted = (EAST_UPDATE, EAST_PRESET) if self.perturb == "count" else (EAST_UPDATE,)
        if kind in counted and index == UPDATE_CYCLES - 1:
            self.update_count = (self.update_count + 1) % COUNT_MODULO
        if self.count_cleared:
            self.update_count = 0

    # A read on the pins in this cycle carries the count of the writes sampled before it
    def fill_count(self, cycle):
        if cycle in self.count_reads:
            self.count_reads.discard(cycle)
            kind, index, data = self.east[cycle]
            self.east[cycle] = (kind, index, data | count_data(self.update_count))

    def clock(self, rst_n, w_valid, w_data):
        """Advance through the edge that ends the current cycle."""
        edge = self.cycle + 1
        accepted = bool(w_valid) and bool(self.w_ready)
        self.count_edge(edge)

        # reset registered twice and stretched one cycle
        first, second, internal = self.reset_history
        cleared_now = internal == 0
        internal = both(first, second)
        self.reset_history = [1 if rst_n else 0, first, internal]
        reset_at_edge = internal != 1

        if cleared_now and not self.known:
            self.known = True
        if reset_at_edge and cleared_now:
            self.reset_state()
            ready = 0
        else:
            issued = self.edge(edge, accepted, w_data)

            # close the link at edge k + 1, one edge before the reset clears the top's registers
            closing = reset_at_edge and self.perturb != "closing"
            ready = 0 if cleared_now or closing else self.ready_rule(edge, issued)
            if reset_at_edge:
                self.reset_state()
                self.events = [event for event in self.events if event[1] != edge]
                self.events.append(("reset", edge, None))
        if reset_at_edge:
            for cycle in [c for c in self.east if c > edge]:
                del self.east[cycle]
            self.reads = {c for c in self.reads if c <= edge}
            self.count_reads = {c for c in self.count_reads if c <= edge}
        self.count_cleared = reset_at_edge
        self.fill_reads(edge)
        self.fill_count(edge)
        self.w_ready = ready
        self.cycle = edge
        for cycle in [c for c in self.east if c < edge]:
            del self.east[cycle]


def package_lanes(rtl=None):
    """LANES as the RTL package sets it."""
    rtl = rtl or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
    with open(os.path.join(rtl, "lodos_pkg.sv")) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError("no LANES in %s/lodos_pkg.sv" % rtl)
    return int(match.group(1))


# case files
class Case:
    def __init__(self, name="case"):
        self.name = name
        self.cycles = 0
        self.lanes = None
        self.resets = []
        self.items = []
        self.expect = {}

    def rst_n(self, cycle):
        for start, length in self.resets:
            if start <= cycle < start + length:
                return 0
        return 1


def read_case(path):
    case = Case(path.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            word = words[0]
            try:
                if word == "cycles":
                    case.cycles = int(words[1])
                elif word == "lanes":
                    case.lanes = int(words[1])
                elif word == "reset":
                    case.resets.append((int(words[1]), int(words[2])))
                elif word == "beat":
                    case.items.append(("beat", int(words[1], 16)))
                elif word == "idle":
                    case.items.append(("idle", int(words[1])))
                elif word == "until":
                    case.items.append(("until", int(words[1])))
                elif word == "expect":
                    values = [int(value) for value in words[2:]]
                    case.expect[words[1]] = values[0] if len(values) == 1 else values
                else:
                    raise ValueError("unknown word %s" % word)
            except (IndexError, ValueError) as error:
                raise ValueError("%s:%d: %s" % (path, number, error))
    if case.cycles <= 0:
        raise ValueError("%s: no cycle count" % path)
    return case


class Driver:
    """Offers each beat until it is accepted, in the case's order."""

    def __init__(self, items):
        self.items = items
        self.position = 0
        self.idle_left = None

    def drive(self, cycle):
        while self.position < len(self.items):
            word, value = self.items[self.position]
            if word == "beat":
                return 1, value
            if word == "until" and cycle < value:
                return 0, 0
            if word == "idle":
                if self.idle_left is None:
                    self.idle_left = value
                if self.idle_left > 0:
                    return 0, 0
                self.idle_left = None
            self.position += 1
        return 0, 0

    def advance(self, w_valid, w_ready):
        if self.position >= len(self.items):
            return
        word = self.items[self.position][0]
        if word == "beat" and w_valid and w_ready:
            self.position += 1
        elif word == "idle":
            self.idle_left -= 1

    def done(self):
        return self.position >= len(self.items)


def run_case(case, final=False, perturb=None, lanes=None, cycles=None, readback=False, count=False):
    """Return one record a cycle: inputs, outputs (None while unknown) and the model."""
    lanes = lanes or case.lanes or 4
    model = LodosModel(lanes, final or readback or count, perturb, readback or count, count)
    driver = Driver(case.items)
    trace = []
    for cycle in range(cycles or case.cycles):
        out = model.outputs()
        w_valid, w_data = driver.drive(cycle)
        rst_n = case.rst_n(cycle)
        trace.append({"cycle": cycle, "rst_n": rst_n, "w_valid": w_valid,
                      "w_data": w_data, "out": out, "position": driver.position,
                      "stream_done": driver.done()})
        w_ready = out["w_ready"] if out else 0
        model.clock(rst_n, w_valid, w_data)
        driver.advance(w_valid, w_ready)
    return trace, model


def format_record(record):
    out = record["out"]
    if out is None:
        return "%6d %d %d x x x x x" % (record["cycle"], record["rst_n"], record["w_valid"])
    return "%6d %d %d %d %d %d %2d %096x" % (
        record["cycle"], record["rst_n"], record["w_valid"], out["w_ready"],
        out["e_valid"], out["e_kind"], out["e_index"], out["e_data"])


def main():
    parser = argparse.ArgumentParser(description="Run the Lodos-TU model on a case.")
    parser.add_argument("case", help="case file from tests/cases")
    parser.add_argument("--final", action="store_true", help="final revision with leakage")
    parser.add_argument("--readback", action="store_true", help="final revision with the settings readback")
    parser.add_argument("--count", action="store_true", help="readback revision with the update count")
    parser.add_argument("--lanes", type=int, help="override the case's lane count")
    parser.add_argument("--cycles", type=int, help="override the case's cycle count")
    parser.add_argument("--all", action="store_true", help="print idle cycles too")
    args = parser.parse_args()

    case = read_case(args.case)
    trace, model = run_case(case, args.final, lanes=args.lanes, cycles=args.cycles, readback=args.readback,
                            count=args.count)
    print("# cycle rst_n w_valid w_ready e_valid e_kind e_index e_data")
    for record in trace:
        out = record["out"]
        if args.all or out is None or out["e_valid"] or record["w_valid"] or not record["rst_n"]:
            print(format_record(record))
    for kind, edge, detail in model.events:
        print("# %s at edge %d%s" % (kind, edge, "" if detail is None else " %s" % (detail,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
