#!/usr/bin/env python3
"""Illkirch-XTC model self-test."""

import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
results = {"passed": 0, "failed": 0}


def load_model(path):
    spec = importlib.util.spec_from_file_location("xtc_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"  pass  {name}")
    else:
        results["failed"] += 1
        print(f"  FAIL  {name}: got {got}, expected {expected}")


def bins_with(values):
    bins = [0] * 128
    for b, value in values.items():
        bins[b] = value
    return bins


def run(m):
    canceller = m.Canceller(m.Config(taps=4))
    peaks = canceller.peaks

    # peaks
    print("peaks")
    check("plateau gives its lowest bin", peaks(bins_with({10: 5, 11: 5, 12: 5})), (5, 10, 0, 0))
    check("rising edge into a plateau", peaks(bins_with({9: 2, 10: 5, 11: 5, 12: 1})), (5, 10, 0, 0))
    check("no peak", peaks([0] * 128), (0, 0, 0, 0))
    check("bin 0 against H[-1] = 0", peaks(bins_with({0: 4, 1: 2})), (4, 0, 0, 0))
    check("bin 127 against H[128] = 0", peaks(bins_with({126: 3, 127: 6})), (6, 127, 0, 0))
    check("equal peaks, lower bin first", peaks(bins_with({70: 9, 20: 9})), (9, 20, 9, 70))
    check("largest two of three", peaks(bins_with({5: 7, 50: 9, 20: 7})), (9, 50, 7, 5))
    check("plateau and a later equal peak", peaks(bins_with({30: 8, 31: 8, 32: 3, 33: 8})), (8, 30, 8, 33))

    # plateaus that rise again
    print("rising plateaus")
    check("plateau rising to a peak", peaks(bins_with({1: 5, 2: 5, 3: 7})), (7, 3, 0, 0))
    check("second peak beyond a rising plateau", peaks(bins_with({10: 293, 11: 293, 12: 1175, 13: 587, 60: 146})),
          (1175, 12, 146, 60))
    check("falling plateau at bin 127", peaks(bins_with({100: 3, 126: 9, 127: 9})), (9, 126, 3, 100))
    check("rising plateau into bin 127", peaks(bins_with({124: 6, 125: 6, 126: 2, 127: 8})), (8, 127, 6, 124))
    check("falling plateau from bin 0", peaks(bins_with({0: 5, 1: 5, 2: 3, 40: 2})), (5, 0, 2, 40))
    check("rising plateau from bin 0", peaks(bins_with({0: 5, 1: 5, 2: 8, 3: 1})), (8, 2, 0, 0))
    check("falling plateau across a word boundary", peaks(bins_with({2: 1, 3: 6, 4: 6, 5: 6, 6: 2})), (6, 3, 0, 0))
    check("rising plateau across a word boundary", peaks(bins_with({6: 4, 7: 4, 8: 4, 9: 7, 20: 3})),
          (7, 9, 3, 20))

    # selection
    print("selection")
    config = m.Config(ratio=32, taps=4)
    canceller = m.Canceller(config)
    victim = 2 * 16 + 2
    view = [(0, 0, 0, 0)] * 128
    view[victim] = (100, 5, 0, 0)
    for p in (16 + 1, 16 + 3, 3 * 16 + 1, 3 * 16 + 3, 4 * 16 + 2):
        view[p] = (500, 5, 0, 0)
    chosen = canceller.select(victim, view)
    check("ties go to the lower offset", [o for o, n in chosen], [6, 8, 16, 18])
    view[4 * 16 + 2] = (501, 5, 0, 0)
    check("larger amplitude first", [o for o, n in canceller.select(victim, view)], [22, 6, 8, 16])
    view = [(0, 0, 0, 0)] * 128
    view[victim] = (100, 5, 0, 0)
    view[victim + 1] = (200, 5, 0, 0)
    check("ratio test is strict", canceller.select(victim, view), [])
    view[victim + 1] = (201, 5, 0, 0)
    check("one above the ratio qualifies", canceller.select(victim, view), [(13, victim + 1)])
    check("corner pixel has eight neighbours", len(m.neighbours(0)), 8)
    check("neighbours stay in the tile", sorted(n for o, n in m.neighbours(15)), [13, 14, 29, 30, 31, 45, 46, 47])

    # v-1 rule
    print("order of updates")
    entries = [("new", n) for n in range(128)]
    previous = [("old", n) for n in range(128)]
    view = canceller.selection_view(40, entries, previous)
    check("v-2 seen as rewritten", view[38][0], "new")
    check("v-1 seen as before its turn", view[39][0], "old")
    check("own entry from previous phase", view[40][0], "old")
    check("later pixels from previous phase", view[41][0], "old")

    # cancellation
    print("cancellation")
    config = m.Config(taps=4)
    config.kernel[0 * 32 + 13] = m.kernel_word([64, 0, 0, 0, 0])
    config.kernel[1 * 32 + 13] = m.kernel_word([0, 128, 0, 0, 0])
    config.kernel[0 * 32 + 11] = m.kernel_word([0, 100, 100, 100, 100])
    canceller = m.Canceller(config)
    histograms = [[0] * 128 for _ in range(128)]
    histograms[0] = [1000] * 128
    histograms[1] = bins_with({0: 1000, 3: 999, 31: 400, 32: 400, 127: 60000})
    canceller.cancel(histograms, 0, [(13, 1)], 128)
    check("full scale, quarter tap", histograms[0][0], 750)
    check("shift truncates", histograms[0][3], 751)
    check("zone 0 kernel at bin 31", histograms[0][31], 900)
    check("zone 1 kernel from bin 32", histograms[0][32], 800)
    check("zone 1 tap 1 reaches back into zone 0 bins", histograms[0][33], 800)
    histograms[2] = [1000] * 128
    canceller.cancel(histograms, 2, [(11, 1)], 128)
    check("no history below bin 0", histograms[2][0], 1000)
    check("tap 1 at bin 1", histograms[2][1], 610)
    check("taps beyond T ignored", histograms[2][4], 610)

    config = m.Config(taps=3)
    config.kernel[13] = m.kernel_word([40, 0, 0, 0, 0])
    canceller = m.Canceller(config)
    histograms[0] = bins_with({5: 50, 6: 10})
    histograms[1] = bins_with({5: 100, 6: 100})
    canceller.cancel(histograms, 0, [(13, 1), (13, 1)], 64)
    check("two aggressors subtract in turn", histograms[0][5], 36)
    check("saturates at zero", histograms[0][6], 0)
    config.kernel[13] = m.kernel_word([255, 255, 255, 255, 255])
    histograms[0] = bins_with({5: 65000})
    histograms[1] = bins_with({3: 65535, 4: 65535, 5: 65535})
    canceller.cancel(histograms, 0, [(13, 1)], 255)
    check("correction above 16 bits saturates", histograms[0][5], 0)

    # framing
    print("framing")

    class Counting(m.Canceller):
        def process_tile(self, words):
            return [words[0]]

    tile = [(k, int(k == 4095)) for k in range(4096)]
    check("good tile", Counting(config).run_stream(tile), ([0], [False]))
    early = [(7, 0), (8, 1)] + tile
    check("early in_last discards", Counting(config).run_stream(early), ([0], [True, False]))
    check("in_last on beat 0", Counting(config).run_stream([(9, 1)] + tile), ([0], [True, False]))
    late = [(k + 100, 0) for k in range(4096)] + [(1, 0), (2, 1)] + tile
    check("late in_last drops to the next in_last", Counting(config).run_stream(late), ([0], [True, False]))
    check("in_last on beat 4,094", Counting(config).run_stream(tile[:4094] + [(5, 1)] + tile),
          ([0], [True, False]))

    # peak beat
    print("peak beat")
    check("fields", m.peak_beat(127, (0xABCD, 0x7F, 0x1234, 0x05)),
          0xABCD | (0x7F << 16) | (0x1234 << 32) | (0x05 << 48) | (127 << 56) | (1 << 63))
    check("not last", m.peak_beat(3, (1, 2, 3, 4)) >> 56, 3)

    # whole tile
    print("whole tile")
    config = m.Config(ratio=32, scale1=128, scale2=0, taps=3)
    config.kernel[0 * 32 + 13] = m.kernel_word([128, 0, 0])
    histograms = [[0] * 128 for _ in range(128)]
    histograms[0] = bins_with({10: 300})
    histograms[1] = bins_with({10: 1000, 20: 100})
    beats = m.Canceller(config).process_tile(m.tile_words(histograms))
    check("victim wiped by its aggressor", beats[0] & 0xFFFFFFFF, 0)
    histograms[0] = bins_with({10: 900, 30: 50})
    histograms[1] = bins_with({10: 1000})
    config.ratio = 16
    beats = m.Canceller(config).process_tile(m.tile_words(histograms))
    check("pass 1 result", beats[0] & 0xFFFFFFFF, 400 | (10 << 16))
    check("skipped victim unchanged", beats[1] & 0xFFFFFFFF, 1000 | (10 << 16))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(HERE, "xtc_model.py"))
    args = parser.parse_args()
    print(f"testing {args.model}")
    run(load_model(args.model))
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
