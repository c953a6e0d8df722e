#!/usr/bin/env python3
"""Write the transform unit test cases from the model.

Each case folder holds input.hex (the tile before the first run, storage
order), one expected_N.hex per run, and runs.txt with one line per run:
direction (0 forward, 1 inverse), exponent and cycles from start to done.
"""
import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import transform  # noqa: E402

SIZE = transform.SIZE


def word(value):
    re, im = value
    return f"{((re & 0xFFFF) << 16) | (im & 0xFFFF):08x}"


def random_tile(generator, amplitude):
    return [(generator.randint(-amplitude, amplitude - 1),
             generator.randint(-amplitude, amplitude - 1)) for _ in range(SIZE * SIZE)]


def impulse_tile(points, value):
    tile = [(0, 0)] * (SIZE * SIZE)
    for x, y in points:
        tile[y * SIZE + x] = value
    return tile


def tone_tile(kx, ky, amplitude):
    tile = []
    for y in range(SIZE):
        for x in range(SIZE):
            z = amplitude * cmath.exp(2j * cmath.pi * (kx * x + ky * y) / SIZE)
            tile.append((round(z.real), round(z.imag)))
    return tile


def spectrum_tile(bins, amplitude):
    """Bit-reversed storage order: bin (u, v) at position (rev6(u), rev6(v))."""
    tile = [(0, 0)] * (SIZE * SIZE)
    for u, v in bins:
        x = transform.rev6(u)
        y = transform.rev6(v)
        tile[y * SIZE + x] = amplitude
    return tile


def cases(seed):
    generator = random.Random(seed)
    return {
        "random_forward": (random_tile(generator, 32768), [0]),
        "random_inverse": (random_tile(generator, 32768), [1]),
        "small_forward": (random_tile(generator, 64), [0]),
        "impulse_forward": (impulse_tile([(0, 0), (17, 41)], (32767, -32768)), [0]),
        "tone_forward": (tone_tile(5, 60, 12000), [0]),
        "tone_inverse": (spectrum_tile([(3, 7)], (4000, -2000)), [1]),
        "round_trip": (random_tile(generator, 20000), [0, 1]),
    }


def write_case(folder, tile, directions, butterflies, broken=False):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "input.hex").write_text("".join(word(w) + "\n" for w in tile))
    lines = []
    for number, direction in enumerate(directions):
        tile, exponent = transform.run(tile, inverse=bool(direction))
        cycles, stalls = transform.schedule(butterflies, bool(direction))
        expected = list(tile)
        if broken and number == len(directions) - 1:
            re, im = expected[1234]
            expected[1234] = (re, im ^ 1)
        (folder / f"expected_{number}.hex").write_text(
            "".join(word(w) + "\n" for w in expected))
        lines.append(f"{direction} {exponent} {cycles}\n")
    (folder / "runs.txt").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--butterflies", type=int, choices=(1, 2), required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for name, (tile, directions) in cases(arguments.seed).items():
        write_case(arguments.folder / name, tile, directions, arguments.butterflies)
    tile, directions = cases(arguments.seed)["random_forward"]
    write_case(arguments.folder / "broken", tile, directions, arguments.butterflies, broken=True)


if __name__ == "__main__":
    main()
