import numpy as np

from bantayan_model import DELAY_RANGE
from transmitter import SAMPLE_BITS

WORKLOAD_DELAYS = [1210, 3377, 640, 2951, 2048, 395, 3701, 1777, 303, 2600]
WORKLOAD_DSK_ARRIVAL = 2200
DEFAULT_DSK_DELAY = 2048
SECOND_DSK_DELAY = 2300
NARROW_JUMP = 150
TOP_WORD_DELAYS = [4040, 4071, 4033, 4088, 4056, 4032, 4079, 4095, 4047, 4064]
TOP_WORD_DSK_ARRIVAL = 2100


class SkewCase:
    """Arrival delays of one bench set-up and the delay register D."""

    def __init__(self, name, dsk_delay, dsk_arrival, arrivals):
        self.name = name
        self.dsk_delay = dsk_delay
        self.dsk_arrival = dsk_arrival
        self.arrivals = list(arrivals)

    @property
    def offsets(self):
        return [arrival - self.dsk_arrival for arrival in self.arrivals]

    def window_delays(self):
        """d_k = D - o_k where it lies in 0..4095, else None."""
        delays = []
        for offset in self.offsets:
            delay = self.dsk_delay - offset
            delays.append(delay if 0 <= delay < DELAY_RANGE else None)
        return delays


def from_delays(name, dsk_delay, dsk_arrival, delays):
    return SkewCase(name, dsk_delay, dsk_arrival,
                    [dsk_arrival + dsk_delay - delay for delay in delays])


def phase_delays(generator, residues, endpoints):
    """Delays with the given values mod 64, and lanes fixed at given delays."""
    delays = []
    pending = list(residues)
    for lane in range(10):
        if lane in endpoints:
            delays.append(endpoints[lane])
        else:
            residue = pending.pop(0)
            delays.append(64 * int(generator.integers(0, 64)) + residue)
    return delays


def skew_cases():
    generator = np.random.default_rng(0x5EED)
    residues = [int(value) for value in generator.permutation(np.arange(1, 63))]
    residues += [0, 63, 17, 40]

    cases = []
    workload = from_delays("workload", DEFAULT_DSK_DELAY, WORKLOAD_DSK_ARRIVAL, WORKLOAD_DELAYS)
    cases.append(workload)

    # Deskew lane earliest: D = 4095, lanes from o = 0 (d = 4095) to o = 4095 (d = 0).
    early_arrivals = [3, 29, 46, 60]
    early_endpoints = [{0: 0, 9: 4095}, {3: 4095, 6: 0}, {}, {}]
    for index, arrival in enumerate(early_arrivals):
        count = 10 - len(early_endpoints[index])
        chosen, residues = residues[:count], residues[count:]
        delays = phase_delays(generator, chosen, early_endpoints[index])
        cases.append(from_delays("early_%d" % index, 4095, arrival, delays))

    # Deskew lane latest: D = 0, lanes from o = -4095 (d = 4095) to o = 0 (d = 0).
    late_arrivals = [4100, 4133, 4170]
    late_endpoints = [{2: 0, 5: 4095}, {}, {}]
    for index, arrival in enumerate(late_arrivals):
        count = 10 - len(late_endpoints[index])
        chosen, residues = residues[:count], residues[count:]
        delays = phase_delays(generator, chosen, late_endpoints[index])
        cases.append(from_delays("late_%d" % index, 0, arrival, delays))

    # Clean deskew lane from reset, lanes at both ends of the default window.
    reset_delays = [int(value) for value in generator.integers(200, 3900, 10)]
    reset_delays[3] = 4095
    reset_delays[7] = 0
    cases.append(from_delays("reset_lock", DEFAULT_DSK_DELAY, 2100, reset_delays))

    base = workload.arrivals
    jump = list(base)
    jump[4] += 333
    cases.append(SkewCase("lane_jump", DEFAULT_DSK_DELAY, WORKLOAD_DSK_ARRIVAL, jump))
    cases.append(SkewCase("dsk_jump", DEFAULT_DSK_DELAY, WORKLOAD_DSK_ARRIVAL - 250, base))
    cases.append(SkewCase("dsk_jump_2300", SECOND_DSK_DELAY, WORKLOAD_DSK_ARRIVAL - 250, base))
    outside = list(jump)
    outside[6] = WORKLOAD_DSK_ARRIVAL + DEFAULT_DSK_DELAY + 200
    cases.append(SkewCase("outside", DEFAULT_DSK_DELAY, WORKLOAD_DSK_ARRIVAL, outside))

    # Loss of signal at D = 2300: every data lane comes back 390 bits earlier
    # against the deskew lane, then every lane with its own new arrival.
    cases.append(SkewCase("loss_common", SECOND_DSK_DELAY, WORKLOAD_DSK_ARRIVAL - 250 + 490,
                          [arrival + 100 for arrival in base]))
    narrow_delays = [int(value) for value in np.random.default_rng(3).integers(1100, 2500, 10)]
    narrow = from_delays("loss_narrow", SECOND_DSK_DELAY, 2600, narrow_delays)
    cases.append(narrow)
    cases.append(SkewCase("narrow_jump", SECOND_DSK_DELAY, narrow.dsk_arrival,
                          [arrival + NARROW_JUMP for arrival in narrow.arrivals]))

    # Lane 0 alone outside the window, as the first lane that the correlator serves
    lane0_outside = list(base)
    lane0_outside[0] = WORKLOAD_DSK_ARRIVAL + DEFAULT_DSK_DELAY + 200
    cases.append(SkewCase("lane0_outside", DEFAULT_DSK_DELAY, WORKLOAD_DSK_ARRIVAL, lane0_outside))

    # Every lane in the top word of the range, where the delay line reads the
    # oldest word of its ring
    cases.append(from_delays("top_word", DEFAULT_DSK_DELAY, TOP_WORD_DSK_ARRIVAL, TOP_WORD_DELAYS))
    return cases


def change_spread(delays):
    """Spread in bits of the aligned times at which a common jump reaches the lane samples."""
    reach = [delay - SAMPLE_BITS * lane for lane, delay in enumerate(delays)]
    return max(reach) - min(reach)


# Relative frames of the framer schedule: FAS byte with a wrong bit (None for
# a good FAS) and the XOR applied to the MFAS byte.
FRAMER_SCHEDULE = [
    (0, 0x40),
    (1, 0x00),
    (2, 0x40),
    (3, 0x80),
    (None, 0x40),
    (4, 0x80),
    (5, 0x40),
    (0, 0x80),
    (1, 0x00),
    (2, 0x00),
    (None, 0x00),
    (None, 0x00),
    (None, 0x00),
    (None, 0x10),
    (None, 0x10),
    (None, 0x10),
    (None, 0x10),
    (None, 0x00),
    (None, 0x20),
    (None, 0x20),
    (None, 0x20),
    (None, 0x20),
    (None, 0x20),
    (None, 0x00),
    (None, 0x00),
    (None, 0x08),
    (None, 0x00),
]


def fas_error(byte):
    """One wrong bit in FAS byte 0 to 5, at a different place in each byte."""
    if byte is None:
        return 0
    return 1 << (47 - (8 * byte + byte))
