#!/usr/bin/env python3
"""Illkirch-XTC reference model."""

import argparse
import sys
from dataclasses import dataclass, field

COLUMNS = 16
ROWS = 8
PIXELS = COLUMNS * ROWS
BINS = 128
WORDS = BINS // 4
BEATS = PIXELS * WORDS
CENTRE = 12
TILE_CYCLE_LIMIT = 38000

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_ERROR = 0x008
ADDR_RATIO = 0x00C
ADDR_SCALE = 0x010
ADDR_TILES = 0x014
ADDR_KERNEL = 0x400


def column(p):
    return p % COLUMNS


def row(p):
    return p // COLUMNS


def offset_of(dx, dy):
    return (dy + 2) * 5 + (dx + 2)


def neighbours(v):
    """Return (offset, pixel) for every neighbour inside the tile, by offset."""
    found = []
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            x = column(v) + dx
            y = row(v) + dy
            if 0 <= x < COLUMNS and 0 <= y < ROWS:
                found.append((offset_of(dx, dy), y * COLUMNS + x))
    return found


def kernel_word(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * k)
    return word


@dataclass
class Config:
    ratio: int = 0x20
    scale1: int = 64
    scale2: int = 64
    kernel: list = field(default_factory=lambda: [0] * 128)
    taps: int = 4

    def tap(self, zone, offset, k):
        return (self.kernel[zone * 32 + offset] >> (8 * k)) & 0xFF

    def register_writes(self):
        """APB writes that load this configuration, as (address, data)."""
        writes = [(ADDR_RATIO, self.ratio), (ADDR_SCALE, self.scale1 | (self.scale2 << 8))]
        for i, word in enumerate(self.kernel):
            writes.append((ADDR_KERNEL + 8 * i, word & 0xFFFFFFFF))
            writes.append((ADDR_KERNEL + 8 * i + 4, word >> 32))
        return writes


@dataclass
class PassStats:
    processed: int = 0
    aggressors: list = field(default_factory=list)


