import numpy as np

# Bits are numpy uint8 arrays in time order. The testbench builds the same
# streams from the frame templates that make_cases.py writes, so the frame
# key, the MFAS field and the deskew-lane layout must match tb/bench_pkg.sv
# and tb/lane_source.sv.

FRAME_BITS = 130560
FRAME_WORDS = 1020
WORD_BITS = 128
LANES = 10
LANE_WORD_BITS = 16
CHUNK_BITS = LANES * LANE_WORD_BITS
CHUNKS_PER_FRAME = FRAME_BITS // CHUNK_BITS

FAS = 0xF6F6F6282828
FAS_BITS = 48
MFAS_FIRST_BIT = 48
SCRAMBLED_BITS = FRAME_BITS - FAS_BITS

DSK_FRAME_WORDS = 42
DSK_FRAME_BITS = DSK_FRAME_WORDS * LANE_WORD_BITS
FRAMING_WORD = 0xF628
SAMPLE_BITS = 64

TEMPLATE_SEED = 0x0B4D
KEY_MULTIPLIER = 0x9E3779B1

# Per-frame key, XORed into frame bits 56 to 87 and into the first 32 bits of
# every later word, so that each output word tells which frame it came from.
KEY_BITS = 32
KEY_FIRST_BIT = 56


def value_bits(value, width):
    """Bits of an integer, most significant first."""
    return np.array([(value >> (width - 1 - i)) & 1 for i in range(width)], dtype=np.uint8)


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def scrambler_sequence(length):
    """z(n): z(0..15) = 1, z(n) = z(n-1) ^ z(n-3) ^ z(n-12) ^ z(n-16).

    The frame synchronous scrambler of ITU-T G.709, clause 11.2, generating
    polynomial 1 + x + x^3 + x^12 + x^16: bytes FF FF 4E 91 05 D2 13 1F ...
    """
    z = np.zeros(length, dtype=np.uint8)
    z[:16] = 1
    for n in range(16, length):
        z[n] = z[n - 1] ^ z[n - 3] ^ z[n - 12] ^ z[n - 16]
    return z


SCRAMBLER = scrambler_sequence(SCRAMBLED_BITS)


def frame_key(frame):
    return (frame * KEY_MULTIPLIER) & 0xFFFFFFFF


def mfas_value(frame, mfas_base):
    return (frame + mfas_base) & 0xFF


class Otu4Source:
    """Plain and scrambled OTU4 frames built from one random template."""

    def __init__(self, seed=TEMPLATE_SEED, mfas_base=0):
        generator = np.random.default_rng(seed)
        self.mfas_base = mfas_base
        self.template = generator.integers(0, 2, FRAME_BITS, dtype=np.uint8)
        self.template[:FAS_BITS] = value_bits(FAS, FAS_BITS)
        self.template[MFAS_FIRST_BIT:MFAS_FIRST_BIT + 8] = 0
        self.key_mask = np.zeros(FRAME_BITS, dtype=bool)
        self.key_mask[KEY_FIRST_BIT:KEY_FIRST_BIT + KEY_BITS] = True
        for word in range(1, FRAME_WORDS):
            self.key_mask[word * WORD_BITS:word * WORD_BITS + KEY_BITS] = True

    def plain_frame(self, frame, fas_xor=0, mfas_xor=0):
        bits = self.template.copy()
        bits[:FAS_BITS] ^= value_bits(fas_xor, FAS_BITS)
        mfas = mfas_value(frame, self.mfas_base) ^ mfas_xor
        bits[MFAS_FIRST_BIT:MFAS_FIRST_BIT + 8] = value_bits(mfas, 8)
        key = value_bits(frame_key(frame), KEY_BITS)
        bits[self.key_mask] ^= np.tile(key, FRAME_WORDS)
        return bits

    def tx_frame(self, frame, fas_xor=0, mfas_xor=0):
        bits = self.plain_frame(frame, fas_xor, mfas_xor)
        bits[FAS_BITS:] ^= SCRAMBLER
        return bits

    def stream(self, first_frame, frames, errors=None):
        """Scrambled stream of whole frames; errors maps frame to (fas_xor, mfas_xor)."""
        errors = errors or {}
        parts = []
        for frame in range(first_frame, first_frame + frames):
            fas_xor, mfas_xor = errors.get(frame, (0, 0))
            parts.append(self.tx_frame(frame, fas_xor, mfas_xor))
        return np.concatenate(parts)


def frame_words(bits):
    """128-bit words of a frame, bit 127 holding the earliest bit."""
    words = []
    for word in range(len(bits) // WORD_BITS):
        words.append(bits_value(bits[word * WORD_BITS:(word + 1) * WORD_BITS]))
    return words


def lane_bits(stream, lane):
    """Lane k carries stream bit 10t + k as its lane bit t."""
    return stream[lane::LANES]


def deskew_bits(lanes, frame_offset=0, dead_frames=0, corrupt=None):
    """Deskew lane bits for the time span of the given lane bits.

    Word 0 of each 42-word frame is the framing word, word 1 a header holding
    the frame count, and words 2 + 4k to 5 + 4k copy lane k. corrupt maps a
    deskew frame to an XOR mask over its 672 bits.
    """
    corrupt = corrupt or {}
    length = len(lanes[0]) // DSK_FRAME_BITS * DSK_FRAME_BITS
    bits = np.zeros(length, dtype=np.uint8)
    framing = value_bits(FRAMING_WORD, 16)
    for start in range(0, length, DSK_FRAME_BITS):
        frame = frame_offset + start // DSK_FRAME_BITS
        if frame < dead_frames:
            continue
        header = value_bits(frame & 0xFFFF, 16)[::-1]
        bits[start:start + 16] = framing
        bits[start + 16:start + 32] = header
        for lane in range(LANES):
            first = start + 32 + SAMPLE_BITS * lane
            bits[first:first + SAMPLE_BITS] = lanes[lane][first:first + SAMPLE_BITS]
        if frame in corrupt:
            bits[start:start + DSK_FRAME_BITS] ^= corrupt[frame]
    return bits


def receive(bits, arrival_delay, length, filler_seed=7):
    """Bits at the receiver: lane bit t arrives at receive time t + arrival_delay."""
    generator = np.random.default_rng(filler_seed + arrival_delay)
    received = generator.integers(0, 2, length, dtype=np.uint8)
    usable = min(length - arrival_delay, len(bits))
    if usable > 0:
        received[arrival_delay:arrival_delay + usable] = bits[:usable]
    return received


def lane_words(received, bit_order=0):
    """16-bit lane words as the SerDes presents them.

    The earliest bit of each word is on bit 0, or on bit 15 when bit_order is 1.
    """
    count = len(received) // LANE_WORD_BITS
    positions = np.arange(LANE_WORD_BITS)
    if bit_order:
        positions = positions[::-1]
    weights = np.left_shift(1, positions).astype(np.int64)
    bits = np.asarray(received[:count * LANE_WORD_BITS], dtype=np.int64)
    bits = bits.reshape(count, LANE_WORD_BITS)
    return [int(value) for value in bits @ weights]
