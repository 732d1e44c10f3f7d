POSITIONS = 4608
MAX_HIDDEN = 5
CHANNELS = 3  # A, B, E
LAYER_ONE_TAPS = range(-3, 4)
LAYER_TWO_TAPS = range(-1, 2)

SET_BITS = 1024
ROW_BITS = 256
ROWS_PER_SET = 4
WORDS_PER_ROW = 8

BEATS_PER_SECTOR = 2304
BEATS_PER_FRAME = 256
LLRS_PER_BEAT = 18

LLR_MIN = -32
LLR_MAX = 31
LIMIT_MAX = 31  # COMMAND[14:10]


# ARITHMETIC

def saturate(value, low=LLR_MIN, high=LLR_MAX):
    return max(low, min(high, value))


def sat6(value):
    return saturate(value)


def bound(value, limit):
    """The pass's COMMAND LIMIT: 0 leaves the value, L from 1 to 31 bounds it to [-L, L]."""
    if not 0 <= limit <= LIMIT_MAX:
        raise ValueError(f"LIMIT {limit} is not 0 to {LIMIT_MAX}")
    if limit == 0:
        return value
    return saturate(value, -limit, limit)


def is_bounded(difference, limit):
    """Whether the output stage bounds y - x_E, judged before the cut: outside [-32, 31]
    for LIMIT 0, outside [-L, L] for LIMIT L."""
    if not 0 <= limit <= LIMIT_MAX:
        raise ValueError(f"LIMIT {limit} is not 0 to {LIMIT_MAX}")
    if limit == 0:
        return not LLR_MIN <= difference <= LLR_MAX
    return not -limit <= difference <= limit


def rsat(value, shift):
    magnitude = abs(value)
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    rounded = magnitude if value >= 0 else -magnitude
    return saturate(rounded)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# WEIGHT SETS

def w1_index(k, c, t):
    return (3 * k + c) * 7 + t + 3


def w2_index(k, t):
    return 3 * k + t + 1


class WeightSet:
    def __init__(self):
        self.w1 = [[[0] * 7 for _ in range(CHANNELS)] for _ in range(MAX_HIDDEN)]  # [k][c][t + 3]
        self.w2 = [[0] * 3 for _ in range(MAX_HIDDEN)]  # [k][t + 1]
        self.b1 = [0] * MAX_HIDDEN
        self.b2 = 0
        self.s1 = 0
        self.s2 = 0

    def to_bits(self):
        bits = 0

        def put(low, width, value):
            nonlocal bits
            bits |= (value & ((1 << width) - 1)) << low

        for k in range(MAX_HIDDEN):
            for c in range(CHANNELS):
                for t in LAYER_ONE_TAPS:
                    put(6 * w1_index(k, c, t), 6, self.w1[k][c][t + 3])
            for t in LAYER_TWO_TAPS:
                put(630 + 6 * w2_index(k, t), 6, self.w2[k][t + 1])
            put(720 + 12 * k, 12, self.b1[k])
        put(780, 12, self.b2)
        put(792, 4, self.s1)
        put(796, 4, self.s2)
        return bits

    @classmethod
    def from_bits(cls, bits):
        weights = cls()

        def get(low, width):
            return (bits >> low) & ((1 << width) - 1)

        for k in range(MAX_HIDDEN):
            for c in range(CHANNELS):
                for t in LAYER_ONE_TAPS:
                    weights.w1[k][c][t + 3] = signed(get(6 * w1_index(k, c, t), 6), 6)
            for t in LAYER_TWO_TAPS:
                weights.w2[k][t + 1] = signed(get(630 + 6 * w2_index(k, t), 6), 6)
            weights.b1[k] = signed(get(720 + 12 * k, 12), 12)
        weights.b2 = signed(get(780, 12), 12)
        weights.s1 = get(792, 4)
        weights.s2 = get(796, 4)
        return weights

    def rows(self):
        bits = self.to_bits()
        return [(bits >> (ROW_BITS * r)) & ((1 << ROW_BITS) - 1) for r in range(ROWS_PER_SET)]

    def words(self):
        """The 32 register words of the set in WEIGHTS address order."""
        return [(row >> (32 * j)) & 0xFFFFFFFF for row in self.rows() for j in range(WORDS_PER_ROW)]


def weights_address(set_number, row, word):
    return 0x800 + ((ROWS_PER_SET * set_number + row) << 5) + (word << 2)


# DETECTOR

def detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
    """One pass. Returns the layer sums and outputs at every position."""
    if first:
        extrinsic = [0] * POSITIONS
    padding = [0] * 3
    inputs = [padding + list(x) + padding for x in (samples_a, samples_b, extrinsic)]

    sums_one = []
    hidden_out = []
    for k in range(hidden):
        bias = weights.b1[k]
        taps = [(inputs[c], weights.w1[k][c]) for c in range(CHANNELS)]
        sums = []
        for n in range(POSITIONS):
            total = bias
            for x, w in taps:
                total += (w[0] * x[n] + w[1] * x[n + 1] + w[2] * x[n + 2] + w[3] * x[n + 3]
                          + w[4] * x[n + 4] + w[5] * x[n + 5] + w[6] * x[n + 6])
            sums.append(total)
        sums_one.append(sums)
        hidden_out.append([max(0, rsat(v, weights.s1)) for v in sums])

    sums_two = [weights.b2] * POSITIONS
    for k in range(hidden):
        h = [0] + hidden_out[k] + [0]
        w = weights.w2[k]
        sums_two = [s + w[0] * h[n] + w[1] * h[n + 1] + w[2] * h[n + 2] for n, s in enumerate(sums_two)]
    y = [rsat(v, weights.s2) for v in sums_two]
    difference = [y[n] - extrinsic[n] for n in range(POSITIONS)]
    plain = [sat6(value) for value in difference]
    llr = [bound(value, limit) for value in plain]
    bounded = [is_bounded(value, limit) for value in difference]
    return {"sums_one": sums_one, "hidden": hidden_out, "sums_two": sums_two, "y": y,
            "extrinsic": extrinsic, "difference": difference, "plain": plain, "llr": llr,
            "bounded": bounded, "clipped": any(bounded)}


def detect(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
    return detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first, limit)["llr"]


def detect_clipped(samples_a, samples_b, extrinsic, weights, hidden, first=False, limit=0):
    """The pass's LLRs and its bounded flag, which the pass end copies into CAUSE[6] LLR_CLIPPED."""
    trace = detect_trace(samples_a, samples_b, extrinsic, weights, hidden, first, limit)
    return trace["llr"], trace["clipped"]


# PORT FORMATS

def sector_beats(samples_a, samples_b):
    """fe_data beats of a sector: A0, B0, A1, B1 in 6-bit fields from bit 0."""
    beats = []
    for i in range(BEATS_PER_SECTOR):
        fields = (samples_a[2 * i], samples_b[2 * i], samples_a[2 * i + 1], samples_b[2 * i + 1])
        beats.append(sum((f & 0x3F) << (6 * m) for m, f in enumerate(fields)))
    return beats


def llr_beats(values):
    """Packs 4,608 six-bit values 18 to a 108-bit word, as ext_data carries them."""
    return [sum((values[LLRS_PER_BEAT * w + k] & 0x3F) << (6 * k) for k in range(LLRS_PER_BEAT))
            for w in range(POSITIONS // LLRS_PER_BEAT)]


def unpack_llr_beats(beats):
    return [signed(beat >> (6 * k), 6) for beat in beats for k in range(LLRS_PER_BEAT)]
