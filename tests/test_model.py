# ==============================================================================
# test_model.py : reference model against float transforms and hand cases
# ==============================================================================

import filecmp
import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases                 # noqa: E402
import matadi_model as model     # noqa: E402

# Every stage rounds each component once or twice by at most half an LSB, so
# its added error has an rms of about 0.41 LSB.  After alignment the block
# peak lies between 4,096 and 8,192 LSB and random full-scale data keep an
# rms above 1,000 LSB, so 14 stages (8 forward, window, 5 inverse) add a
# relative rms error near sqrt(14) x 0.41 / 1,000 = 1.5e-3.  The bound below
# leaves a factor of 2.5 over that estimate; a wrong twiddle, order or look
# offset gives errors of order one.
TOLERANCE = 2.0 ** -8


# ------------------------------------------------------------------------------
# Float references
# ------------------------------------------------------------------------------

def relative_error(got, reference):
    return float(np.linalg.norm(got - reference) / np.linalg.norm(reference))


def float_spectrum(re, im, exponent):
    return np.fft.fft((np.asarray(re) + 1j * np.asarray(im)) * 2.0 ** np.asarray(exponent))


def float_look(spectrum, start):
    j = (np.arange(model.LOOK_SIZE) + 32) % model.LOOK_SIZE
    weighted = model.WINDOW[j] / model.COEF_ONE * spectrum[(start + j) % model.FFT_SIZE]
    return np.fft.ifft(weighted) * model.LOOK_SIZE


def fixed_value(re, im, exponent):
    return (np.asarray(re) + 1j * np.asarray(im)) * 2.0 ** exponent


def random_block(seed, low=-32768, high=32767):
    rng = np.random.default_rng(seed)
    return rng.integers(low, high + 1, model.FFT_SIZE), rng.integers(low, high + 1, model.FFT_SIZE)


# ------------------------------------------------------------------------------
# Against float transforms
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_forward_against_float(seed):
    re, im = random_block(seed)
    exponent = 7 * seed
    x_re, x_im, spec_exp, _ = model.forward_transform(re, im, np.full(model.FFT_SIZE, exponent))
    error = relative_error(fixed_value(x_re, x_im, spec_exp), float_spectrum(re, im, exponent))
    assert error < TOLERANCE


@pytest.mark.parametrize("seed", range(4))
def test_forward_with_pulse_exponents(seed):
    rng = np.random.default_rng(100 + seed)
    re, im = random_block(200 + seed)
    pulse_exp = rng.integers(40, 48, model.FFT_SIZE)
    al_re, al_im, al_exp = model.align_input(re, im, pulse_exp)
    x_re, x_im, spec_exp, _ = model.forward_transform(re, im, pulse_exp)
    error = relative_error(fixed_value(x_re, x_im, spec_exp), float_spectrum(al_re, al_im, al_exp))
    assert error < TOLERANCE


@pytest.mark.parametrize("centroid", [0, 127, 128, 5000, 32768, 40000, 65407, 65535])
def test_looks_against_float(centroid):
    re, im = random_block(centroid)
    x_re, x_im, spec_exp, spec_head = model.forward_transform(re, im, np.full(model.FFT_SIZE, 20))
    spectrum = fixed_value(x_re, x_im, spec_exp)
    for look in range(model.LOOKS):
        start = model.look_start(centroid, look)
        exponent, y_re, y_im = model.look_transform(x_re, x_im, spec_exp, spec_head, start)
        assert relative_error(fixed_value(y_re, y_im, exponent), float_look(spectrum, start)) < TOLERANCE


def test_float_check_rejects_a_wrong_twiddle(monkeypatch):
    re, im = random_block(7)
    reference = float_spectrum(re, im, 0)
    wrong = model.SIN.copy()
    wrong[model.BITREV7[3]] = -wrong[model.BITREV7[3]]
    monkeypatch.setattr(model, "SIN", wrong)
    x_re, x_im, spec_exp, _ = model.forward_transform(re, im, np.zeros(model.FFT_SIZE, dtype=np.int64))
    assert relative_error(fixed_value(x_re, x_im, spec_exp), reference) > TOLERANCE


