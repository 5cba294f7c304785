# ==============================================================================
# matadi_model.py : bit-exact transaction model of the Matadi-SAS block
# ==============================================================================

import math

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

FFT_SIZE      = 256
LOOK_SIZE     = 64
LOOKS         = 4
TILE_BINS     = 8
TILE_PULSES   = 256
TILE_SAMPLES  = TILE_BINS * TILE_PULSES
TILE_OUTPUTS  = TILE_BINS * LOOKS * LOOK_SIZE
EXP_FIELD_MAX = 127
COEF_ONE      = 16384

CTRL_ENABLE     = 0x1
CTRL_STRESS     = 0x2
STATUS_FRAMING  = 0x1
STATUS_OVERFLOW = 0x2
STATUS_EXPONENT = 0x4
STATUS_BUSY     = 0x100
QUEUE_DEPTH     = 4


# ------------------------------------------------------------------------------
# Coefficient tables
# ------------------------------------------------------------------------------

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


COS = np.array([round_half_away(COEF_ONE * math.cos(2 * math.pi * m / FFT_SIZE))
                for m in range(FFT_SIZE)], dtype=np.int64)
SIN = np.array([round_half_away(COEF_ONE * math.sin(2 * math.pi * m / FFT_SIZE))
                for m in range(FFT_SIZE)], dtype=np.int64)
WINDOW = np.array([round_half_away(COEF_ONE * (0.54 - 0.46 * math.cos(2 * math.pi * j / LOOK_SIZE)))
                   for j in range(LOOK_SIZE)], dtype=np.int64)

BITREV7 = np.array([bit_reverse(g, 7) for g in range(128)], dtype=np.int64)
BITREV8 = np.array([bit_reverse(p, 8) for p in range(FFT_SIZE)], dtype=np.int64)
BITREV6 = np.array([bit_reverse(q, 6) for q in range(LOOK_SIZE)], dtype=np.int64)


# ------------------------------------------------------------------------------
# Fixed-point operations
# ------------------------------------------------------------------------------

def as_array(values):
    return np.asarray(values, dtype=np.int64)


def rsh(values, shift):
    values = as_array(values)
    shift = np.broadcast_to(as_array(shift), values.shape)
    if np.any(shift < 1):
        raise ValueError("rounding shift needs r >= 1")
    small = np.minimum(shift, 15)
    rounded = (values + (np.int64(1) << (small - 1))) >> small
    return np.where(shift >= 16, 0, rounded)


def mul(values, coef):
    return (as_array(values) * coef + (1 << 13)) >> 14


def mul2(a, c, b, d):
    return (as_array(a) * c + as_array(b) * d + (1 << 13)) >> 14


def cmul(b_re, b_im, w_re, w_im):
    return mul2(b_re, w_re, -as_array(b_im), w_im), mul2(b_re, w_im, b_im, w_re)


def redundant_sign_bits(values):
    values = as_array(values)
    check_16bit(values)
    folded = (values ^ (values >> 15)) & 0x7FFF
    _, length = np.frexp(folded.astype(np.float64))
    return 15 - length.astype(np.int64)


def headroom(*blocks):
    return int(min(int(redundant_sign_bits(block).min()) for block in blocks))


def check_16bit(values):
    if values.size and (values.min() < -32768 or values.max() > 32767):
        raise OverflowError("component outside 16 bits")


def align(re, im, exponent, head):
    shift = head - 2
    if shift > exponent:
        shift = exponent
    if shift > 0:
        re, im = as_array(re) << shift, as_array(im) << shift
    elif shift < 0:
        re, im = rsh(re, -shift), rsh(im, -shift)
    check_16bit(re)
    check_16bit(im)
    return re, im, exponent - shift


# ------------------------------------------------------------------------------
# Forward transform
# ------------------------------------------------------------------------------

def align_input(re, im, pulse_exp):
    pulse_exp = as_array(pulse_exp)
    emax = int(pulse_exp.max())
    shift = emax - pulse_exp + 2
    return rsh(re, shift), rsh(im, shift), emax + 2


def forward_pass(re, im, stage):
    half = 128 >> stage
    groups = 1 << stage
    re = as_array(re).reshape(groups, 2, half)
    im = as_array(im).reshape(groups, 2, half)
    m = BITREV7[:groups].reshape(groups, 1)
    t_re, t_im = cmul(re[:, 1, :], im[:, 1, :], COS[m], -SIN[m])
    out_re = np.stack([re[:, 0, :] + t_re, re[:, 0, :] - t_re], axis=1).reshape(FFT_SIZE)
    out_im = np.stack([im[:, 0, :] + t_im, im[:, 0, :] - t_im], axis=1).reshape(FFT_SIZE)
    check_16bit(out_re)
    check_16bit(out_im)
    return out_re, out_im


