#!/usr/bin/env python3
"""Reference extraction for the extractor unit testbench.

Writes one folder of hex files for each case: the configuration, the beam
table, the sweep as dump words, the expected path words and the store as it
must be after the extraction.
"""

import argparse
import math
import os
import random


def magnitude(i, q):
    a, b = abs(i), abs(q)
    return 2 * max(a, b) + min(a, b)


def sat16(x):
    return max(-32768, min(32767, x))


def divide(a, b):
    q = abs(a) // abs(b)
    return q if (a >= 0) == (b >= 0) else -q


def saturated(value):
    return abs(value[0]) >= 16383 or abs(value[1]) >= 16383


class Extraction:
    def __init__(self, store, table, config):
        self.store = store
        self.table = table
        self.span = config["span"]
        self.circular = config["circular"]
        self.threshold = config["threshold"]
        self.max_paths = config["max_paths"]
        self.refine = config["refine"]
        self.centre = config["centre"]

    def bin(self, k):
        if self.circular:
            return k % self.span
        return k if 0 <= k < self.span else None

    def search(self, beams, bins):
        best = None
        for b in beams:
            for k in sorted(bins):
                m = magnitude(*self.store[b][k])
                if best is None or m > best[2]:
                    best = (b, k, m)
        return best

    def estimate(self, b, k):
        s = self.store
        m0 = magnitude(*s[b][k])
        minus = self.bin(k - 1)
        plus = self.bin(k + 1)
        if minus is None or plus is None:
            offset = 0
            neighbour = plus if minus is None else minus
            clipped = saturated(s[b][k]) or saturated(s[b][neighbour])
        else:
            mm = magnitude(*s[b][minus])
            mp = magnitude(*s[b][plus])
            den = 2 * (2 * m0 - mm - mp)
            if den <= 0 or saturated(s[b][k]) or saturated(s[b][minus]) or saturated(s[b][plus]):
                offset, clipped = 0, True
            else:
                offset, clipped = divide((mp - mm) * 64, den), False

        beams = [j for j in (b - 1, b, b + 1) if 0 <= j <= 31]
        weights = {j: magnitude(*s[j][k]) for j in beams}
        c = self.centre[b]
        best = None
        for a in range(c - 16, c + 16):
            if not 0 <= a <= 255:
                continue
            score = sum(weights[j] * magnitude(*self.table[j][a]) for j in beams)
            if best is None or score > best[1]:
                best = (a, score)
        angle = best[0]

        num_i = num_q = den = 0
        for j in beams:
            ri, rq = self.table[j][angle]
            yi, yq = s[j][k]
            num_i += ri * yi + rq * yq
            num_q += ri * yq - rq * yi
            den += ri * ri + rq * rq
        d = den * (128 - abs(offset))
        if d == 0:
            amplitude = (0, 0)
            clipped = True
        else:
            amplitude = (sat16(divide(num_i * 16384, d)), sat16(divide(num_q * 16384, d)))
        return {"beam": b, "bin": k, "offset": offset, "angle": angle,
                "amplitude": amplitude, "clipped": clipped, "refined": False}

    def apply(self, path, sign):
        ai, aq = path["amplitude"]
        for j in range(32):
            ri, rq = self.table[j][path["angle"]]
            pi = ai * ri - aq * rq
            pq = ai * rq + aq * ri
            for t in range(-2, 3):
                k = self.bin(path["bin"] + t)
                if k is None:
                    continue
                c = max(0, 128 - abs(64 * t - path["offset"]))
                if c == 0:
                    continue
                di = (pi * c + 8192) >> 14
                dq = (pq * c + 8192) >> 14
                old = self.store[j][k]
                self.store[j][k] = (sat16(old[0] + sign * di), sat16(old[1] + sign * dq))

    def run(self):
        paths = []
        while len(paths) < self.max_paths:
            b, k, m = self.search(range(32), range(self.span))
            if m < self.threshold:
                break
            path = self.estimate(b, k)
            self.apply(path, -1)
            paths.append(path)
        for _ in range(self.refine if paths else 0):
            for p, old in enumerate(paths):
                self.apply(old, +1)
                beams = [j for j in (old["beam"] - 1, old["beam"], old["beam"] + 1) if 0 <= j <= 31]
                bins = {self.bin(old["bin"] + d) for d in range(-4, 5)} - {None}
                b, k, _ = self.search(beams, bins)
                path = self.estimate(b, k)
                path["refined"] = True
                self.apply(path, -1)
                paths[p] = path
        return paths


def path_word(index, last, path):
    ai, aq = path["amplitude"]
    return ((index << 59) | (int(last) << 58) | (int(path["clipped"]) << 57)
            | (int(path["refined"]) << 56) | (path["angle"] << 48) | (path["bin"] << 39)
            | ((path["offset"] & 0x7f) << 32) | ((ai & 0xffff) << 16) | (aq & 0xffff))


def store_words(store, span):
    lines = []
    for b in range(32):
        for w in range(128):
            word = 0
            for slot in range(4):
                k = 4 * w + slot
                i, q = store[b][k] if k < span else (0, 0)
                word |= ((i & 0xffff) << 16 | (q & 0xffff)) << (32 * slot)
            lines.append(f"{word:032x}")
    return lines


