# ==========================================================================
# fkf_model.py: bit-exact reference model of Mahimahi-FKF
# ==========================================================================

import math

CHANNELS = 32
SAMPLES = 64
HOP = 32
SLOTS = 8
HEADER_BEATS = 6
WINDOW_BEATS = 512
TAIL_BEATS = HEADER_BEATS + CHANNELS * 8
RESULT_BEATS = HEADER_BEATS + CHANNELS * 16
L1_LIMIT = 16384
POWER_LSB_LOG2 = 19
NO_UPPER_BOUND = 0xFFFF
MASK64 = (1 << 64) - 1
ID_VALUE = 0x464B0003
BLOCK_DONE_BIT = 6


# --------------------------------------------------------------------------
# Fixed-point helpers
# --------------------------------------------------------------------------

def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def shift_round(value, shift):
    """Right shift with round half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def l1_large(point):
    return abs(point[0]) + abs(point[1]) >= L1_LIMIT


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def round_half_up(real):
    return math.floor(real + 0.5)


def hann_table():
    """Periodic Hann in unsigned Q1.16, with w[n] + w[n+32] = 65536."""
    table = [0] * SAMPLES
    for n in range(HOP + 1):
        table[n] = round_half_up(32768.0 * (1.0 - math.cos(2.0 * math.pi * n / SAMPLES)))
    for n in range(1, HOP):
        table[n + HOP] = 65536 - table[n]
    return table


def cosine_table():
    """round(32768 cos(2 pi m / 64)) for m = 0..16, clipped to Q1.15."""
    return [min(32767, round_half_up(32768.0 * math.cos(2.0 * math.pi * m / 64))) for m in range(17)]


COSINE = cosine_table()
HANN = hann_table()


def twiddle64(m, inverse):
    """W64^m for m = 0..31 in Q1.15: (cos, -sin) forward, (cos, +sin) inverse."""
    if m <= 16:
        cos_value = COSINE[m]
        sin_value = COSINE[16 - m]
    else:
        cos_value = -COSINE[32 - m]
        sin_value = COSINE[m - 16]
    if m == 0:
        sin_value = 0
    if m == 16:
        cos_value = 0
    imag = sin_value if inverse else -sin_value
    return cos_value, imag


# --------------------------------------------------------------------------
# Butterflies
# --------------------------------------------------------------------------

class Counters:
    def __init__(self):
        self.xform_saturations = 0
        self.hop_saturations = 0
        self.tail_saturations = 0


def complex_product(point, twiddle):
    real = point[0] * twiddle[0] - point[1] * twiddle[1]
    imag = point[0] * twiddle[1] + point[1] * twiddle[0]
    return real, imag


def finish(value, halve, counters):
    rounded = shift_round(value, 15 + halve)
    result, clipped = saturate(rounded)
    if clipped:
        counters.xform_saturations += 1
    return result


def butterfly_dit(top, bottom, twiddle, halve, counters):
    product = complex_product(bottom, twiddle)
    upper = tuple(finish((top[i] << 15) + product[i], halve, counters) for i in range(2))
    lower = tuple(finish((top[i] << 15) - product[i], halve, counters) for i in range(2))
    return upper, lower


def butterfly_dif(top, bottom, twiddle, halve, counters):
    total = (top[0] + bottom[0], top[1] + bottom[1])
    difference = (top[0] - bottom[0], top[1] - bottom[1])
    product = complex_product(difference, twiddle)
    upper = tuple(finish(total[i] << 15, halve, counters) for i in range(2))
    lower = tuple(finish(product[i], halve, counters) for i in range(2))
    return upper, lower


# --------------------------------------------------------------------------
# Transforms
# --------------------------------------------------------------------------

def transform(points, inverse, form, first_halve, counters):
    """Radix-2 transform in block floating point.

    points are in natural order. DIT takes them in bit-reversed positions and
    leaves the result in natural positions; DIF takes natural positions and
    leaves bit-reversed ones. Both return the result in natural order, the
    exponent and the stage decisions.
    """
    size = len(points)
    bits = size.bit_length() - 1
    step = 64 // size
    if form == "dit":
        slots = [points[bit_reverse(p, bits)] for p in range(size)]
        spans = [1 << s for s in range(bits)]
    else:
        slots = list(points)
        spans = [size >> (s + 1) for s in range(bits)]

    halve = 1 if first_halve else 0
    decisions = []
    for span in spans:
        decisions.append(halve)
        large = False
        for base in range(0, size, 2 * span):
            for j in range(span):
                twiddle = twiddle64(j * (size // (2 * span)) * step, inverse)
                top = slots[base + j]
                bottom = slots[base + j + span]
                if form == "dit":
                    upper, lower = butterfly_dit(top, bottom, twiddle, halve, counters)
                else:
                    upper, lower = butterfly_dif(top, bottom, twiddle, halve, counters)
                slots[base + j] = upper
                slots[base + j + span] = lower
                large = large or l1_large(upper) or l1_large(lower)
        halve = 1 if large else 0

    if form == "dit":
        result = slots
    else:
        result = [slots[bit_reverse(k, bits)] for k in range(size)]
    return result, sum(decisions), decisions


def align(point, shift):
    return shift_round(point[0], shift), shift_round(point[1], shift)


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

class Config:
    def __init__(self, vel_lo=0, vel_hi=NO_UPPER_BOUND, smooth_shift=0,
                 threshold=0xFFFFFFFF, bins=None):
        self.vel_lo = vel_lo
        self.vel_hi = vel_hi
        self.smooth_shift = smooth_shift
        self.threshold = threshold
        self.bins = (list(bins) if bins else [])[:SLOTS]
        self.bins += [0] * (SLOTS - len(self.bins))

    def registers(self):
        return {
            "VEL_LO": self.vel_lo & 0xFFFF,
            "VEL_HI": self.vel_hi & 0xFFFF,
            "NOTCH_CTRL": self.smooth_shift & 0xF,
            "NOTCH_THRESHOLD": self.threshold & 0xFFFFFFFF,
            "NOTCH_BIN": [b & 0x80001F3F for b in self.bins],
        }


def notch_register(f, k, enable=True):
    return ((1 << 31) if enable else 0) | ((k & 31) << 8) | (f & 63)


def mirror(f, k):
    return (64 - f) % 64, (32 - k) % 32


def canonical(f, k):
    if 0 < f < 32 or (f in (0, 32) and k <= 16):
        return f, k
    return mirror(f, k)


def slot_bin(register):
    enable = (register >> 31) & 1
    f = register & 63
    k = (register >> 8) & 31
    f, k = canonical(f, k)
    return enable, f, k


def slot_tag(register):
    enable, f, k = slot_bin(register)
    if not enable:
        return 0
    return (1 << 15) | (f << 5) | k


def fan_gain(f, k, vel_lo, vel_hi):
    """Bin gain in halves: 0, 1 (edge) or 2."""
    fa = min(f, 64 - f)
    ka = min(k, 32 - k)
    lower_ok = 256 * fa >= vel_lo * ka
    upper_ok = vel_hi == NO_UPPER_BOUND or 256 * fa <= vel_hi * ka
    if not (lower_ok and upper_ok):
        return 0
    lower_edge = fa >= 1 and 256 * (fa - 1) < vel_lo * ka
    upper_edge = vel_hi != NO_UPPER_BOUND and fa <= 31 and 256 * (fa + 1) > vel_hi * ka
    return 1 if (lower_edge or upper_edge) else 2


def bin_power(point, exponent):
    square = point[0] * point[0] + point[1] * point[1]
    power = shift_round(square, POWER_LSB_LOG2 - 2 * exponent)
    return min(power, 0xFFFFFFFF)


def smooth(old, instant, shift):
    if shift == 0:
        return instant
    return old + ((instant - old + (1 << (shift - 1))) >> shift)


# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------

class State:
    """Section state as carried by the tail stream."""

    def __init__(self, powers=None, tags=None, tail=None):
        self.powers = list(powers) if powers else [0] * SLOTS
        self.tags = list(tags) if tags else [0] * SLOTS
        self.tail = [list(row) for row in tail] if tail else [[0] * HOP for _ in range(CHANNELS)]


class Result:
    def __init__(self):
        self.powers = [0] * SLOTS
        self.tags = [0] * SLOTS
        self.hop = [[0] * HOP for _ in range(CHANNELS)]
        self.tail = [[0] * HOP for _ in range(CHANNELS)]
        self.active = 0
        self.xform_saturations = 0
        self.hop_saturations = 0
        self.tail_saturations = 0
        self.output_saturations = 0
        self.exponents = {}

    def state(self):
        return State(self.powers, self.tags, self.tail)


def run_block(window, state, config):
    """window[c][t] (int16, or None for a window replaced by zeros)."""
    counters = Counters()
    result = Result()

    # Windowing
    windowed = [[0] * SAMPLES for _ in range(CHANNELS)]
    if window is not None:
        for c in range(CHANNELS):
            for t in range(SAMPLES):
                windowed[c][t] = (window[c][t] * HANN[t] + 32768) >> 16
    time_flags = [any(abs(v) >= L1_LIMIT for v in row) for row in windowed]

    # Forward time pass
    spectra = []
    time_exponents = []
    for c in range(CHANNELS):
        points = [(v, 0) for v in windowed[c]]
        out, exponent, _ = transform(points, False, "dit", time_flags[c], counters)
        spectra.append(out)
        time_exponents.append(exponent)
    time_exponent = max(time_exponents)
    for c in range(CHANNELS):
        shift = time_exponent - time_exponents[c]
        spectra[c] = [align(p, shift) for p in spectra[c]]

    # Channel pass
    slots = [slot_bin(register) for register in config.bins]
    tags = [slot_tag(register) for register in config.bins]
    old_powers = [state.powers[s] if state.tags[s] == tags[s] else 0 for s in range(SLOTS)]
    new_powers = [0] * SLOTS
    active = [False] * SLOTS
    channel_exponents = []
    columns = [[None] * CHANNELS for _ in range(SAMPLES)]
    for f in range(SAMPLES):
        column = [spectra[c][f] for c in range(CHANNELS)]
        first = any(l1_large(p) for p in column)
        bins, forward_exponent, _ = transform(column, False, "dif", first, counters)
        exponent = time_exponent + forward_exponent

        for s, (enable, slot_f, slot_k) in enumerate(slots):
            if enable and slot_f == f:
                instant = bin_power(bins[slot_k], exponent)
                new_powers[s] = smooth(old_powers[s], instant, config.smooth_shift)
                active[s] = new_powers[s] > config.threshold

        masked = []
        for k in range(CHANNELS):
            gain = fan_gain(f, k, config.vel_lo, config.vel_hi)
            point = bins[k]
            if gain == 0:
                point = (0, 0)
            elif gain == 1:
                point = align(point, 1)
            for s, (enable, slot_f, slot_k) in enumerate(slots):
                if enable and active[s] and ((f, k) == (slot_f, slot_k) or (f, k) == mirror(slot_f, slot_k)):
                    point = (0, 0)
            masked.append(point)

        first = any(l1_large(p) for p in masked)
        out, inverse_exponent, _ = transform(masked, True, "dit", first, counters)
        channel_exponents.append(forward_exponent + inverse_exponent)
        for c in range(CHANNELS):
            columns[f][c] = out[c]
    channel_exponent = max(channel_exponents)

    # Inverse time pass
    for c in range(CHANNELS):
        points = []
        first = False
        for f in range(SAMPLES):
            shift = channel_exponent - channel_exponents[f]
            value = columns[f][c]
            if shift == 0 and l1_large(value):
                first = True
            if shift == 1 and l1_large(align(value, 1)):
                first = True
            points.append(align(value, shift))
        out, exponent, _ = transform(points, True, "dit", first, counters)
        scale = time_exponent + channel_exponent + exponent - 11
        for n in range(SAMPLES):
            value = shift_round(out[n][0], -scale)
            if n < HOP:
                value += state.tail[c][n]
            sample, clipped = saturate(value)
            if n < HOP:
                result.hop[c][n] = sample
                counters.hop_saturations += clipped
            else:
                result.tail[c][n - HOP] = sample
                counters.tail_saturations += clipped

    for s in range(SLOTS):
        if slots[s][0]:
            result.powers[s] = new_powers[s]
            result.tags[s] = tags[s]
    result.active = sum(1 << s for s in range(SLOTS) if active[s] and slots[s][0])
    result.xform_saturations = counters.xform_saturations
    result.hop_saturations = counters.hop_saturations
    result.tail_saturations = counters.tail_saturations
    result.output_saturations = counters.hop_saturations + counters.tail_saturations
    result.exponents = {
        "time": time_exponents,
        "time_max": time_exponent,
        "channel": channel_exponents,
        "channel_max": channel_exponent,
    }
    return result


# --------------------------------------------------------------------------
# Beats
# --------------------------------------------------------------------------

def pack(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * i)
    return word


def unpack(word):
    return [to_signed(word >> (16 * i), 16) for i in range(4)]


def header_beats(powers, tags):
    beats = []
    for b in range(4):
        beats.append((powers[2 * b] & 0xFFFFFFFF) | ((powers[2 * b + 1] & 0xFFFFFFFF) << 32))
    beats.append(pack(tags[0:4]))
    beats.append(pack(tags[4:8]))
    return beats


def parse_header(beats):
    powers = []
    for b in range(4):
        powers.append(beats[b] & 0xFFFFFFFF)
        powers.append((beats[b] >> 32) & 0xFFFFFFFF)
    tags = [(beats[4 + s // 4] >> (16 * (s % 4))) & 0xFFFF for s in range(SLOTS)]
    return powers, tags


def window_beats(window):
    beats = []
    for t in range(SAMPLES):
        for j in range(8):
            beats.append(pack([window[4 * j + i][t] for i in range(4)]))
    return beats


def parse_window(beats):
    window = [[0] * SAMPLES for _ in range(CHANNELS)]
    for t in range(SAMPLES):
        for j in range(8):
            for i, sample in enumerate(unpack(beats[8 * t + j])):
                window[4 * j + i][t] = sample
    return window


def tail_beats(state):
    beats = header_beats(state.powers, state.tags)
    for c in range(CHANNELS):
        for i in range(8):
            beats.append(pack(state.tail[c][4 * i:4 * i + 4]))
    return beats


def parse_tail(beats):
    """A tail as received: missing beats read as zero, extra beats are dropped."""
    beats = list(beats[:TAIL_BEATS]) + [0] * max(0, TAIL_BEATS - len(beats))
    powers, tags = parse_header(beats[:HEADER_BEATS])
    tail = [[0] * HOP for _ in range(CHANNELS)]
    for c in range(CHANNELS):
        for i in range(8):
            tail[c][4 * i:4 * i + 4] = unpack(beats[HEADER_BEATS + 8 * c + i])
    return State(powers, tags, tail)


def result_beats(result):
    beats = header_beats(result.powers, result.tags)
    for c in range(CHANNELS):
        for i in range(8):
            beats.append(pack(result.hop[c][4 * i:4 * i + 4]))
        for i in range(8):
            beats.append(pack(result.tail[c][4 * i:4 * i + 4]))
    return beats


# --------------------------------------------------------------------------
# Fabric registers
# --------------------------------------------------------------------------

class Fabric:
    """BLOCK_COUNT as the fabric domain holds it, and STATUS.BLOCK_DONE."""

    def __init__(self):
        self.fabric_reset()

    def fabric_reset(self):
        self.block_count = 0
        self.block_done = 0

    def report(self, block_count, clear=False):
        """A status report. With clear set, a W1C write of BLOCK_DONE meets
        it in the same cycle, and the set wins."""
        block_count &= 0xFFFF
        step = (block_count ^ self.block_count) & 1
        self.block_count = block_count
        if step:
            self.block_done = 1
        elif clear:
            self.block_done = 0

    def write_status(self, value):
        if (value >> BLOCK_DONE_BIT) & 1:
            self.block_done = 0

    def read(self, offset):
        if offset == 0x000:
            return ID_VALUE
        if offset == 0x008:
            return self.block_done << BLOCK_DONE_BIT
        if offset == 0x00C:
            return self.block_count
        raise ValueError("offset 0x%03x is not modelled" % offset)