def forward_transform(re, im, pulse_exp, trace=None):
    """Returns the spectrum X[f] in natural order, its exponent B_S and headroom H_S."""
    re, im, exponent = align_input(re, im, pulse_exp)
    for stage in range(8):
        if stage > 0:
            re, im, exponent = align(re, im, exponent, head)
        re, im = forward_pass(re, im, stage)
        head = headroom(re, im)
        if trace is not None:
            trace.append(("forward", stage, exponent, head))
    return re[BITREV8], im[BITREV8], exponent, head


# ------------------------------------------------------------------------------
# Looks
# ------------------------------------------------------------------------------

def centroid_bin(centroid):
    return ((centroid + 128) // 256) % 256


def look_start(centroid, look):
    return (centroid_bin(centroid) - 128 + 64 * look) % 256


def window_pass(spec_re, spec_im, start):
    n = BITREV6[0:LOOK_SIZE:2]
    a_index = (start + n + 32) % FFT_SIZE
    b_index = (start + n) % FFT_SIZE
    wa, wb = WINDOW[n + 32], WINDOW[n]
    a_re, a_im = mul(spec_re[a_index], wa), mul(spec_im[a_index], wa)
    b_re, b_im = mul(spec_re[b_index], wb), mul(spec_im[b_index], wb)
    re = np.empty(LOOK_SIZE, dtype=np.int64)
    im = np.empty(LOOK_SIZE, dtype=np.int64)
    re[0::2], re[1::2] = a_re + b_re, a_re - b_re
    im[0::2], im[1::2] = a_im + b_im, a_im - b_im
    check_16bit(re)
    check_16bit(im)
    return re, im


def inverse_pass(re, im, stage):
    span = 1 << stage
    blocks = LOOK_SIZE // (2 * span)
    re = as_array(re).reshape(blocks, 2, span)
    im = as_array(im).reshape(blocks, 2, span)
    m = (np.arange(span) << (7 - stage)).reshape(1, span)
    t_re, t_im = cmul(re[:, 1, :], im[:, 1, :], COS[m], SIN[m])
    out_re = np.stack([re[:, 0, :] + t_re, re[:, 0, :] - t_re], axis=1).reshape(LOOK_SIZE)
    out_im = np.stack([im[:, 0, :] + t_im, im[:, 0, :] - t_im], axis=1).reshape(LOOK_SIZE)
    check_16bit(out_re)
    check_16bit(out_im)
    return out_re, out_im


def look_transform(spec_re, spec_im, spec_exp, spec_head, start, trace=None):
    """Returns the look's exponent E_k and samples t = 0..63."""
    al_re, al_im, exponent = align(spec_re, spec_im, spec_exp, spec_head)
    re, im = window_pass(al_re, al_im, start)
    head = headroom(re, im)
    if trace is not None:
        trace.append(("window", 0, exponent, head))
    for stage in range(1, 6):
        re, im, exponent = align(re, im, exponent, head)
        re, im = inverse_pass(re, im, stage)
        head = headroom(re, im)
        if trace is not None:
            trace.append(("inverse", stage, exponent, head))
    return exponent, re, im


def range_bin_looks(re, im, pulse_exp, centroid):
    spec_re, spec_im, spec_exp, spec_head = forward_transform(re, im, pulse_exp)
    return [look_transform(spec_re, spec_im, spec_exp, spec_head, look_start(centroid, k))
            for k in range(LOOKS)]


# ------------------------------------------------------------------------------
# Sample and tag words
# ------------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sample_word(mark, exponent, i, q):
    return ((mark & 1) << 39) | ((exponent & 0x7F) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split_sample(word):
    return (word >> 39) & 1, (word >> 32) & 0x7F, to_signed16(word >> 16), to_signed16(word)


def tag_word(burst, range_bin, look, azimuth):
    return ((burst % 4) << 30) | ((range_bin & 0xFFF) << 18) | ((look & 3) << 16) | (azimuth & 0xFFFF)


def tile_looks(tile, centroid):
    """Looks of all eight range bins of one tile, as (exponent, I, Q) lists."""
    words = np.asarray(tile, dtype=np.uint64)
    i = ((words >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.int64)
    q = (words & np.uint64(0xFFFF)).astype(np.int64)
    i = np.where(i >= 0x8000, i - 0x10000, i).reshape(TILE_PULSES, TILE_BINS)
    q = np.where(q >= 0x8000, q - 0x10000, q).reshape(TILE_PULSES, TILE_BINS)
    pulse_exp = ((words >> np.uint64(32)) & np.uint64(0x7F)).astype(np.int64).reshape(TILE_PULSES, TILE_BINS)[:, 0]
    return [range_bin_looks(i[:, b], q[:, b], pulse_exp, centroid) for b in range(TILE_BINS)]


# ------------------------------------------------------------------------------
# Queue pushes
# ------------------------------------------------------------------------------

def queue_push(count, releases):
    """Judges a QUEUE write that the core takes at an edge where count entries
    are queued and releases entries (0 or 1) are released.

    Fullness is judged against the count after the release of the same edge,
    so a push and a release at one edge both take effect, also on a full
    queue. A push to a full queue at an edge without a release is refused:
    SLVERR, queue unchanged, STATUS.OVERFLOW set.
    Returns whether the push is taken and the count after the edge.
    """
    if releases not in (0, 1) or releases > count or not 0 <= count <= QUEUE_DEPTH:
        raise ValueError("no such queue state: %d queued, %d released" % (count, releases))
    left = count - releases
    taken = left < QUEUE_DEPTH
    return taken, left + (1 if taken else 0)


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class Burst:
    def __init__(self, number, count):
        self.number   = number
        self.count    = count
        self.tiles    = []
        self.partial  = []
        self.complete = False


class Matadi:
    """Transaction model from a core reset: framing, queue, tags and output stream.

    Timing is not modelled. Samples are given in accepted order, register
    writes between them, and the state can be read at any point of the input
    stream with the engine drained.
    """

    def __init__(self):
        self.tiles_reg     = 1
        self.markers       = 0
        self.bursts        = []
        self.entries       = []
        self.tail          = False
        self.accepted      = 0
        self.fault_samples = []
        self.framing       = False
        self.exponent      = False
        self.done_tiles    = []
        self.look_cache    = {}

    # registers

    def write_tiles(self, value):
        self.tiles_reg = value & 0xFF

    def push(self, centroid, azimuth):
        self.entries.append(((centroid & 0xFFFF) << 16) | (azimuth & 0xFFFF))

    # input stream

    def accept(self, word):
        index = self.accepted
        self.accepted += 1
        mark = (word >> 39) & 1
        burst = self.bursts[-1] if self.bursts else None
        if mark:
            if burst is not None and not burst.complete:
                self.fault(index)
            if burst is not None:
                burst.partial = []
            burst = Burst(self.markers, self.tiles_reg or 256)
            self.markers += 1
            self.bursts.append(burst)
            self.tail = False
        elif burst is None:
            return
        elif burst.complete:
            if not self.tail:
                self.fault(index)
                self.tail = True
            return
        burst.partial.append(word)
        if len(burst.partial) == TILE_SAMPLES:
            burst.tiles.append(burst.partial)
            burst.partial = []
            self.done_tiles.append((burst, len(burst.tiles) - 1))
            if len(burst.tiles) == burst.count:
                burst.complete = True

    def fault(self, index):
        self.fault_samples.append(index)
        self.framing = True

    # output stream

    def entry_of(self, burst):
        if burst.number >= len(self.entries):
            return None
        return self.entries[burst.number]

    def looks_of(self, burst, tile_index):
        entry = self.entry_of(burst)
        if entry is None:
            raise LookupError("burst %d has no queue entry" % burst.number)
        key = (id(burst.tiles[tile_index]), entry >> 16)
        if key not in self.look_cache:
            self.look_cache[key] = tile_looks(burst.tiles[tile_index], entry >> 16)
        return self.look_cache[key]

    def tile_output(self, burst, tile_index):
        azimuth = self.entry_of(burst) & 0xFFFF if self.entry_of(burst) is not None else 0
        words = []
        for bin_index, looks in enumerate(self.looks_of(burst, tile_index)):
            range_bin = TILE_BINS * tile_index + bin_index
            for look, (exponent, re, im) in enumerate(looks):
                tag = tag_word(burst.number, range_bin, look, azimuth)
                field = min(exponent, EXP_FIELD_MAX)
                for t in range(LOOK_SIZE):
                    words.append((tag, sample_word(t == 0, field, int(re[t]), int(im[t]))))
        return words

    def outputs(self):
        words = []
        for burst, tile_index in self.done_tiles:
            words.extend(self.tile_output(burst, tile_index))
        return words

    def tile_exponent_over(self, burst, tile_index):
        return any(exponent > EXP_FIELD_MAX
                   for looks in self.looks_of(burst, tile_index)
                   for exponent, _, _ in looks)

    # drained state

    def released(self):
        taken = [burst for burst in self.bursts if burst.tiles]
        if not taken:
            return 0
        last = taken[-1]
        return last.number + (1 if last.complete else 0)

    def output_count(self):
        return len(self.done_tiles) * TILE_OUTPUTS

    def bursts_reg(self):
        return self.markers % 256

    def busy(self):
        """STATUS.BUSY in the drained state. Every look of a complete tile
        has left by then unless the tile's burst has no queue entry, and such
        a tile waits in the engine or in the corner turn. A partly filled
        tile does not count."""
        return any(self.entry_of(burst) is None for burst, _ in self.done_tiles)


# ------------------------------------------------------------------------------
# Look signature
# ------------------------------------------------------------------------------

def crc_update(crc, word, bits=40):
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 31) & 1) ^ ((word >> position) & 1)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def look_signatures(words):
    """One (tag, CRC-32 of the 64 data words) pair per look."""
    signatures = []
    for start in range(0, len(words), LOOK_SIZE):
        crc = 0xFFFFFFFF
        for _, data in words[start:start + LOOK_SIZE]:
            crc = crc_update(crc, data)
        signatures.append((words[start][0], crc))
    return signatures
