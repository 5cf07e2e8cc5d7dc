#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

from cases import NARROW_JUMP, change_spread, skew_cases
from make_cases import generate
from bantayan_model import (acquire, deskew_frames, fifo_words, frame_output, front_end, gearbox,
                      monitor, order_hold, realign)
from transmitter import (DSK_FRAME_BITS, KEY_BITS, KEY_FIRST_BIT, LANE_WORD_BITS, LANES,
                         Otu4Source, bits_value, deskew_bits, frame_key, lane_bits, lane_words,
                         mfas_value, receive, scrambler_sequence)

FRAMES = 5
MFAS_BASE = 254
ORDER_SPAN = 20000
CHANGE_WORD = 300
# First bytes of the G.709 frame synchronous scrambler (clause 11.2), first bit most significant
SCRAMBLER_START = [0xFF, 0xFF, 0x4E, 0x91, 0x05, 0xD2, 0x13, 0x1F]
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def check_files(directory):
    for name, lines in generate().items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            fail("%s is missing" % path)
            continue
        with open(path) as handle:
            if handle.read() != "\n".join(lines) + "\n":
                fail("%s differs from what the model writes" % path)


def check_scrambler():
    sequence = scrambler_sequence(8 * len(SCRAMBLER_START))
    found = [bits_value(sequence[8 * i:8 * i + 8]) for i in range(len(SCRAMBLER_START))]
    if found != SCRAMBLER_START:
        fail("scrambler starts %s, G.709 gives %s" % (" ".join("%02X" % value for value in found),
                                                      " ".join("%02X" % value for value in SCRAMBLER_START)))


def expected_delays(directory, case_index):
    with open(os.path.join(directory, "skew_cases.hex")) as handle:
        values = [int(line, 16) for line in handle if not line.startswith("//")]
    row = values[case_index * 24:(case_index + 1) * 24]
    return [None if value == 0xFFFF else value for value in row[12:22]]


def serdes(received, bit_order, setting=None):
    """Lane bits as the block takes them from a SerDes of the given order."""
    return front_end(lane_words(received, bit_order), bit_order if setting is None else setting)


def link(source, case, start_offset, bit_order=0):
    """Lane words at the pins through deskew, realignment, gearbox and framer."""
    stream = source.stream(0, FRAMES)
    lanes = [lane_bits(stream, lane) for lane in range(LANES)]
    dsk = deskew_bits(lanes)
    span = len(lanes[0]) + 8192
    received = [serdes(receive(lanes[lane], case.arrivals[lane], span), bit_order)
                for lane in range(LANES)]
    dsk_received = serdes(receive(dsk, case.dsk_arrival, span), bit_order)
    delays = acquire(received, dsk_received, case.dsk_delay)
    if None in delays:
        return delays, None
    start = case.dsk_delay + case.dsk_arrival + start_offset
    aligned = realign(received, delays, start, len(lanes[0]) - start_offset)
    outputs, _ = frame_output(gearbox(fifo_words(aligned)))
    return delays, outputs


def check_case(directory, source, index, case, start_offset, bit_order):
    delays, outputs = link(source, case, start_offset, bit_order)
    name = "%s, bit_order %d" % (case.name, bit_order)
    if delays != expected_delays(directory, index):
        fail("case %s: delays %s, case file %s" % (name, delays, expected_delays(directory, index)))
    if outputs is None:
        return
    if len(outputs) != FRAMES - 3:
        fail("case %s: %d frames out, expected %d" % (name, len(outputs), FRAMES - 3))
    previous = None
    for start, plain, out_mfas in outputs:
        key = bits_value(plain[KEY_FIRST_BIT:KEY_FIRST_BIT + KEY_BITS]
                         ^ source.template[KEY_FIRST_BIT:KEY_FIRST_BIT + KEY_BITS])
        frame = next((f for f in range(FRAMES) if frame_key(f) == key), None)
        if frame is None or not np.array_equal(plain, source.plain_frame(frame)):
            fail("case %s: output frame at bit %d is not a transmitted frame" % (case.name, start))
            continue
        if previous is not None and frame != previous + 1:
            fail("case %s: frame %d follows frame %d" % (case.name, frame, previous))
        if out_mfas != mfas_value(frame, MFAS_BASE):
            fail("case %s: out_mfas %d in frame %d" % (case.name, out_mfas, frame))
        previous = frame


def check_monitor(source):
    """A deskew-lane burst under 32 frames changes nothing; 32 frames search all lanes."""
    case = skew_cases()[0]
    stream = source.stream(0, 4)
    lanes = [lane_bits(stream, lane) for lane in range(LANES)]
    span = len(lanes[0])
    received = [receive(lanes[lane], case.arrivals[lane], span) for lane in range(LANES)]
    delays = case.window_delays()
    sample_mask = np.ones(DSK_FRAME_BITS, dtype=np.uint8)
    sample_mask[:32] = 0

    for burst, expected in [(0, []), (31, []), (32, ["global_search"])]:
        corrupt = {frame: sample_mask for frame in range(12, 12 + burst)}
        dsk = receive(deskew_bits(lanes, corrupt=corrupt), case.dsk_arrival, span)
        frames = deskew_frames(dsk)
        events = [event for _, event, _ in monitor(received, dsk, delays, case.dsk_delay,
                                                   frames[8:-8])]
        if events != expected:
            fail("sample burst of %d frames gave %s" % (burst, events))

    whole = np.ones(DSK_FRAME_BITS, dtype=np.uint8)
    dsk = receive(deskew_bits(lanes, corrupt={frame: whole for frame in range(12, 22)}),
                  case.dsk_arrival, span)
    frames = deskew_frames(dsk)
    events = monitor(received, dsk, delays, case.dsk_delay, frames[8:-8])
    gap = [b - a for a, b in zip(frames, frames[1:]) if b - a != DSK_FRAME_BITS]
    if events or not gap:
        fail("framing burst: events %s, lock gaps %s" % (events, gap))

    check_common_jump(source)

    jumped = list(received)
    jumped[4] = receive(lanes[4], case.arrivals[4] + 333, span)
    dsk = receive(deskew_bits(lanes), case.dsk_arrival, span)
    events = monitor(jumped, dsk, delays, case.dsk_delay, deskew_frames(dsk)[10:-8])
    if [(event, lane) for _, event, lane in events[:1]] != [("lane_dropped", 4)]:
        fail("lane 4 jump gave %s" % events)


