# =============================================================================
# engine_golden.py : expected looks of the transform engine unit test
# =============================================================================

import argparse
import math
import os
import random


# =============================================================================
# Arithmetic
# =============================================================================

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def rsh(value, amount):
    return 0 if amount >= 16 else (value + (1 << (amount - 1))) >> amount


def mul(value, coefficient):
    return (value * coefficient + 8192) >> 14


def mul2(a, c, b, d):
    return (a * c + b * d + 8192) >> 14


def cmul(sample, twiddle):
    (br, bi), (wr, wi) = sample, twiddle
    return (mul2(br, wr, -bi, wi), mul2(br, wi, bi, wr))


def redundant_signs(value):
    sign = (value >> 15) & 1
    count = 0
    for bit in range(14, -1, -1):
        if (value >> bit) & 1 != sign:
            break
        count += 1
    return count


def headroom(samples):
    return min(redundant_signs(part) for sample in samples for part in sample)


def align(samples, exponent, room):
    shift = min(room - 2, exponent)
    if shift > 0:
        samples = [(i << shift, q << shift) for i, q in samples]
    elif shift < 0:
        samples = [(rsh(i, -shift), rsh(q, -shift)) for i, q in samples]
    return samples, exponent - shift


def reverse(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def cosine(m):
    return round_away(16384 * math.cos(2 * math.pi * m / 256))


def sine(m):
    return round_away(16384 * math.sin(2 * math.pi * m / 256))


WEIGHT = [round_away(16384 * (0.54 - 0.46 * math.cos(2 * math.pi * j / 64))) for j in range(64)]


def butterfly(a, b, twiddle):
    product = cmul(b, twiddle)
    return ((a[0] + product[0], a[1] + product[1]), (a[0] - product[0], a[1] - product[1]))


# =============================================================================
# Range bin
# =============================================================================

def forward(pulses, exponents, emax):
    position = [(rsh(i, emax - e + 2), rsh(q, emax - e + 2)) for (i, q), e in zip(pulses, exponents)]
    exponent = emax + 2
    for k in range(128):
        position[k], position[k + 128] = butterfly(position[k], position[k + 128], (16384, 0))
    for stage in range(1, 8):
        position, exponent = align(position, exponent, headroom(position))
        half_span = 128 >> stage
        for group in range(1 << stage):
            m = reverse(group, 7)
            for k in range(half_span):
                top = 2 * group * half_span + k
                position[top], position[top + half_span] = butterfly(
                    position[top], position[top + half_span], (cosine(m), -sine(m)))
    return [position[reverse(f, 8)] for f in range(256)], exponent, headroom(position)


def look_pair(spectrum, look_starts):
    looks = []
    for start in look_starts:
        position = [None] * 64
        for i in range(32):
            n = reverse(2 * i, 6)
            a = spectrum[(start + n + 32) % 256]
            b = spectrum[(start + n) % 256]
            wa = (mul(a[0], WEIGHT[n + 32]), mul(a[1], WEIGHT[n + 32]))
            wb = (mul(b[0], WEIGHT[n]), mul(b[1], WEIGHT[n]))
            position[2 * i] = (wa[0] + wb[0], wa[1] + wb[1])
            position[2 * i + 1] = (wa[0] - wb[0], wa[1] - wb[1])
        looks.append(position)
    return looks


def range_bin(pulses, exponents, emax, centroid):
    spectrum, spectrum_exponent, spectrum_room = forward(pulses, exponents, emax)
    spectrum, window_exponent = align(spectrum, spectrum_exponent, spectrum_room)
    centroid_bin = ((centroid + 128) >> 8) % 256
    starts = [(centroid_bin - 128 + 64 * k) % 256 for k in range(4)]
    results = []
    for position in look_pair(spectrum, starts):
        exponent = window_exponent
        for stage in range(1, 6):
            position, exponent = align(position, exponent, headroom(position))
            for q in range(64):
                if q & (1 << stage):
                    continue
                m = (q % (1 << stage)) << (7 - stage)
                partner = q + (1 << stage)
                position[q], position[partner] = butterfly(position[q], position[partner], (cosine(m), sine(m)))
        results.append((position, exponent))
    return results


# =============================================================================
# Test cases
# =============================================================================

def sample_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def make_tile(generator, kind):
    full = lambda: generator.randint(-32768, 32767)
    if kind == "random":
        exponents = [generator.randint(0, 127) for _ in range(256)]
        data = [[(full(), full()) for _ in range(256)] for _ in range(8)]
    elif kind == "maximum":
        exponents = [127] * 256
        data = [[generator.choice([(-32768, -32768), (32767, 32767), (-32768, 32767), (full(), full())])
                 for _ in range(256)] for _ in range(8)]
    elif kind == "small":
        exponents = [0] * 256
        data = [[(generator.randint(-3, 3), generator.randint(-3, 3)) for _ in range(256)] for _ in range(8)]
    elif kind == "tone":
        exponents = [generator.choice([40, 41, 44]) for _ in range(256)]
        data = []
        for _ in range(8):
            frequency = generator.randint(0, 255)
            amplitude = generator.randint(1000, 32000)
            data.append([(round(amplitude * math.cos(2 * math.pi * frequency * p / 256)),
                          round(amplitude * math.sin(2 * math.pi * frequency * p / 256))) for p in range(256)])
    else:
        exponents = [generator.randint(0, 3) for _ in range(256)]
        data = [[(0, 0)] * 256 for _ in range(7)] + [[(-32768, -32768)] * 256]
    return exponents, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # burst, tile index, last, kind; the bursts count up with gaps and wrap the centroid
    plan = [(0, 0, 0, "random"), (0, 1, 1, "maximum"), (1, 0, 1, "small"),
            (3, 0, 0, "tone"), (3, 1, 1, "edge"), (4, 0, 1, "random")]
    centroids = {0: 0x0000, 1: 0xFFFF, 3: 0x7F80, 4: generator.randint(0, 65535)}
    azimuths = {burst: generator.randint(0, 65535) for burst in centroids}

    files = {name: open(os.path.join(arguments.out, name + ".hex"), "w")
             for name in ("tile_data", "tile_exponent", "tile_info", "queue", "look_data", "look_info")}
    for burst in range(256):
        files["queue"].write(f"{(centroids.get(burst, 0) << 16) | azimuths.get(burst, 0):08x}\n")

    for burst, tile_index, last, kind in plan:
        exponents, data = make_tile(generator, kind)
        emax = max(exponents)
        files["tile_info"].write(f"{(last << 31) | (emax << 16) | (tile_index << 8) | burst:08x}\n")
        for exponent in exponents:
            files["tile_exponent"].write(f"{exponent:02x}\n")
        for bin_index in range(8):
            pulses = data[bin_index]
            for k in range(128):
                word = (sample_word(*pulses[k]) << 32) | sample_word(*pulses[k + 128])
                files["tile_data"].write(f"{word:016x}\n")
            looks = range_bin(pulses, exponents, emax, centroids[burst])
            for half in range(2):
                for t in range(64):
                    upper = sample_word(*looks[half][0][t])
                    lower = sample_word(*looks[half + 2][0][t])
                    files["look_data"].write(f"{(upper << 32) | lower:016x}\n")
            exponent_word = sum(looks[k][1] << (8 * k) for k in range(4))
            range_number = 8 * tile_index + bin_index
            final = int(last and bin_index == 7)
            info = (azimuths[burst] << 48) | (exponent_word << 16) | (final << 15) | (range_number << 3)
            files["look_info"].write(f"{(burst << 64) | info:018x}\n")

    for handle in files.values():
        handle.close()


if __name__ == "__main__":
    main()