def test_float_check_rejects_a_shifted_look():
    re, im = random_block(8)
    x_re, x_im, spec_exp, spec_head = model.forward_transform(re, im, np.zeros(model.FFT_SIZE, dtype=np.int64))
    spectrum = fixed_value(x_re, x_im, spec_exp)
    exponent, y_re, y_im = model.look_transform(x_re, x_im, spec_exp, spec_head, 1)
    assert relative_error(fixed_value(y_re, y_im, exponent), float_look(spectrum, 0)) > TOLERANCE


# ------------------------------------------------------------------------------
# Arithmetic rules by hand
# ------------------------------------------------------------------------------

def test_rounding_shift():
    assert model.rsh(5, 1) == 3
    assert model.rsh(-5, 1) == -2
    assert model.rsh(-6, 1) == -3
    assert model.rsh(6, 2) == 2
    assert model.rsh(-6, 2) == -1
    assert model.rsh(32767, 15) == 1
    assert model.rsh(-32768, 15) == -1
    assert model.rsh(-16384, 15) == 0
    assert model.rsh(32767, 16) == 0
    assert model.rsh(-32768, 40) == 0
    with pytest.raises(ValueError):
        model.rsh(3, 0)


def test_products():
    assert model.mul(16384, 16384) == 16384
    assert model.mul(1, 8192) == 1
    assert model.mul(-1, 8192) == 0
    assert model.mul(3, 1311) == 0
    assert model.mul(7, 1311) == 1
    assert model.mul2(8192, 8192, 8192, 8192) == 8192
    assert model.mul2(1, 8191, 1, 1) == 1
    assert model.mul2(1, 8191, 0, 0) == 0
    assert model.cmul(100, 0, 0, -16384) == (0, -100)
    assert model.cmul(0, 100, 0, -16384) == (100, 0)


def test_redundant_sign_bits():
    values = [0, -1, 1, 2, 8191, 8192, 16383, 16384, 32767, -8192, -8193, -16384, -16385, -32768]
    counts = [15, 15, 14, 13, 2, 1, 1, 0, 0, 2, 1, 1, 0, 0]
    assert list(model.redundant_sign_bits(values)) == counts
    assert model.headroom(np.array([100, -3]), np.array([0, 5000])) == 2
    assert model.headroom(np.array([100, -3]), np.array([0, 9000])) == 1


def test_alignment():
    re, im, exponent = model.align(np.array([100, -100]), np.array([0, 1]), 10, 8)
    assert (list(re), list(im), exponent) == ([6400, -6400], [0, 64], 4)
    re, im, exponent = model.align(np.array([100, -100]), np.array([0, 1]), 3, 8)
    assert (list(re), list(im), exponent) == ([800, -800], [0, 8], 0)
    re, im, exponent = model.align(np.array([20000, -3]), np.array([7, -20001]), 5, 0)
    assert (list(re), list(im), exponent) == ([5000, -1], [2, -5000], 7)
    re, im, exponent = model.align(np.array([9000]), np.array([0]), 5, 1)
    assert (list(re), list(im), exponent) == ([4500], [0], 6)
    re, im, exponent = model.align(np.array([5000]), np.array([0]), 0, 2)
    assert (list(re), list(im), exponent) == ([5000], [0], 0)


def test_input_alignment():
    re, im, exponent = model.align_input([8192, 8192, 100, -32768], [0, 3, -100, 0], [5, 3, 5, 0])
    assert exponent == 7
    assert list(re) == [2048, 512, 25, -256]
    assert list(im) == [0, 0, -25, 0]
    re, _, exponent = model.align_input([32767, 32767], [0, 0], [127, 110])
    assert exponent == 129 and list(re) == [8192, 0]


