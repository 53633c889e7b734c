#!/usr/bin/env python3
"""Lodos-TU model checks"""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lodos_model as lm

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_CASES = os.path.join(HERE, "..", "tests", "cases", "*.case")


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def byte(value):
    return value - 256 if value & 0x80 else value


def write_bytes(data, slice_index, mode):
    field = data >> (96 * slice_index + 16 * mode) & 0xFFFF
    return byte(field & 0xFF), byte(field >> 8)


class View:
    """What the pins show, taken from one run of the model."""

    def __init__(self, case, trace, lanes, readback=False, count=False):
        self.case = case
        self.lanes = lanes
        self.readback = readback
        self.count = count
        self.trace = trace
        self.cycles = len(trace)
        self.known = [r["out"] is not None for r in trace]
        self.first_known = self.known.index(True)

        # beats accepted, by the edge that accepts them
        self.accepted = {}
        for record in trace:
            out = record["out"]
            if out and record["w_valid"] and out["w_ready"]:
                self.accepted[record["cycle"] + 1] = record["w_data"]

        # resets as (k, j) in edges
        self.resets = []
        cycle = 0
        while cycle < self.cycles:
            if not trace[cycle]["rst_n"]:
                start = cycle
                while cycle < self.cycles and not trace[cycle]["rst_n"]:
                    cycle += 1
                self.resets.append((start + 1, cycle + 1))
            cycle += 1

        # write runs and responses on the east link
        self.runs = []
        self.responses = []
        for record in trace:
            out = record["out"]
            if not out or not out["e_valid"]:
                continue
            if out["e_kind"] == lm.EAST_RESPONSE:
                self.responses.append((record["cycle"], out["e_data"]))
                continue
            if out["e_index"] == 0:
                self.runs.append({"start": record["cycle"], "kind": out["e_kind"], "data": []})
            if self.runs:
                self.runs[-1]["data"].append(out["e_data"])

    def out(self, cycle):
        return self.trace[cycle]["out"]

    def cut_by_reset(self, cycle):
        """True when a reset's k + 1 is the last cycle before a cut."""
        return any(k + 1 == cycle for k, _ in self.resets)

    def segment(self, edge):
        """Index of the reset period that an edge belongs to."""
        index = 0
        for k, _ in self.resets:
            if edge > k:
                index += 1
        return index

    def packets(self):
        return [(edge, data) for edge, data in sorted(self.accepted.items())
                if data >> 124 not in (lm.KIND_SAMPLE, lm.KIND_ERROR)
                and not self.discarded(edge)]

    def discarded(self, edge):
        return any(edge == k + 1 for k, _ in self.resets)


def expected_status(data, final, readback=False):
    kind = data >> 124
    packet_type = data >> 120 & 0xF
    if kind != lm.KIND_PACKET:
        return lm.STATUS_UNKNOWN
    if packet_type in (lm.TYPE_STEP, lm.TYPE_FREEZE, lm.TYPE_PRESET):
        return lm.STATUS_OK
    if packet_type == lm.TYPE_READ and readback:
        return lm.STATUS_OK
    if packet_type == lm.TYPE_LEAK and final:
        shift = data & 0x1F
        return lm.STATUS_OK if shift == 0 or 10 <= shift <= 17 else lm.STATUS_RANGE
    return lm.STATUS_UNKNOWN


def preset_values(data):
    position = data >> 48 & 0x3F
    return position, lm.signed(data, 24), lm.signed(data >> 24, 24)


# checks, one a rule
def check_quiet(view, final):
    for record in view.trace:
        out = record["out"]
        if out is None:
            continue
        if not out["e_valid"]:
            expect(out["e_kind"] == 0 and out["e_index"] == 0 and out["e_data"] == 0,
                   "cycle %d: east link not zero while e_valid is low" % record["cycle"])
        elif out["e_kind"] == lm.EAST_RESPONSE:
            read = view.readback and lm.is_read(out["e_data"])
            high = lm.READ_LEAK_BIT + 5 if read else 20
            data = out["e_data"]
            if read and view.count:
                data &= ~lm.count_data(lm.COUNT_MODULO - 1)
            expect(out["e_index"] == 0 and data >> high == 0,
                   "cycle %d: response with index or high bits set" % record["cycle"])
    return "%d cycles" % view.cycles


