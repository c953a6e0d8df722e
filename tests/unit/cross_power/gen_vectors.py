import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cross_power as cp  # noqa: E402

SIZE = cp.SIZE
TILE_WORDS = SIZE * SIZE

# Each case is a list of passes: (have_previous, tile kind, reset cycle or 0).
CASES = {
    "random": [(0, "random", 0), (1, "random", 0), (1, "random", 0)],
    "edges": [(0, "edges", 0), (1, "edges", 0), (0, "random", 0)],
    "reset": [(0, "random", 0), (1, "random", 700), (0, "random", 0), (1, "random", 0)],
    "broken": [(0, "random", 0), (1, "random", 0)],
}


def random_tile(rng):
    tile = []
    for _ in range(TILE_WORDS):
        scale = rng.choice([8, 200, 4000, 32767])
        tile.append((rng.randint(-scale, scale), rng.randint(-scale, scale)))
    return tile


def edge_tile(rng):
    tile = random_tile(rng)
    extremes = [-32768, 32767, 0, 1, -1]
    for slot in range(cp.SLOTS):
        (kx, ky), (mx, my) = cp.slot_positions(slot)
        a = (rng.randint(-32767, 32767), rng.randint(-32767, 32767))
        kind = slot % 6
        if kind == 0:
            zk, zm = a, (a[0], -a[1])
        elif kind == 1:
            zk, zm = a, (-a[0], a[1])
        elif kind == 2:
            zk, zm = (0, 0), (0, 0)
        elif kind == 3:
            zk = (rng.choice(extremes), rng.choice(extremes))
            zm = (rng.choice(extremes), rng.choice(extremes))
        else:
            continue
        tile[ky * SIZE + kx] = zk
        tile[my * SIZE + mx] = zm
    return tile


def bank_image(tile):
    image = [0] * TILE_WORDS
    for y in range(SIZE):
        for x in range(SIZE):
            re, im = tile[y * SIZE + x]
            word = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
            image[cp.tile_bank(x, y) * 512 + cp.tile_address(x, y)] = word
    return image


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def generate(case, seed, directory):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    passes = CASES[case]

    initial = [rng.getrandbits(64) for _ in range(3 * cp.PHASE_ADDRESSES)]
    write_hex(os.path.join(directory, "phase_init.hex"), initial, 16)
    stored = cp.phases_from_words([initial[512 * b:512 * (b + 1)] for b in range(3)])

    control = [len(passes)]
    for index, (have_previous, kind, reset_cycle) in enumerate(passes):
        tile = random_tile(rng) if kind == "random" else edge_tile(rng)
        control += [have_previous, reset_cycle]
        write_hex(os.path.join(directory, f"tile_in_{index}.hex"), bank_image(tile), 8)
        if reset_cycle:
            continue
        out, phases = cp.cross_power(tile, stored if have_previous else None)
        stored = phases
        expected = bank_image(out)
        if case == "broken" and index == len(passes) - 1:
            expected[rng.randrange(TILE_WORDS)] ^= 1 << rng.randrange(32)
        write_hex(os.path.join(directory, f"tile_out_{index}.hex"), expected, 8)
        words = cp.phase_words(phases)
        write_hex(os.path.join(directory, f"phase_out_{index}.hex"), words[0] + words[1] + words[2], 16)
    write_hex(os.path.join(directory, "control.hex"), control, 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generate(args.case, args.seed, args.directory)


if __name__ == "__main__":
    main()