def check_common_jump(source):
    """A jump of all data lanes at one pin time, at every phase of the deskew frame.

    Frames in which some lanes still match raise the counts of the others, so
    global_search alone needs the change to reach every lane's sample within
    three deskew frames. The narrow case meets that and the workload does not.
    """
    cases = skew_cases()
    narrow = next(case for case in cases if case.name == "loss_narrow")
    if change_spread(narrow.window_delays()) > 3 * DSK_FRAME_BITS:
        fail("narrow case spreads its change over %d bits" % change_spread(narrow.window_delays()))
    stream = source.stream(0, 5)
    lanes = [lane_bits(stream, lane) for lane in range(LANES)]
    span = len(lanes[0])
    dsk = receive(deskew_bits(lanes), narrow.dsk_arrival, span)
    frames = [start for start in deskew_frames(dsk) if 9000 < start < span - 9000]
    for switch in range(20000, 20000 + DSK_FRAME_BITS, 16):
        jumped = []
        for lane in range(LANES):
            before = receive(lanes[lane], narrow.arrivals[lane], span)
            after = receive(lanes[lane], narrow.arrivals[lane] + NARROW_JUMP, span)
            jumped.append(np.concatenate([before[:switch], after[switch:]]))
        events = monitor(jumped, dsk, narrow.window_delays(), narrow.dsk_delay, frames)
        if [(event, lane) for _, event, lane in events] != [("global_search", None)]:
            fail("narrow jump at receive time %d gave %s" % (switch, events))

    workload = cases[0]
    jumped = []
    for lane in range(LANES):
        before = receive(lanes[lane], workload.arrivals[lane], span)
        after = receive(lanes[lane], workload.arrivals[lane] + NARROW_JUMP, span)
        jumped.append(np.concatenate([before[:20000], after[20000:]]))
    dsk = receive(deskew_bits(lanes), workload.dsk_arrival, span)
    frames = [start for start in deskew_frames(dsk) if 9000 < start < span - 9000]
    events = monitor(jumped, dsk, workload.window_delays(), workload.dsk_delay, frames)
    if not any(event == "lane_dropped" for _, event, _ in events):
        fail("workload jump gave %s, expected lanes dropped first" % events)


# BIT ORDER

def order_pins(bits, arrival):
    """Pin words from a SerDes of each order, one row per order."""
    received = receive(bits, arrival, ORDER_SPAN)
    return np.array([lane_words(received, order) for order in (0, 1)])


def check_order(source):
    """A SerDes of the other order never locks; after a change of order the same delays are found."""
    stream = source.stream(0, 2)
    lanes = [lane_bits(stream, lane) for lane in range(LANES)]
    dsk = deskew_bits(lanes)
    cases = skew_cases()

    for bit_order in (0, 1):
        wrong = serdes(receive(dsk, cases[0].dsk_arrival, ORDER_SPAN), bit_order,
                       setting=1 - bit_order)
        if deskew_frames(wrong):
            fail("bit_order %d with the other SerDes: the deskew framer locks" % bit_order)

    # The SerDes and the setting change together on one lane word.
    words = ORDER_SPAN // LANE_WORD_BITS
    hold = order_hold(CHANGE_WORD)
    for case in (case for case in cases if case.name in ("early_0", "late_0")):
        pins = [order_pins(lanes[lane], case.arrivals[lane]) for lane in range(LANES)]
        dsk_pins = order_pins(dsk, case.dsk_arrival)
        for before in (0, 1):
            orders = [before] * CHANGE_WORD + [1 - before] * (words - CHANGE_WORD)
            received = [front_end(np.choose(orders, pin), orders) for pin in pins]
            dsk_received = front_end(np.choose(orders, dsk_pins), orders)
            name = "%s, order %d to %d" % (case.name, before, 1 - before)

            frames = deskew_frames(dsk_received, hold)
            inside = [start for start in frames if hold[0] <= start < hold[1]]
            if inside or not any(start >= hold[1] for start in frames):
                fail("%s: deskew frames %s around the hold %s" % (name, frames, hold))
            delays = acquire(received, dsk_received, case.dsk_delay, ring_start=hold[0], hold=hold)
            if delays != case.window_delays():
                fail("%s: delays %s, window gives %s" % (name, delays, case.window_delays()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="?", default="tests/cases")
    parser.add_argument("--bit-order", choices=["0", "1", "both"], default="both",
                        help="CONTROL.bit_order of the block and the SerDes in the link checks")
    arguments = parser.parse_args()
    orders = [0, 1] if arguments.bit_order == "both" else [int(arguments.bit_order)]
    check_files(arguments.cases)
    check_scrambler()
    source = Otu4Source(mfas_base=MFAS_BASE)
    for bit_order in orders:
        for index, case in enumerate(skew_cases()):
            check_case(arguments.cases, source, index, case, 1 + 7 * index % 15, bit_order)
    check_monitor(source)
    check_order(source)
    if failures:
        print("MODEL FAIL: %d" % len(failures))
        sys.exit(1)
    print("MODEL PASS")


if __name__ == "__main__":
    main()