def test_coefficient_tables():
    assert model.COS[0] == 16384 and model.SIN[64] == 16384
    assert model.COS[32] == 11585 and model.SIN[32] == 11585
    assert model.COS[64] == 0 and model.COS[128] == -16384
    assert model.WINDOW[0] == 1311 and model.WINDOW[32] == 16384 and model.WINDOW[16] == 8847
    for m in range(model.FFT_SIZE):
        quarter, offset = divmod(m, 64)
        base = [model.COS[offset], -model.COS[64 - offset], -model.COS[offset], model.COS[64 - offset]]
        assert model.COS[m] == base[quarter]
        assert model.SIN[m] == model.COS[(64 - m) % model.FFT_SIZE]
    for j in range(1, model.LOOK_SIZE):
        assert model.WINDOW[j] == model.WINDOW[model.LOOK_SIZE - j]


def test_look_starts():
    assert model.centroid_bin(0) == 0
    assert model.centroid_bin(127) == 0
    assert model.centroid_bin(128) == 1
    assert model.centroid_bin(65407) == 255
    assert model.centroid_bin(65408) == 0
    assert [model.look_start(0, k) for k in range(4)] == [128, 192, 0, 64]
    assert [model.look_start(300, k) for k in range(4)] == [129, 193, 1, 65]


# ------------------------------------------------------------------------------
# Small cases by hand
# ------------------------------------------------------------------------------

def test_impulse_gives_flat_spectrum():
    re = np.zeros(model.FFT_SIZE, dtype=np.int64)
    im = np.zeros(model.FFT_SIZE, dtype=np.int64)
    re[0] = 8192
    trace = []
    x_re, x_im, spec_exp, spec_head = model.forward_transform(re, im, np.full(model.FFT_SIZE, 5), trace)
    assert trace[0] == ("forward", 0, 7, 3)
    assert trace[1] == ("forward", 1, 6, 2)
    assert all(step[2:] == (6, 2) for step in trace[2:])
    assert (spec_exp, spec_head) == (6, 2)
    assert np.all(x_re == 4096) and np.all(x_im == 0)

    w_re, w_im = model.window_pass(x_re, x_im, 0)
    assert (w_re[0], w_re[1]) == (4096 + 328, 4096 - 328)
    assert np.all(w_im == 0)

    # The rounded twiddles leave up to 2 LSB in Q of a look that is real in exact arithmetic.
    looks = [model.look_transform(x_re, x_im, spec_exp, spec_head, model.look_start(0, k)) for k in range(4)]
    for exponent, y_re, y_im in looks:
        assert exponent == looks[0][0]
        assert np.array_equal(y_re, looks[0][1]) and np.abs(y_im).max() <= 2
        assert int(np.argmax(y_re)) == 0
        peak = y_re[0] * 2.0 ** exponent
        assert abs(peak - model.WINDOW.sum() / 4 * 2 ** 6) < 2 ** (exponent + 3)


def test_exponent_floor_at_zero():
    re = np.zeros(model.FFT_SIZE, dtype=np.int64)
    im = np.zeros(model.FFT_SIZE, dtype=np.int64)
    re[0] = 100
    trace = []
    x_re, x_im, spec_exp, spec_head = model.forward_transform(re, im, np.zeros(model.FFT_SIZE, dtype=np.int64), trace)
    assert trace[0] == ("forward", 0, 2, 10)
    assert all(step[2] == 0 for step in trace[1:])
    assert np.all(x_re == 100) and spec_head == 8
    trace = []
    exponent, _, _ = model.look_transform(x_re, x_im, spec_exp, spec_head, 0, trace)
    assert exponent == 0 and all(step[2] == 0 for step in trace)


def test_exponent_field_saturates():
    rng = np.random.default_rng(9)
    block = model.Matadi()
    block.push(0, 0)
    for word in gen_cases.tile_words(rng, 127, True):
        block.accept(word)
    looks = block.looks_of(block.bursts[0], 0)
    assert all(exponent > 127 for bin_looks in looks for exponent, _, _ in bin_looks)
    assert block.tile_exponent_over(block.bursts[0], 0)
    tag, data = block.outputs()[0]
    mark, field, i, q = model.split_sample(data)
    exponent, re, im = looks[0][0]
    assert (mark, field, i, q) == (1, 127, re[0], im[0])


