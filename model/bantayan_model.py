import numpy as np

from transmitter import (CHUNK_BITS, DSK_FRAME_BITS, FAS, FAS_BITS, FRAME_BITS,
                         FRAMING_WORD, LANE_WORD_BITS, LANES, MFAS_FIRST_BIT, SAMPLE_BITS,
                         SCRAMBLER, WORD_BITS, bits_value, value_bits)

DELAY_RANGE = 4096
RING_WORDS = 64
PACKED_WORDS = 4
ORDER_HOLD_SLOTS = 64
DSK_LOCK_MISSES = 4
FAS_LOSS_CHECKS = 5
MFAS_LOSS_FRAMES = 5

FRAMING_PATTERN = value_bits(FRAMING_WORD, 16)
FAS_PATTERN = value_bits(FAS, FAS_BITS)


def find_pattern(bits, pattern):
    """Start indices of every occurrence of pattern in bits."""
    if len(bits) < len(pattern):
        return np.zeros(0, dtype=np.int64)
    windows = np.lib.stride_tricks.sliding_window_view(bits, len(pattern))
    return np.nonzero((windows == pattern).all(axis=1))[0]


# LANE FRONT END

def front_end(words, bit_order=0):
    """Lane bits in time order from the captured words.

    bit_order is the CONTROL setting, for all words or one per word. At 1 each
    word is reversed, so that its bit 15 is taken as the earliest.
    """
    words = np.asarray(words, dtype=np.int64)
    orders = np.broadcast_to(np.asarray(bit_order, dtype=np.int64), words.shape)
    positions = np.arange(LANE_WORD_BITS)
    shifts = np.where(orders[:, None] == 1, LANE_WORD_BITS - 1 - positions, positions)
    return ((words[:, None] >> shifts) & 1).astype(np.uint8).reshape(-1)


def order_hold(change_word):
    """Receive times over which a change of bit order holds the deskew framer.

    The rx domain takes the new setting with the lane word change_word (edge
    C). The lock is dropped on edge C + 2, and no lock is declared until 64
    write slots have passed after edge C + 1, which is at most 256 cycles.
    """
    first = LANE_WORD_BITS * (change_word + 2)
    last = LANE_WORD_BITS * (change_word + 1 + PACKED_WORDS * ORDER_HOLD_SLOTS)
    return first, last


# DESKEW FRAMER

def deskew_frames(dsk, hold=None):
    """Receive times of the framing words of the frames handed on in lock.

    Lock needs a find repeated exactly 672 bits later at the same position.
    In lock, four misses in a row drop it and the search starts again. hold
    is a (first, last) span of receive times from order_hold, in which the
    lock is dropped and no find confirms a new one.
    """
    finds = set(find_pattern(dsk, FRAMING_PATTERN).tolist())
    frames = []
    time = 0
    while time + DSK_FRAME_BITS + 16 <= len(dsk):
        if time in finds and time + DSK_FRAME_BITS in finds and not held(hold, time + DSK_FRAME_BITS):
            start = time + DSK_FRAME_BITS
            misses = 0
            while start + DSK_FRAME_BITS <= len(dsk):
                if held(hold, start):
                    break
                if start in finds:
                    misses = 0
                    frames.append(start)
                else:
                    misses += 1
                    if misses == DSK_LOCK_MISSES:
                        break
                    frames.append(start)
                start += DSK_FRAME_BITS
            time = start + 1
        else:
            time += 1
    return frames


def held(hold, time):
    return hold is not None and hold[0] <= time < hold[1]


def samples(dsk, frame_start, lane):
    first = frame_start + 32 + SAMPLE_BITS * lane
    return first, dsk[first:first + SAMPLE_BITS]


# CORRELATOR

def search(lane, sample_start, sample, dsk_delay):
    """Delays d in 0..4095 at which the lane matches the sample.

    With the deskew lane delayed by D, the sample received at R lines up with
    lane bits received at R + D - d.
    """
    first = sample_start + dsk_delay - (DELAY_RANGE - 1)
    last = sample_start + dsk_delay + SAMPLE_BITS
    if first < 0 or last > len(lane):
        return None
    windows = np.lib.stride_tricks.sliding_window_view(lane[first:last], SAMPLE_BITS)
    hits = np.nonzero((windows == sample).all(axis=1))[0]
    return sorted(DELAY_RANGE - 1 - int(hit) for hit in hits)


def acquire(lanes, dsk, dsk_delay, ring_start=0, max_tries=3, hold=None):
    """Lane delays found by the first searches with full rings.

    A lane is searched on a sample only once its ring holds 64 words written
    after ring_start, and a failed search is retried on a later frame.
    Returns per lane the delay, or None when no try gave exactly one match.
    """
    frames = deskew_frames(dsk, hold)
    ring_full = ring_start + RING_WORDS * SAMPLE_BITS
    delays = []
    for lane in range(LANES):
        found = None
        tries = 0
        for frame_start in frames:
            sample_start, sample = samples(dsk, frame_start, lane)
            if sample_start + SAMPLE_BITS < ring_full:
                continue
            hits = search(lanes[lane], sample_start, sample, dsk_delay)
            if hits is None:
                break
            tries += 1
            if len(hits) == 1:
                found = hits[0]
                break
            if tries == max_tries:
                break
        delays.append(found)
    return delays