def check_runs(view, final):
    count = 0
    for run in view.runs:
        start = run["start"]
        length = len(run["data"])
        for offset in range(length):
            out = view.out(start + offset)
            expect(out["e_kind"] == run["kind"] and out["e_index"] == offset,
                   "cycle %d: write %d of the slot from cycle %d out of order" % (start + offset, offset, start))
        if length != lm.UPDATE_CYCLES:
            expect(view.cut_by_reset(start + length - 1),
                   "slot from cycle %d has %d writes and no reset cut it" % (start, length))
        else:
            count += 1
    return "%d slots of 96 consecutive writes" % count


def check_latency(view, final):
    updates = [run for run in view.runs if run["kind"] == lm.EAST_UPDATE]
    for run in updates:
        edge = run["start"] + 1 - lm.LATENCY
        data = view.accepted.get(edge)
        expect(data is not None and data >> 124 == lm.KIND_ERROR,
               "update from cycle %d has no error beat accepted 11 edges before" % run["start"])
    if "updates" in view.case.expect:
        expect(len(updates) == view.case.expect["updates"],
               "%d update slots, expected %d" % (len(updates), view.case.expect["updates"]))
    return "%d update slots at latency 11" % len(updates)


def check_interval(view, final):
    if "interval" not in view.case.expect:
        return None
    starts = [run["start"] for run in view.runs if run["kind"] == lm.EAST_UPDATE]
    expect(len(starts) >= 2, "fewer than two update slots")
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    mean = (starts[-1] - starts[0]) / len(gaps)
    expect(all(gap == view.case.expect["interval"] for gap in gaps),
           "snapshot intervals %s" % sorted(set(gaps)))
    return "snapshot interval %.1f cycles over %d slots" % (mean, len(starts))


def check_responses(view, final):
    packets = view.packets()
    answers = [(cycle, data) for cycle, data in view.responses if data >> 12 & 0xF != lm.STATUS_ORDER]
    orders = len(view.responses) - len(answers)
    matched = 0
    waiting = list(packets)
    for cycle, data in answers:
        issued = cycle + 1 - lm.LATENCY
        # drop packets owed across a reset
        while waiting and view.segment(waiting[0][0]) < view.segment(issued):
            waiting.pop(0)
        expect(waiting, "cycle %d: response %05x with no packet owed" % (cycle, data))
        edge, packet = waiting.pop(0)
        expect(edge < issued, "cycle %d: response issued at the edge that accepted its packet" % cycle)
        tag = packet >> 112 & 0xFF
        packet_type = packet >> 120 & 0xF
        kind = packet >> 124
        status = expected_status(packet, final, view.readback)
        want = lm.response_data(tag, packet_type, status, kind)
        expect(data & 0xFFFFF == want, "cycle %d: response %05x, expected %05x" % (cycle, data & 0xFFFFF, want))
        matched += 1
    for edge, packet in waiting:
        expect(any(edge <= k for k, _ in view.resets),
               "packet accepted at edge %d never answered" % edge)
    if "responses" in view.case.expect:
        expect(matched == view.case.expect["responses"],
               "%d packet responses, expected %d" % (matched, view.case.expect["responses"]))
    if "order_errors" in view.case.expect:
        expect(orders == view.case.expect["order_errors"],
               "%d order errors, expected %d" % (orders, view.case.expect["order_errors"]))
    return "%d packets answered, %d order errors" % (matched, orders)


