#!/usr/bin/env python3
"""Write the directed testbench cases into tests/cases/."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.cde_model import (  # noqa: E402
    ADDRESS_DROPPED_READS, ADDRESS_DROPPED_UPDATES, ADDRESS_INTERVAL, ADDRESS_SLICES,
    ADDRESS_SLICE_COUNTERS, CdeModel, read_beat, reserved_beat, update_beat, write_beat,
)
from model.hexfile import egress_line, stimulus_line, write_lines  # noqa: E402
from model.message import BEAT_BYTES, HEADER_BYTES, MESSAGE_LIMIT, PACKET_BYTES, encode_message  # noqa: E402
from model.receiver import Receiver  # noqa: E402

N_SLICES = 6
SPACING = 40
READ_SPACING = 24
TICK_MARGIN = 8
DRAIN_MARGIN = 40
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

BID = 0
ASK = 1
PRICE = 1
QUANTITY = 2
COUNT = 4
FLAGS = 8
ALL_FIELDS = 0xF


def instrument(slice_number, index):
    return index * N_SLICES + slice_number


class Timeline:
    def __init__(self):
        self.lines = []
        self.ticks = []
        self.updates = []

    @property
    def cycle(self):
        return len(self.lines)

    def put(self, word, gap=0):
        if word >> 126 == 0:
            self.updates.append(self.cycle)
        self.lines.append((1, word))
        self.wait(gap)

    def wait(self, cycles):
        self.lines += [(0, 0)] * cycles

    def wait_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError("timeline already at cycle %d, asked for %d" % (self.cycle, cycle))
        self.wait(cycle - self.cycle)

    def set_interval(self, channel, cycles):
        self.put(write_beat(ADDRESS_INTERVAL + channel, cycles))
        start = self.cycle - 1
        self.ticks = [start + 3 + k * cycles for k in range(64)]
        return self.ticks[1:]

    def check_ticks(self):
        # An update merges three edges after it is accepted, and the scan latches on the tick edge.
        # The edge of the interval write itself is kept clear too, in case a design ticks on the restart.
        for update in self.updates:
            for tick in self.ticks:
                if abs(update + 3 - tick) < TICK_MARGIN:
                    raise ValueError("update at cycle %d is too close to the scan at edge %d" % (update, tick))


# Values with a chosen zig-zag stop-bit length when published against zero

def positive_value(length, width):
    if width == 16:
        return {1: 1, 2: 100, 3: 10000}[length]
    return {1: 1, 2: 100, 3: 10000, 4: 1 << 20, 5: 1 << 27}[length]


def filler_update(number, length):
    """One bid update whose first publish is a message of exactly `length` bytes."""
    remaining = length - 2
    price = min(5, remaining)
    remaining -= price
    quantity = min(5, remaining)
    remaining -= quantity
    count = min(3, remaining)
    remaining -= count
    present = PRICE
    values = [positive_value(price, 32), 0, 0, 0]
    if quantity:
        present |= QUANTITY
        values[1] = positive_value(quantity, 32)
    if count:
        present |= COUNT
        values[2] = positive_value(count, 16)
    if remaining:
        present |= FLAGS
        values[3] = 0x5A
    return update_beat(number, BID, present, *values)


def full_range_updates(number, variant):
    bid = [(0x80000000, 0x7FFFFFFF, 0x8000, 0xFF),
           (0x7FFFFFFF, 0x80000000, 0x7FFF, 0x01),
           (0x10000000, 0xF0000000, 0x4000, 0x80),
           (0xEFFFFFFF, 0x10000000, 0xC000, 0x3C)][variant % 4]
    ask = [(0xC0000000, 0x10000000, 0x4000, 0x01),
           (0x80000000, 0x7FFFFFFF, 0xBFFF, 0xFE),
           (0xF0000000, 0x0FFFFFFF, 0x8000, 0x7F),
           (0x3FFFFFFF, 0xC0000001, 0x3FFF, 0xC3)][variant % 4]
    return [update_beat(number, BID, ALL_FIELDS, *bid), update_beat(number, ASK, ALL_FIELDS, *ask)]


# Cases

def fields_case(side):
    timeline = Timeline()
    timeline.wait(4)
    base = 1 if side == BID else 2
    first = [
        (PRICE, (100, 0, 0, 0)),
        (QUANTITY, (0, 0xFFFFFFFF, 0, 0)),
        (COUNT, (0, 0, 0x2000, 0)),
        (FLAGS, (0, 0, 0, 0xA5)),
        (PRICE, (0x0FFFFFFF, 0, 0, 0)),
        (QUANTITY, (0, 0x00100000, 0, 0)),
        (COUNT, (0, 0, 0xFFC0, 0)),
        (PRICE, (0x80000000, 0, 0, 0)),
    ]
    second = [
        (PRICE, (40, 0, 0, 0)),
        (QUANTITY, (0, 0x0FFFFFFF, 0, 0)),
        (COUNT, (0, 0, 0x1FFF, 0)),
        (FLAGS, (0, 0, 0, 0x00)),
        (PRICE, (0x0FFFFFFF, 0, 0, 0)),
        (0, (0, 0, 0, 0)),
        (ALL_FIELDS, (0xFFFFFFC0, 3, 0x0100, 0x42)),
        (PRICE | FLAGS, (0x7FFFFFFF, 0, 0, 0x18)),
    ]
    for round_values in (first, second):
        for k, (present, values) in enumerate(round_values):
            number = instrument((k + 1) % N_SLICES, base)
            timeline.put(update_beat(number, side, present, *values), SPACING - 1)
    return timeline


def channels_case():
    timeline = Timeline()
    timeline.wait(4)
    a, b, c, d = (instrument(1, 2), instrument(2, 2), instrument(3, 2), instrument(4, 2))
    steps = [
        write_beat(a, 1),
        write_beat(b, 2),
        write_beat(c, 3),
        update_beat(a, BID, PRICE | QUANTITY, 5000, 20),
        update_beat(b, ASK, PRICE, 0xFFFFF000),
        update_beat(c, BID, COUNT | FLAGS, 0, 0, 9, 0x11),
        update_beat(d, ASK, QUANTITY, 0, 77),
        update_beat(a, BID, PRICE, 4990),
        write_beat(a, 1),
        write_beat(b, 0),
        update_beat(b, BID, QUANTITY, 0, 300),
        write_beat(c, 2),
        update_beat(c, ASK, FLAGS, 0, 0, 0, 0x22),
    ]
    for word in steps:
        timeline.put(word, SPACING - 1)
    return timeline


def largest_message_case():
    timeline = Timeline()
    interval = 48
    ticks = timeline.set_interval(0, interval)
    for k in range(4):
        timeline.wait_until(ticks[k] - interval // 2 - 3)
        for word in full_range_updates(instrument(k + 1, 4 + k), k):
            timeline.put(word)
    timeline.wait_until(ticks[4])
    timeline.check_ticks()
    return timeline


def packing_plan():
    """Message lengths that start a 30-byte message at every byte offset of a beat."""
    def after_filler(position, length):
        return position + length if position + length <= PACKET_BYTES else HEADER_BYTES + length

    def start_of_largest(position):
        return position if position + MESSAGE_LIMIT <= PACKET_BYTES else HEADER_BYTES

    position = HEADER_BYTES
    uncovered = set(range(BEAT_BYTES))
    plan = []
    while uncovered:
        frontier = [(position, [])]
        seen = {position}
        found = None
        while found is None:
            following = []
            for state, fillers in frontier:
                if start_of_largest(state) % BEAT_BYTES in uncovered:
                    found = (state, fillers)
                    break
                for length in range(3, 17):
                    target = after_filler(state, length)
                    if target not in seen:
                        seen.add(target)
                        following.append((target, fillers + [length]))
            frontier = following
        state, fillers = found
        plan += fillers + [MESSAGE_LIMIT]
        start = start_of_largest(state)
        uncovered.discard(start % BEAT_BYTES)
        position = start + MESSAGE_LIMIT
    return plan


def pack_offsets_case():
    timeline = Timeline()
    plan = packing_plan()
    beats = sum(2 if length == MESSAGE_LIMIT else 1 for length in plan)
    ticks = timeline.set_interval(0, beats + 32)
    timeline.wait(16)

    # Local index 0 is left out so that the first pick does not depend on the pointer's reset value.
    for k, length in enumerate(plan):
        number = instrument(0, k + 1)
        if length == MESSAGE_LIMIT:
            for word in full_range_updates(number, k):
                timeline.put(word)
        else:
            timeline.put(filler_update(number, length))
    timeline.wait_until(ticks[0] + 16)
    timeline.check_ticks()
    return timeline


def conflation_case():
    timeline = Timeline()
    ticks = timeline.set_interval(0, 64)
    x, y, z, w = (instrument(2, k) for k in (1, 2, 3, 4))
    timeline.wait_until(ticks[0] - 40)

    # same-instrument updates at distances 1 to 4 with other instruments of the slice between them
    timeline.put(update_beat(x, BID, PRICE, 1000))
    timeline.put(update_beat(x, BID, QUANTITY, 0, 50))
    timeline.put(update_beat(y, ASK, PRICE, 7))
    timeline.put(update_beat(x, ASK, PRICE, 1010))
    timeline.put(update_beat(y, ASK, QUANTITY, 0, 8))
    timeline.put(update_beat(z, BID, FLAGS, 0, 0, 0, 3))
    timeline.put(update_beat(x, BID, PRICE, 1001))
    timeline.put(update_beat(w, BID, COUNT, 0, 0, 12))
    timeline.put(update_beat(y, ASK, PRICE, 9))
    timeline.put(update_beat(z, BID, FLAGS, 0, 0, 0, 4))
    timeline.put(update_beat(x, BID, COUNT, 0, 0, 600))
    timeline.put(update_beat(w, BID, COUNT, 0, 0, 0))

    # second interval: negative deltas, an unchanged rewrite and one new field
    timeline.wait_until(ticks[1] - 40)
    timeline.put(update_beat(x, BID, PRICE | QUANTITY, 990, 40))
    timeline.put(update_beat(y, ASK, PRICE | QUANTITY, 9, 8))
    timeline.put(update_beat(x, ASK, PRICE, 1000))
    timeline.put(update_beat(z, ASK, COUNT, 0, 0, 0xFFFF))
    timeline.put(update_beat(x, ASK, PRICE, 995))
    timeline.wait_until(ticks[2])
    timeline.check_ticks()
    return timeline


# Neighbouring local indices 2k + 1 and 2k + 2 of slice 0, for every k
PAIRED_ROUNDS = [(2 * k + 1, 2 * k + 2) for k in range(63)]


def paired_packet_case():
    """Two instruments of a slice that change before the same tick leave in one packet."""
    timeline = Timeline()
    interval = 32
    ticks = timeline.set_interval(0, interval)
    for k, indices in enumerate(PAIRED_ROUNDS):
        timeline.wait_until(ticks[k] - interval // 2)
        for n, index in enumerate(indices):
            timeline.put(update_beat(instrument(0, index), BID, PRICE | QUANTITY, 500 + 10 * k + n, 20 + n))
    timeline.wait_until(ticks[len(PAIRED_ROUNDS) - 1] + interval)
    timeline.check_ticks()
    return timeline


def status_case():
    timeline = Timeline()
    timeline.wait(4)
    mapped = instrument(2, 5)
    steps = [
        read_beat(ADDRESS_SLICES, 0),
        write_beat(ADDRESS_INTERVAL + 1, 0x0123),
        read_beat(ADDRESS_INTERVAL + 1, 1),
        read_beat(ADDRESS_INTERVAL, 2),
        write_beat(mapped, 3),
        read_beat(mapped, 2),
        read_beat(mapped + 1, 3),
        update_beat(instrument(5, 0), BID, PRICE, 11),
        update_beat(instrument(5, 1), ASK, QUANTITY, 0, 12),
        update_beat(instrument(5, 2), BID, FLAGS, 0, 0, 0, 13),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 5 + 0, 0),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 5 + 1, 1),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 5 + 2, 2),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 2 + 0, 3),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 2 + 1, 3),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 2 + 2, 3),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * 2 + 3, 0),
        read_beat(ADDRESS_SLICE_COUNTERS + 16 * N_SLICES, 0),
        read_beat(0x0413, 1),
        read_beat(0xFFFF, 2),
    ]
    for word in steps:
        gap = SPACING if word >> 126 == 0 else READ_SPACING
        timeline.put(word, gap - 1)
    return timeline


def dropped_updates_case():
    timeline = Timeline()
    timeline.wait(4)
    last = 128 * N_SLICES - 1
    timeline.put(update_beat(last, ASK, ALL_FIELDS, 1, 2, 3, 4), SPACING - 1)
    timeline.put(update_beat(last + 1, BID, PRICE, 5))
    timeline.put(update_beat(0xFFFF, ASK, QUANTITY, 0, 6))
    timeline.put(reserved_beat())
    timeline.put(update_beat(2000, BID, ALL_FIELDS, 1, 1, 1, 1))
    timeline.put(reserved_beat(0x1234), READ_SPACING - 1)
    timeline.put(read_beat(ADDRESS_DROPPED_UPDATES, 1), READ_SPACING - 1)
    timeline.put(write_beat(ADDRESS_DROPPED_UPDATES, 0))
    timeline.put(write_beat(0x0500, 7), READ_SPACING - 2)
    timeline.put(read_beat(ADDRESS_DROPPED_UPDATES, 2), READ_SPACING - 1)
    timeline.put(read_beat(ADDRESS_DROPPED_READS, 3), READ_SPACING - 1)
    timeline.put(update_beat(last, ASK, PRICE, 0xFFFFFFFF), SPACING - 1)
    return timeline


CASES = {
    "fields_bid": lambda: fields_case(BID),
    "fields_ask": lambda: fields_case(ASK),
    "channels": channels_case,
    "largest_message": largest_message_case,
    "pack_offsets": pack_offsets_case,
    "conflation": conflation_case,
    "paired_packet": paired_packet_case,
    "status_reads": status_case,
    "dropped_updates": dropped_updates_case,
}


def largest_offsets(receiver):
    offsets = set()
    for packet in receiver.packets:
        position = HEADER_BYTES
        for _, _, mask, values in packet.messages:
            length = len(encode_message(0, 0, mask, values))
            if length == MESSAGE_LIMIT:
                offsets.add(position % BEAT_BYTES)
            position += length
    return offsets


def paired_groups(receiver):
    return [tuple(sorted(index for _, index, _, _ in packet.messages)) for packet in receiver.packets]


def write_case(name, timeline, directory, report=True):
    model = CdeModel(N_SLICES)
    beats = model.run(timeline.lines)

    # Idle lines cover the drain, so the stimulus alone sets how long the testbench runs.
    timeline.wait_until(max(timeline.cycle, model.egress_edges[-1] + DRAIN_MARGIN))
    padded = CdeModel(N_SLICES)
    if padded.run(timeline.lines) != beats:
        raise AssertionError("%s: idle tail changed the egress" % name)

    receiver = Receiver(N_SLICES)
    receiver.receive_all(beats)
    for number in range(128 * N_SLICES):
        channel = model.instrument_channel(number)
        if receiver.book(channel, number) != model.current_record(number):
            raise AssertionError("%s: receiver book differs for instrument %d" % (name, number))

    write_lines(os.path.join(directory, name + ".stim.hex"),
                (stimulus_line(valid, word) for valid, word in timeline.lines))
    write_lines(os.path.join(directory, name + ".expect.hex"), (egress_line(beat) for beat in beats))

    messages = sum(len(packet.messages) for packet in receiver.packets)
    replies = len(receiver.replies)
    if report:
        print("%-16s %4d cycles %4d beats %3d packets %3d messages %2d replies"
              % (name, len(timeline.lines), len(beats), len(receiver.packets), messages, replies))
    return receiver


def main(directory=CASE_DIRECTORY, report=True):
    os.makedirs(directory, exist_ok=True)
    for name, build in CASES.items():
        receiver = write_case(name, build(), directory, report)
        if name == "paired_packet" and paired_groups(receiver) != PAIRED_ROUNDS:
            raise AssertionError("paired_packet packets hold %s" % paired_groups(receiver))
        if name == "pack_offsets" and len(largest_offsets(receiver)) != BEAT_BYTES:
            raise AssertionError("pack_offsets misses offsets %s"
                                 % sorted(set(range(BEAT_BYTES)) - largest_offsets(receiver)))


if __name__ == "__main__":
    main()