# REALIGNER AND GEARBOX

def realign(lanes, delays, start, length):
    """Interleaved stream from the lanes delayed by d_k, from receive time start."""
    stream = np.zeros(length * LANES, dtype=np.uint8)
    for lane in range(LANES):
        first = start - delays[lane]
        stream[lane::LANES] = lanes[lane][first:first + length]
    return stream


def fifo_words(stream):
    """160-bit FIFO words, bit 159 - (10i + k) holding bit i of lane k."""
    usable = len(stream) // CHUNK_BITS * CHUNK_BITS
    return stream[:usable].reshape(-1, CHUNK_BITS)


def gearbox(chunks, dropped=()):
    """128-bit words from the FIFO words that were not dropped, in order."""
    kept = [chunk for index, chunk in enumerate(chunks) if index not in set(dropped)]
    bits = np.concatenate(kept) if kept else np.zeros(0, dtype=np.uint8)
    usable = len(bits) // WORD_BITS * WORD_BITS
    return bits[:usable]


# OTU4 FRAMER

class FramerVariant:
    """Readings of the specification where two are possible.

    output_losing_frame: the frame whose FAS check is the fifth failure is
    still output.
    """

    def __init__(self, output_losing_frame=False):
        self.output_losing_frame = output_losing_frame


def descramble(frame_bits):
    plain = frame_bits.copy()
    plain[FAS_BITS:] ^= SCRAMBLER
    return plain


def frame_output(bits, variant=None):
    """Frames given out by the framer for a gearbox bit stream.

    Returns a list of (frame start bit, plain frame bits, out_mfas) and the
    list of status events (name, bit index).
    """
    variant = variant or FramerVariant()
    fas_finds = set(find_pattern(bits, FAS_PATTERN).tolist())
    outputs = []
    events = []
    word = 0
    mf = MultiframeTracker(variant)
    total_words = len(bits) // WORD_BITS
    while word < total_words:
        position = next((word * WORD_BITS + offset for offset in range(WORD_BITS)
                         if word * WORD_BITS + offset in fas_finds), None)
        if position is None:
            word += 1
            continue
        confirm = position + FRAME_BITS
        if confirm + FRAME_BITS > len(bits):
            break
        if confirm not in fas_finds:
            word = confirm // WORD_BITS + 1
            continue
        events.append(("frame_found", confirm))
        mf = MultiframeTracker(variant)
        start = confirm
        failures = 0
        while start + FRAME_BITS <= len(bits):
            good = start in fas_finds
            failures = 0 if good else failures + 1
            plain = descramble(bits[start:start + FRAME_BITS])
            out_mfas = mf.frame(bits_value(plain[MFAS_FIRST_BIT:MFAS_FIRST_BIT + 8]))
            if failures == FAS_LOSS_CHECKS:
                events.append(("frame_lost", start))
                if variant.output_losing_frame:
                    outputs.append((start, plain, out_mfas))
                break
            outputs.append((start, plain, out_mfas))
            start += FRAME_BITS
        word = start // WORD_BITS + 1
    return outputs, events


class MultiframeTracker:
    def __init__(self, variant):
        self.variant = variant
        self.locked = False
        self.previous = None
        self.expected = 0
        self.unexpected = 0

    def frame(self, received):
        if self.locked:
            self.expected = (self.expected + 1) & 0xFF
            if received == self.expected:
                self.unexpected = 0
            else:
                self.unexpected += 1
            if self.unexpected == MFAS_LOSS_FRAMES:
                self.locked = False
                self.previous = received
                return received
            self.previous = received
            return self.expected
        if self.previous is not None and received == (self.previous + 1) & 0xFF:
            self.locked = True
            self.expected = received
            self.unexpected = 0
        self.previous = received
        return received




# MONITOR

MONITOR_DROP_COUNT = 4
MONITOR_GLOBAL_COUNT = 32


def monitor(lanes, dsk, delays, dsk_delay, frames):
    """Events of the monitor over deskew frames judged in lock.

    Every lane is taken as locked and past its hold-off. Returns a list of
    (frame start, event, lane) with event lane_dropped or global_search.
    """
    counts = [0] * LANES
    faults = 0
    events = []
    for frame_start in frames:
        mismatched = []
        for lane in range(LANES):
            sample_start, sample = samples(dsk, frame_start, lane)
            first = sample_start + dsk_delay - delays[lane]
            mismatched.append(not np.array_equal(lanes[lane][first:first + SAMPLE_BITS], sample))
        if all(mismatched):
            faults += 1
            if faults == MONITOR_GLOBAL_COUNT:
                events.append((frame_start, "global_search", None))
                break
            continue
        faults = 0
        for lane in range(LANES):
            counts[lane] = counts[lane] + 1 if mismatched[lane] else 0
            if counts[lane] == MONITOR_DROP_COUNT:
                events.append((frame_start, "lane_dropped", lane))
                counts[lane] = 0
    return events