def check_readback(view, final):
    reads = [(cycle, data) for cycle, data in view.responses if lm.is_read(data)]
    if not view.readback:
        expect(not reads, "cycle %d: settings read answered in a revision without the readback" % reads[0][0]
               if reads else "")
        unknown = [data for _, data in view.responses if data >> 8 & 0xF == lm.TYPE_READ and data >> 16 == lm.KIND_PACKET]
        return "%d settings reads answered as unknown" % len(unknown) if unknown else None

    # fold the setting packets of the read's reset period up to the cut-off edge
    packets = view.packets()
    at_cutoff = 0
    past_cutoff = 0
    both_sides = 0
    for cycle, data in reads:
        last = cycle - lm.READ_CUTOFF
        step, freeze, leak = lm.DEFAULT_STEP, 0, 0
        sides = set()
        for edge, packet in packets:
            if view.segment(edge) != view.segment(cycle):
                continue
            packet_type = packet >> 120 & 0xF
            if packet >> 124 != lm.KIND_PACKET or packet_type not in (lm.TYPE_STEP, lm.TYPE_FREEZE, lm.TYPE_LEAK):
                continue
            if edge in (last, last + 1):
                sides.add(edge - last)
            if edge > last:
                continue
            if packet_type == lm.TYPE_STEP:
                step = packet & 0xF
            elif packet_type == lm.TYPE_FREEZE:
                freeze = packet & ((1 << 36) - 1)
            elif expected_status(packet, final) == lm.STATUS_OK:
                leak = packet & 0x1F
        at_cutoff += 0 in sides
        past_cutoff += 1 in sides
        both_sides += sides == {0, 1}
        want = lm.settings_data(step, freeze, leak)
        expect(data >> 20 & SETTINGS_MASK == want >> 20,
               "cycle %d: read K %d freeze %09x S %d, expected K %d freeze %09x S %d" % (
                   cycle, data >> lm.READ_STEP_BIT & 0xF, data >> lm.READ_FREEZE_BIT & ((1 << 36) - 1),
                   data >> lm.READ_LEAK_BIT & 0x1F, step, freeze, leak))
    if "reads" in view.case.expect:
        expect(len(reads) == view.case.expect["reads"], "%d reads, expected %d" % (len(reads), view.case.expect["reads"]))
    if "cutoff_reads" in view.case.expect:
        expect(both_sides == view.case.expect["cutoff_reads"],
               "%d reads with setting packets at the cut-off edge and the edge after it, expected %d" % (
                   both_sides, view.case.expect["cutoff_reads"]))
    if not reads:
        return None
    return "%d reads, %d with a setting packet at the cut-off edge, %d one edge later" % (len(reads), at_cutoff, past_cutoff)


SETTINGS_MASK = (1 << (lm.READ_LEAK_BIT + 5 - 20)) - 1


def check_count(view, final):
    """Each read carries the last writes of update slots sampled after the latest reset's k + 2 and before it."""
    reads = [(cycle, data) for cycle, data in view.responses if view.readback and lm.is_read(data)]
    others = [(cycle, data) for cycle, data in view.responses if not (view.readback and lm.is_read(data))]
    for cycle, data in others:
        expect(lm.count_of(data) == 0, "cycle %d: response %05x with count bits set" % (cycle, data & 0xFFFFF))
    if not view.count:
        for cycle, data in reads:
            expect(lm.count_of(data) == 0, "cycle %d: read with count bits set outside the count revision" % cycle)
        return None

    # last writes by the edge that samples them, cycle c at edge c + 1
    last_writes = [run["start"] + lm.UPDATE_CYCLES for run in view.runs
                   if run["kind"] == lm.EAST_UPDATE and len(run["data"]) == lm.UPDATE_CYCLES]
    seen = []
    adjacent_after = 0
    adjacent_before = 0
    first_writes = {run["start"] + 1 for run in view.runs if run["kind"] == lm.EAST_UPDATE}
    for cycle, data in reads:
        sampled = cycle + 1
        cleared = max([k + 2 for k, _ in view.resets if k + 2 < sampled] or [0])
        want = sum(1 for edge in last_writes if cleared < edge < sampled) % lm.COUNT_MODULO
        got = lm.count_of(data)
        expect(got == want, "cycle %d: read carries count %d, the pins give %d" % (cycle, got, want))
        seen.append(got)
        adjacent_after += sampled - 1 in last_writes
        adjacent_before += sampled + 2 in first_writes

    # reads accepted in the first cycle after a reset ends, at edge j + 4
    first_cycle = sum(1 for edge, packet in view.packets()
                      if packet >> 124 == lm.KIND_PACKET and packet >> 120 & 0xF == lm.TYPE_READ
                      and any(edge == j + 4 for _, j in view.resets))
    if "counts" in view.case.expect:
        counts = view.case.expect["counts"]
        counts = counts if isinstance(counts, list) else [counts]
        expect(seen == counts, "reads carry counts %s, expected %s" % (seen, counts))
    if "first_cycle_reads" in view.case.expect:
        expect(first_cycle == view.case.expect["first_cycle_reads"],
               "%d reads accepted at edge j + 4, expected %d" % (first_cycle, view.case.expect["first_cycle_reads"]))
    if not reads:
        return None
    return "%d reads, counts %d to %d, %d right behind a last write, %d one cycle before a first write, %d at j + 4" % (
        len(reads), min(seen), max(seen), adjacent_after, adjacent_before, first_cycle)