class Canceller:
    """Bit-exact behaviour of one tile, in the order the specification defines."""

    def __init__(self, config):
        self.config = config
        self.passes = []

    # peak entry
    def peak_list(self, bins):
        """Return (amplitude, bin) of every run of equal bins higher than the bins on both sides, at the run's first bin."""
        found = []
        before = 0
        first = 0
        while first < BINS:
            last = first
            while last + 1 < BINS and bins[last + 1] == bins[first]:
                last += 1
            after = bins[last + 1] if last + 1 < BINS else 0
            if before < bins[first] > after:
                found.append((bins[first], first))
            before = bins[first]
            first = last + 1
        return found

    def peaks(self, bins):
        found = sorted(self.peak_list(bins), key=lambda peak: (-peak[0], peak[1]))
        while len(found) < 2:
            found.append((0, 0))
        return (found[0][0], found[0][1], found[1][0], found[1][1])

    # selection
    def qualifies(self, aggressor_a0, victim_a0):
        return 16 * aggressor_a0 > self.config.ratio * victim_a0

    def selection_view(self, v, entries, previous):
        return [entries[n] if n <= v - 2 else previous[n] for n in range(PIXELS)]

    def select(self, v, view):
        victim_a0 = view[v][0]
        candidates = [(o, n) for o, n in neighbours(v) if self.qualifies(view[n][0], victim_a0)]
        candidates.sort(key=lambda c: (-view[c[1]][0], c[0]))
        return candidates[:4]

    # cancellation
    def history_bin(self, bins, b):
        return bins[b] if b >= 0 else 0

    def correction(self, aggressor_bins, b, offset, scale):
        zone = b // 32
        total = 0
        for k in range(self.config.taps):
            total += self.config.tap(zone, offset, k) * self.history_bin(aggressor_bins, b - k)
        return (total * scale) >> 15

    def subtract(self, value, correction):
        return max(0, value - correction)

    def cancel(self, histograms, v, chosen, scale):
        victim = histograms[v]
        for b in range(BINS):
            value = victim[b]
            for offset, n in chosen:
                value = self.subtract(value, self.correction(histograms[n], b, offset, scale))
            victim[b] = value

    def scale_of(self, number):
        return self.config.scale1 if number == 1 else self.config.scale2

    def run_pass(self, number, histograms, entries):
        stats = PassStats()
        previous = list(entries)
        scale = self.scale_of(number)
        for v in range(PIXELS):
            chosen = self.select(v, self.selection_view(v, entries, previous))
            stats.aggressors.append(len(chosen))
            if not chosen:
                continue
            stats.processed += 1
            self.cancel(histograms, v, chosen, scale)
            entries[v] = self.peaks(histograms[v])
        return stats

    # tile
    def process_tile(self, words):
        """Return the 128 peak beats of a good tile given its 4,096 ingress words."""
        histograms = [[0] * BINS for _ in range(PIXELS)]
        for k, word in enumerate(words):
            p, w = divmod(k, WORDS)
            for i in range(4):
                histograms[p][4 * w + i] = (word >> (16 * i)) & 0xFFFF
        entries = [self.peaks(histograms[p]) for p in range(PIXELS)]
        self.passes = [self.run_pass(1, histograms, entries), self.run_pass(2, histograms, entries)]
        self.histograms = histograms
        return [peak_beat(p, entries[p]) for p in range(PIXELS)]

    # framing
    def run_stream(self, beats):
        """Run (data, last) beats through ingress framing.

        Return the peak beats of every good tile and, for each beat with
        last set, whether it ended a misframed tile.
        """
        output = []
        segments = []
        tile = []
        dropping = False
        for data, last in beats:
            if dropping:
                if last:
                    dropping = False
                    segments.append(True)
                continue
            tile.append(data)
            if len(tile) == BEATS:
                if last:
                    output.extend(self.process_tile(tile))
                    segments.append(False)
                else:
                    dropping = True
                tile = []
            elif last:
                segments.append(True)
                tile = []
        return output, segments


def peak_beat(p, entry):
    a0, b0, a1, b1 = entry
    return a0 | (b0 << 16) | (a1 << 32) | (b1 << 48) | (p << 56) | (int(p == PIXELS - 1) << 63)


def tile_words(histograms):
    words = []
    for p in range(PIXELS):
        for w in range(WORDS):
            word = 0
            for i in range(4):
                word |= (histograms[p][4 * w + i] & 0xFFFF) << (16 * i)
            words.append(word)
    return words


def cycle_budget(canceller):
    """Return the plan's tile budget, with this tile's own victim counts."""
    rows = []
    datapath = 0
    for number, stats in enumerate(canceller.passes, start=1):
        cycles = stats.processed * WORDS * 4
        datapath += cycles
        rows.append((f"pass {number} datapath ({stats.processed} victims x 32 words x 4)", cycles))
    rows.append(("pass turn-around and peak output", 400))
    rows.append(("write-back stalls, at most", 768))
    rows.append(("total", datapath + 400 + 768))
    return rows


def print_budget(canceller, out=sys.stdout):
    print("tile cycle budget (plan), for information", file=out)
    for name, cycles in cycle_budget(canceller):
        print(f"  {name:<55} {cycles:>7}", file=out)
    print(f"  {'limit':<55} {TILE_CYCLE_LIMIT:>7}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Run one tile case through the model.")
    parser.add_argument("case", help="case folder written by make_cases.py")
    args = parser.parse_args()

    # read case
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import make_cases
    config, beats, expected = make_cases.read_case(args.case)

    # rerun and compare
    canceller = Canceller(config)
    output, segments = canceller.run_stream(beats)
    print(f"{args.case}: {len(beats)} beats, {len(segments)} segments, {len(output)} peak beats")
    if canceller.passes:
        print_budget(canceller)
    if output != expected:
        print("mismatch against the stored expectation")
        return 1
    print("matches the stored expectation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