# ------------------------------------------------------------------------------
# Framing, queue and tags
# ------------------------------------------------------------------------------

def tile(mark, value=0):
    words = [model.sample_word(0, 3, value, -value) for _ in range(model.TILE_SAMPLES)]
    if mark:
        words[0] |= 1 << 39
    return words


def feed(block, words):
    for word in words:
        block.accept(word)


def test_framing_rules():
    block = model.Matadi()
    feed(block, tile(False)[:50])
    assert block.markers == 0 and not block.framing

    block.write_tiles(2)
    feed(block, tile(True))
    block.write_tiles(1)
    feed(block, tile(False)[:700])
    assert not block.framing
    feed(block, tile(True))
    assert block.fault_samples == [50 + 2048 + 700]
    assert [len(burst.tiles) for burst in block.bursts] == [1, 1]
    assert block.bursts[1].complete and not block.bursts[0].complete

    feed(block, tile(False)[:300])
    assert len(block.fault_samples) == 2 and len(block.bursts[1].tiles) == 1

    feed(block, tile(True)[:10])
    feed(block, tile(True))
    assert len(block.fault_samples) == 3 and block.bursts[2].tiles == []
    assert block.bursts_reg() == 4
    assert block.released() == 4
    assert [burst.number for burst, _ in block.done_tiles] == [0, 1, 3]


def test_marker_on_tile_boundary_is_early():
    block = model.Matadi()
    block.write_tiles(3)
    feed(block, tile(True))
    feed(block, tile(True))
    assert block.fault_samples == [2048]
    assert block.released() == 1


def test_zero_means_256_tiles():
    block = model.Matadi()
    block.write_tiles(0x100)
    feed(block, tile(True))
    assert block.bursts[0].count == 256 and not block.bursts[0].complete


def test_tags_and_order():
    block = model.Matadi()
    block.push(0x8000, 0x1234)
    block.push(0x0100, 0x0042)
    block.push(0x0200, 0x0777)
    block.write_tiles(1)
    feed(block, tile(True, 5))
    feed(block, tile(True, 9)[:20])
    feed(block, tile(True, 7))
    words = block.outputs()
    assert len(words) == 2 * model.TILE_OUTPUTS
    for index, (tag, data) in enumerate(words):
        tile_index, rest = divmod(index, model.TILE_OUTPUTS)
        range_bin, rest = divmod(rest, 256)
        look, t = divmod(rest, 64)
        burst, azimuth = (0, 0x1234) if tile_index == 0 else (2, 0x0777)
        assert tag == model.tag_word(burst, range_bin, look, azimuth)
        assert (data >> 39) == (t == 0)


def test_burst_without_entry_has_no_output():
    block = model.Matadi()
    feed(block, tile(True))
    with pytest.raises(LookupError):
        block.outputs()


def test_busy_in_drained_state():
    block = model.Matadi()
    block.push(0x8000, 0x1234)
    feed(block, tile(True)[:2047])
    assert not block.busy()
    feed(block, tile(True)[2047:])
    assert not block.busy()
    feed(block, tile(True))
    assert block.busy()
    block.push(0x0100, 0x0042)
    assert not block.busy()


# ------------------------------------------------------------------------------
# Committed vectors
# ------------------------------------------------------------------------------

def test_signature_changes_with_any_bit():
    words = [(0x11, model.sample_word(t == 0, 3, t, -t)) for t in range(64)]
    base = model.look_signatures(words)[0][1]
    for position in (0, 17, 39):
        changed = list(words)
        changed[5] = (0x11, words[5][1] ^ (1 << position))
        assert model.look_signatures(changed)[0][1] != base


@pytest.mark.parametrize("name", ["smoke", "framing", "exponent_queue", "core_reset"])
def test_committed_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES_DIR", str(tmp_path))
    gen_cases.CASES[name]()
    for suffix in (".par.hex", ".in.hex", ".out.hex"):
        assert filecmp.cmp(os.path.join(tmp_path, name + suffix),
                           os.path.join(ROOT, "tests", "cases", name + suffix), shallow=False)