def owed_packets(view):
    """Packets owed at each edge, counting only what the pins show."""
    issued = {}
    for cycle, data in view.responses:
        if data >> 12 & 0xF != lm.STATUS_ORDER:
            issued[cycle + 1 - lm.LATENCY] = True
    packet_edges = {edge for edge, _ in view.packets()}
    owed = {}
    count = 0
    for edge in range(1, view.cycles + 1):
        if any(k + 1 == edge for k, _ in view.resets):
            count = 0
        if edge in packet_edges:
            count += 1
        owed[edge] = count
        if edge in issued:
            count -= 1
    return owed


def check_queue(view, final):
    owed = owed_packets(view)
    full = 0
    for record in view.trace:
        out = record["out"]
        if out is None or not out["w_ready"]:
            continue
        cycle = record["cycle"]
        expect(owed.get(cycle, 0) < lm.QUEUE_DEPTH,
               "cycle %d: w_ready high with %d responses owed" % (cycle, owed[cycle]))
    for cycle in range(view.cycles):
        if owed.get(cycle, 0) >= lm.QUEUE_DEPTH:
            full += 1
    for run in view.runs:
        if run["kind"] == lm.EAST_UPDATE:
            edge = run["start"] + 1 - lm.LATENCY
            expect(owed.get(edge - 1, 0) == 0,
                   "last beat at edge %d accepted while a response was owed" % edge)
    return "%d cycles with four responses owed" % full


def expected_preset(position, real, imag):
    data = []
    for cycle in range(lm.UPDATE_CYCLES):
        word = 0
        in_mode = cycle % 6
        for slice_index in range(lm.SLICES):
            tap = lm.slot_tap(cycle, slice_index)
            if tap == position:
                field = (lm.round_tap(real) & 0xFF) | (lm.round_tap(imag) & 0xFF) << 8
                word |= field << (96 * slice_index + 16 * in_mode)
        data.append(word)
    return data


def check_presets(view, final):
    presets = {run["start"]: run for run in view.runs if run["kind"] == lm.EAST_PRESET}
    seen = 0

    # preset right after its response
    packets = dict(view.packets())
    for cycle, data in view.responses:
        if data >> 8 & 0xF != lm.TYPE_PRESET or data >> 16 != lm.KIND_PACKET or data >> 12 & 0xF:
            continue
        if view.cut_by_reset(cycle) or any(k + 1 < cycle + 1 <= j + 12 for k, j in view.resets):
            continue
        run = presets.get(cycle + 1)
        expect(run is not None, "cycle %d: preset response not followed by its slot" % cycle)
        issued = cycle + 1 - lm.LATENCY
        edge = max(e for e in packets if e < issued and packets[e] >> 112 & 0xFF == data & 0xFF
                   and packets[e] >> 120 & 0xF == lm.TYPE_PRESET)
        want = expected_preset(*preset_values(packets[edge]))
        expect(run["data"] == want[:len(run["data"])], "preset slot from cycle %d has wrong values" % run["start"])
        seen += 1

    # default preset after every reset
    for k, j in view.resets:
        start = j + 12
        if start >= view.cycles:
            continue
        run = presets.get(start)
        expect(run is not None, "no default preset at cycle %d after the reset at edge %d" % (start, k))
        want = expected_preset(*lm.DEFAULT_PRESET)
        expect(run["data"] == want[:len(run["data"])], "default preset from cycle %d has wrong values" % start)
        seen += 1
    if "presets" in view.case.expect:
        expect(len(presets) == view.case.expect["presets"],
               "%d preset slots, expected %d" % (len(presets), view.case.expect["presets"]))
    expect(seen == len(presets), "%d preset slots, %d explained" % (len(presets), seen))
    return "%d preset slots in place" % seen


def check_reset(view, final):
    closed = 0
    for k, j in view.resets:
        for cycle in range(max(k + 1, view.first_known), min(j + 3, view.cycles)):
            expect(view.out(cycle)["w_ready"] == 0,
                   "cycle %d: w_ready high during the reset at edge %d" % (cycle, k))
        if k + 1 < view.cycles and view.trace[k + 1]["w_valid"] and k + 1 >= view.first_known:
            closed += 1
        for cycle in range(max(k + 2, view.first_known), min(j + 12, view.cycles)):
            expect(view.out(cycle)["e_valid"] == 0,
                   "cycle %d: e_valid high during the reset at edge %d" % (cycle, k))
        if j + 3 < view.cycles:
            expect(view.out(j + 3)["w_ready"] == 1,
                   "cycle %d: w_ready low after the reset at edge %d" % (j + 3, k))
        if k + 1 in view.accepted:
            expect(not any(run["start"] == k + lm.LATENCY for run in view.runs),
                   "beat at edge %d in reset started a slot" % (k + 1))
    return "%d resets, %d with a beat offered at edge k + 2" % (len(view.resets), closed)


