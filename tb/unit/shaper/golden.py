#!/usr/bin/env python3
"""Stimulus and expected fading blocks for the link_shaper unit bench, from the specification."""

import math
import random
import sys

MASK64 = (1 << 64) - 1


def round_half_away(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


RADIUS = []
for index in range(512):
    e, m = index >> 5, index & 31
    uc = ((32 + m + 0.5) * 2.0 ** (10 - e) + 0.5) / 65536
    RADIUS.append(round_half_away(4096 * math.sqrt(-2 * math.log(uc))))
QUARTER = [round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 256)) for i in range(64)]
COS = [round_half_away(32767 * math.cos(2 * math.pi * j / 256)) for j in range(128)]
SIN = [round_half_away(32767 * math.sin(2 * math.pi * j / 256)) for j in range(128)]


def sat16(v):
    return max(-32768, min(32767, v))


def half(v, on):
    return (v + 1) >> 1 if on else v


def bitrev8(i):
    return int(f"{i:08b}"[::-1], 2)


class Noise:
    def __init__(self, seed):
        self.state = seed if seed else 0x9E3779B97F4A7C15

    def call(self):
        s = self.state
        s ^= (s << 13) & MASK64
        s ^= s >> 7
        s ^= (s << 17) & MASK64
        self.state = s
        a = s >> 48
        b = (s >> 40) & 255
        if a == 0:
            index = 480
        else:
            e = 16 - a.bit_length()
            index = 32 * e + (((a << e) >> 10) & 31)
        r = RADIUS[index]
        q, i = b >> 6, b & 63
        cos, sin = [(QUARTER[63 - i], QUARTER[i]), (-QUARTER[i], QUARTER[63 - i]),
                    (-QUARTER[63 - i], -QUARTER[i]), (QUARTER[i], -QUARTER[63 - i])][q]
        return ((r * cos + (1 << 14)) >> 15, (r * sin + (1 << 14)) >> 15)


def shape(x, spectrum, forward_mask, inverse_mask):
    x = list(x)
    for s in range(8):
        h = 128 >> s
        on = (forward_mask >> s) & 1
        for i in range(256):
            if i & h:
                continue
            (ar, ai), (br, bi) = x[i], x[i + h]
            j = (i & (h - 1)) << s
            dr, di = ar - br, ai - bi
            if j:
                dr, di = ((dr * COS[j] + di * SIN[j] + (1 << 14)) >> 15,
                          (di * COS[j] - dr * SIN[j] + (1 << 14)) >> 15)
            x[i] = (sat16(half(ar + br, on)), sat16(half(ai + bi, on)))
            x[i + h] = (sat16(half(dr, on)), sat16(half(di, on)))
    for i in range(256):
        value = spectrum[bitrev8(i)]
        x[i] = (sat16((x[i][0] * value + (1 << 14)) >> 15), sat16((x[i][1] * value + (1 << 14)) >> 15))
    for s in range(8):
        h = 1 << s
        on = (inverse_mask >> s) & 1
        for i in range(256):
            if i & h:
                continue
            (ar, ai), (br, bi) = x[i], x[i + h]
            j = (i & (h - 1)) << (7 - s)
            if j:
                br, bi = ((br * COS[j] - bi * SIN[j] + (1 << 14)) >> 15,
                          (bi * COS[j] + br * SIN[j] + (1 << 14)) >> 15)
            x[i] = (sat16(half(ar + br, on)), sat16(half(ai + bi, on)))
            x[i + h] = (sat16(half(ar - br, on)), sat16(half(ai - bi, on)))
    return x[64:192]


def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def make_stimulus(path, case):
    rng = random.Random(case)
    spectra = []
    for _ in range(2):
        kind = rng.random()
        values = []
        for n in range(256):
            if case == 0:
                # lowpass Doppler-like shape, symmetric about bin 0
                f = min(n, 256 - n)
                values.append(int(32767 * math.exp(-(f / 12.0) ** 2)))
            else:
                values.append(rng.randint(-32768, 32767) if kind < 0.5 else rng.randint(-4000, 32767))
        spectra.append(values)
    seeds = [rng.getrandbits(64), 0 if case == 1 else rng.getrandbits(64)]
    scales = [0x00FF, rng.getrandbits(16), rng.getrandbits(16), 0x0000 if case else 0xFF00]
    with open(path, "w") as handle:
        for seed in seeds:
            handle.write(f"{seed:016x}\n")
        for scale in scales:
            handle.write(f"{scale:016x}\n")
        for values in spectra:
            for w in range(64):
                packed = 0
                for i in range(4):
                    packed |= (values[4 * w + i] & 0xFFFF) << (16 * i)
                handle.write(f"{packed:016x}\n")


def read_stimulus(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    seeds, scales = words[0:2], words[2:6]
    spectra = []
    for block in range(2):
        values = []
        for w in range(64):
            packed = words[6 + 64 * block + w]
            for i in range(4):
                v = (packed >> (16 * i)) & 0xFFFF
                values.append(v - 65536 if v & 0x8000 else v)
        spectra.append(values)
    return seeds, scales, spectra


def check(stimulus, log):
    seeds, scales, spectra = read_stimulus(stimulus)
    frames = []
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "start":
                frames.append(("start", int(fields[1], 16)))
            elif fields[0] == "frame":
                frames.append(("frame", int(fields[1]), int(fields[2], 16), int(fields[3]),
                               int(fields[4]), [int(v, 16) for v in fields[5:]]))
    noise = None
    history = {}
    spectrum_index = 0
    failures = 0
    count = 0
    longest = 0
    for event in frames:
        if event[0] == "start":
            noise = Noise(event[1])
            history = {tap: [(0, 0)] * 128 for tap in range(8)}
            continue
        _, tap, scale, spectrum_index, cycles, samples = event
        longest = max(longest, cycles)
        new = [noise.call() for _ in range(128)]
        expected = shape(history[tap] + new, spectra[spectrum_index], scale & 0xFF, scale >> 8)
        history[tap] = new
        wrong = [n for n in range(128) if word(expected[n]) != samples[n]]
        count += 1
        if wrong:
            failures += 1
            n = wrong[0]
            print(f"frame {count} tap {tap}: {len(wrong)} samples differ, first n={n} "
                  f"got {samples[n]:08x} expected {word(expected[n]):08x}")
    print(f"{count} frames checked, {failures} failed, frame cycles at most {longest}")
    return failures == 0 and count > 0


if __name__ == "__main__":
    if sys.argv[1] == "stimulus":
        make_stimulus(sys.argv[2], int(sys.argv[3]))
    else:
        sys.exit(0 if check(sys.argv[2], sys.argv[3]) else 1)
