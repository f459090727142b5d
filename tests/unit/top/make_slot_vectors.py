"""Per-slot control words from the reference model, for the slot vector bench of the top."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.config import R_NOM, Conf  # noqa: E402
from model.top import Nco, ResamplingAccumulator, WindowCounter  # noqa: E402

COLUMNS = ("freq rate fft_mode guard move distance strobe mu phase freq_word keep start move_flag; "
           "one quarter slot a line, decimal; move: the window moves by distance after this slot")


def slot_vectors(slots, seed):
    rng = random.Random(seed)
    resampler = ResamplingAccumulator()
    nco = Nco()
    window = WindowCounter(Conf())
    freq = 0
    rate = 0
    mode = (0, 0)
    since_start = None
    lines = [f"# {COLUMNS}\n"]
    for slot in range(slots):
        # The loop words and the mode change now and then; the first slot starts from zero
        if slot > 0 and rng.random() < 0.003:
            freq = rng.randint(-(1 << 27), 1 << 27) >> rng.randint(0, 16)
        if slot > 0 and rng.random() < 0.003:
            rate = rng.randint(-(1 << 23), 1 << 23) >> rng.randint(0, 10)
        if rng.random() < 0.00003:
            mode = (rng.choice((0, 1, 2, 3)), rng.randint(0, 3))
        if slot == slots * 2 // 5:
            mode = (2, 3)
        strobe, mu = resampler.slot((R_NOM + rate) & 0xFFFFFFFF)
        phase, freq_word = nco.slot(freq)
        keep = start = move = False
        if strobe:
            keep, start, move = window.output(Conf(fft_mode=mode[0], guard=mode[1]))
            if start:
                since_start = 0
            elif since_start is not None:
                since_start += 1

        # A move well inside the running window, as peak search asks for one, by d in [-G, N);
        # the longest moves of 8K with G = N/4 take the count past 15 bits
        distance = 0
        moved = since_start is not None and since_start == 150 and rng.random() < 0.7
        if moved:
            useful = window.conf.useful
            guard = window.conf.guard_length
            distance = rng.randint(-guard, -1) if rng.random() < 0.5 else rng.randint(0, useful - 1)
            if useful == 8192 and rng.random() < 0.5:
                distance = useful - 1
            window.move(distance)
            since_start = None
        fields = (freq & 0xFFFFFFFF, rate & 0xFFFFFFFF, mode[0], mode[1], int(moved), distance & 0x3FFF,
                  int(strobe), mu if strobe else 0, phase, freq_word & 0xFFFF, int(keep), int(start),
                  int(move))
        lines.append(" ".join(str(value) for value in fields) + "\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--slots", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.output.write_text(slot_vectors(arguments.slots, arguments.seed))


if __name__ == "__main__":
    main()