def check_frozen(view, final):
    images = {}
    freeze = 0
    packets = view.packets()
    checked = 0
    for run in view.runs:
        start = run["start"]
        edge = start + 1 - lm.LATENCY
        if run["kind"] == lm.EAST_UPDATE:
            freeze = 0
            for accepted, packet in packets:
                if accepted >= edge:
                    break
                if view.segment(accepted) != view.segment(edge):
                    continue
                if packet >> 124 == lm.KIND_PACKET and packet >> 120 & 0xF == lm.TYPE_FREEZE:
                    freeze = packet & ((1 << 36) - 1)
        for cycle, data in enumerate(run["data"]):
            in_mode = cycle % 6
            for slice_index in range(lm.SLICES):
                tap = lm.slot_tap(cycle, slice_index)
                for out_mode in range(lm.MODES):
                    key = (out_mode, in_mode, tap)
                    value = write_bytes(data, slice_index, out_mode)
                    frozen = freeze >> (6 * out_mode + in_mode) & 1
                    if run["kind"] == lm.EAST_UPDATE and frozen and key in images:
                        expect(images[key] == value,
                               "cycle %d: frozen filter %s changed" % (start + cycle, key[:2]))
                        checked += 1
                    images[key] = value
        if len(run["data"]) != lm.UPDATE_CYCLES:
            images = {}
    return "%d frozen tap writes unchanged" % checked


def check_worked(view, final):
    if "last_write" not in view.case.expect:
        return None
    real, imag, preset_real, preset_imag = view.case.expect["last_write"]
    run = [run for run in view.runs if run["kind"] == lm.EAST_UPDATE][-1]
    for cycle, data in enumerate(run["data"]):
        in_mode = cycle % 6
        for slice_index in range(lm.SLICES):
            tap = lm.slot_tap(cycle, slice_index)
            for out_mode in range(lm.MODES):
                want = (preset_real, preset_imag) if (tap, out_mode) == (32, in_mode) else (real, imag)
                seen = write_bytes(data, slice_index, out_mode)
                expect(seen == want, "write %d slice %d mode %d: %s, worked out %s" % (cycle, slice_index, out_mode, seen, want))
    return "every tap as worked out"


CHECKS = (check_quiet, check_runs, check_latency, check_interval, check_responses,
          check_readback, check_count, check_queue, check_presets, check_reset, check_frozen, check_worked)


def main():
    parser = argparse.ArgumentParser(description="Check the Lodos-TU model against the specification's rules.")
    parser.add_argument("cases", nargs="*", help="case files, tests/cases by default")
    parser.add_argument("--perturb", choices=lm.PERTURBATIONS, help="break the model on purpose")
    parser.add_argument("--revision", choices=("base", "final", "readback", "count", "both", "all"), default="all")
    args = parser.parse_args()

    paths = args.cases or sorted(glob.glob(DEFAULT_CASES))
    revisions = {"base": ["base"], "final": ["final"], "readback": ["readback"], "count": ["count"],
                 "both": ["base", "final"], "all": ["base", "final", "readback", "count"]}[args.revision]
    passed = 0
    failed = 0
    if not paths:
        print("no cases found")
        failed += 1
    for path in paths:
        for revision in revisions:
            label = "%s %s" % (os.path.basename(path), revision)
            final = revision != "base"
            count = revision == "count"
            readback = revision in ("readback", "count")
            try:
                case = lm.read_case(path)
                trace, model = lm.run_case(case, final, args.perturb, readback=readback, count=count)
                view = View(case, trace, case.lanes or 4, readback, count)
            except (AssertionError, ValueError, OSError) as error:
                print("FAIL %s: model: %s" % (label, error))
                failed += 1
                continue
            for check in CHECKS:
                name = check.__name__[len("check_"):]
                try:
                    note = check(view, final)
                except Failure as error:
                    print("FAIL %s %s: %s" % (label, name, error))
                    failed += 1
                    continue
                if note is None:
                    continue
                print("ok   %s %s: %s" % (label, name, note))
                passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