def make_case(rng, kind):
    span = rng.choice([126, 254, 510, 512])
    if kind == "edges":
        span = rng.choice([126, 510, 512])
    circular = span != 512
    table = [[(0, 0)] * 256 for _ in range(32)]
    for j in range(32):
        for a in range(256):
            gain = math.exp(-((a - (8 * j + 4)) / 20.0) ** 2)
            phase = 0.11 * a * (j - 15.5) + rng.uniform(-0.2, 0.2)
            table[j][a] = (max(-128, min(127, round(120 * gain * math.cos(phase)))),
                           max(-128, min(127, round(120 * gain * math.sin(phase)))))
    if kind == "zeros":
        for j in range(32):
            for a in range(256):
                if rng.random() < 0.5:
                    table[j][a] = (0, 0)
    if kind == "corner":
        for j in range(32):
            for a in range(256):
                table[j][a] = (rng.choice([-128, 127, rng.randint(-128, 127)]),
                               rng.choice([-128, 127, rng.randint(-128, 127)]))

    noise = rng.choice([0, 3, 40])
    store = [[(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(512)] for _ in range(32)]
    count = rng.randint(1, 10)
    for _ in range(count):
        beam = rng.randint(0, 31)
        if kind == "edges":
            beam = rng.choice([0, 31, beam])
        angle = max(0, min(255, 8 * beam + 4 + rng.randint(-8, 8)))
        k0 = rng.randint(0, span - 1)
        if kind == "edges":
            k0 = rng.choice([0, 1, span - 1, span - 2, k0])
        frac = rng.uniform(-0.5, 0.5)
        amp = rng.choice([200.0, 2000.0, 20000.0, 60000.0]) * rng.uniform(0.5, 1.0)
        ph = rng.uniform(0, 2 * math.pi)
        for j in range(32):
            ri, rq = table[j][angle]
            for t in range(-2, 3):
                tri = max(0.0, 1.0 - abs(t - frac))
                if tri == 0.0:
                    continue
                k = k0 + t
                if circular:
                    k %= span
                elif not 0 <= k < span:
                    continue
                vi = amp * tri * (ri * math.cos(ph) - rq * math.sin(ph)) / 128.0
                vq = amp * tri * (ri * math.sin(ph) + rq * math.cos(ph)) / 128.0
                i, q = store[j][k]
                store[j][k] = (int(i + vi), int(q + vq))
    for b in range(32):
        for k in range(512):
            i, q = store[b][k]
            store[b][k] = (max(-16383, min(16383, i)), max(-16383, min(16383, q))) if k < span else (0, 0)

    config = {
        "span": span,
        "circular": circular,
        "threshold": rng.choice([0, 64, 400, 4000]),
        "max_paths": rng.choice([1, 2, 5, 12, 24]),
        "refine": rng.randint(0, 3),
        "centre": [max(0, min(255, 8 * b + 4 + rng.randint(-6, 6))) for b in range(32)],
    }
    if kind == "edges":
        config["centre"][0] = rng.choice([0, 3, 10])
        config["centre"][31] = rng.choice([250, 255])
    return store, table, config


def write_case(folder, store, table, config):
    os.makedirs(folder, exist_ok=True)
    initial = store_words(store, config["span"])
    model = Extraction([row[:] for row in store], table, config)
    paths = model.run()
    final = store_words(model.store, config["span"])
    words = [path_word(i, i == len(paths) - 1, p) for i, p in enumerate(paths)]

    with open(os.path.join(folder, "config.hex"), "w") as f:
        values = [config["span"], int(config["circular"]), config["threshold"],
                  config["max_paths"], config["refine"], len(words)] + config["centre"]
        f.write("\n".join(f"{v:05x}" for v in values) + "\n")
    with open(os.path.join(folder, "table.hex"), "w") as f:
        for a in range(256):
            word = 0
            for j in range(32):
                ri, rq = table[j][a]
                word |= ((ri & 0xff) << 8 | (rq & 0xff)) << (16 * j)
            f.write(f"{word:0128x}\n")
    with open(os.path.join(folder, "store.hex"), "w") as f:
        f.write("\n".join(initial) + "\n")
    with open(os.path.join(folder, "final.hex"), "w") as f:
        f.write("\n".join(final) + "\n")
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        f.write("\n".join(f"{w:016x}" for w in words) + ("\n" if words else "0\n"))
    return config, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    kinds = ["plain", "edges", "zeros", "corner"]
    for n in range(args.cases):
        kind = kinds[n % len(kinds)]
        store, table, config = make_case(rng, kind)
        config, paths = write_case(os.path.join(args.folder, f"case_{n}"), store, table, config)
        clipped = sum(p["clipped"] for p in paths)
        print(f"case {n} ({kind}): span {config['span']} threshold {config['threshold']} "
              f"max {config['max_paths']} refine {config['refine']}: {len(paths)} paths, {clipped} clipped")


if __name__ == "__main__":
    main()
