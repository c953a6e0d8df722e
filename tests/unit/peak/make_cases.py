"""Write the peak unit's test cases and the model's expected results.

Usage: make_cases.py OUTPUT_DIRECTORY [--break]

--break adds one LSB to the first expected estimate_x, for the run that must
fail.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import peak  # noqa: E402

SIZE = 64
POINTS = SIZE * SIZE


def clip(value):
    return max(-32768, min(32767, int(value)))


def wrapped(distance):
    return (distance + SIZE / 2) % SIZE - SIZE / 2


def paraboloid(centre, height, curvature, floor, generator=None, noise=0):
    """A peak of the given height at a fractional centre, over a floor."""
    values = []
    for y in range(SIZE):
        for x in range(SIZE):
            dx = wrapped(x - centre[0])
            dy = wrapped(y - centre[1])
            value = max(floor, height - curvature * (dx * dx + dy * dy))
            if generator is not None and noise:
                value += generator.randint(-noise, noise)
            values.append(clip(round(value)))
    return values


def noise_surface(generator, amplitude):
    return [generator.randint(-amplitude, amplitude) for _ in range(POINTS)]


def constant(value):
    return [value] * POINTS


def tile_of(perforation, picture):
    return list(zip(perforation, picture))


class CaseWriter:
    def __init__(self, generator):
        self.generator = generator
        self.cases = []

    def add(self, name, tile, exponent, config, bank_tile=None, order=None, start_delay=4):
        config = dict(peak.DEFAULT_CONFIG, **config)
        if order is None:
            order = list(range(POINTS))
            self.generator.shuffle(order)
        expected = peak.estimate(tile, exponent, config, bank_tile)
        self.cases.append((name, tile, bank_tile or tile, order, exponent, config, start_delay, expected))
        return expected

    def write(self, directory, broken):
        os.makedirs(directory, exist_ok=True)
        words = lambda value, width: "%0*x" % ((width + 3) // 4, value & ((1 << width) - 1))
        with open(os.path.join(directory, "tiles.hex"), "w") as tiles, \
                open(os.path.join(directory, "banks.hex"), "w") as banks, \
                open(os.path.join(directory, "orders.hex"), "w") as orders, \
                open(os.path.join(directory, "settings.hex"), "w") as settings, \
                open(os.path.join(directory, "expected.hex"), "w") as expected_file, \
                open(os.path.join(directory, "names.txt"), "w") as names:
            for number, (name, tile, bank_tile, order, exponent, config, delay, expected) in enumerate(self.cases):
                for re, im in tile:
                    tiles.write(words(re, 16) + words(im, 16) + "\n")
                for re, im in bank_tile:
                    banks.write(words(re, 16) + words(im, 16) + "\n")
                for position in order:
                    orders.write(words(position, 12) + "\n")
                row = [exponent, config["perf_box_width"], config["perf_box_height"],
                       config["pic_box_width"], config["pic_box_height"], config["peak_threshold"],
                       int(config["have_previous"]), delay]
                for value in row:
                    settings.write(words(value, 32) + "\n")
                estimate_x = expected["estimate_x"] + (1 if broken and number == 0 else 0)
                row = [estimate_x, expected["estimate_y"], int(expected["no_estimate"]),
                       expected["heights"][0], expected["heights"][1], 0, 0, 0]
                for value in row:
                    expected_file.write(words(value, 32) + "\n")
                names.write("%d %s\n" % (number, name))
        with open(os.path.join(directory, "count.hex"), "w") as count:
            count.write("%x\n" % len(self.cases))


def build(generator):
    cases = CaseWriter(generator)
    strong = dict(perf_box_width=4, perf_box_height=2, pic_box_width=48, pic_box_height=36)

    # SINGLE PEAKS, WHOLE PIXELS
    perforation = paraboloid((5, 3), 30000, 900, -2000)
    picture = paraboloid((60, 40), 28000, 700, -1000)
    result = cases.add("single whole-pixel peaks", tile_of(perforation, picture), 10, strong)
    assert result["positions"] == [(5, 3), (60, 40)]
    assert result["offsets"] == [[5 * 64, 3 * 64], [-4 * 64, -24 * 64]]

    same = paraboloid((12, 50), 32000, 2000, 0)
    result = cases.add("single peak, same shift in both", tile_of(same, same), 9,
                       dict(perf_box_width=3, perf_box_height=3, pic_box_width=3, pic_box_height=3))
    assert result["estimate_x"] == 12 * 64 * 3 and result["estimate_y"] == -14 * 64 * 3

    # SUB-PIXEL PEAKS
    for number, (perf_centre, pic_centre) in enumerate([
            ((10.3, 20.7), (33.5, 31.25)),
            ((0.49, 63.51), (31.9, 32.1)),
            ((17.125, 9.875), (45.0625, 2.9375))]):
        perforation = paraboloid(perf_centre, 25000, 1200, -3000)
        picture = paraboloid(pic_centre, 21000, 600, -3000)
        result = cases.add("sub-pixel peaks %d" % number, tile_of(perforation, picture), 11, strong)
        for surface, centre in enumerate((perf_centre, pic_centre)):
            for axis in range(2):
                error = (result["offsets"][surface][axis] - 64 * centre[axis]) % (64 * SIZE)
                assert min(error, 64 * SIZE - error) <= 1, (centre, result["offsets"])

    # TIES
    perforation = constant(-500)
    for x, y in ((40, 2), (3, 10), (63, 1), (0, 5)):
        perforation[y * SIZE + x] = 20000
    picture = constant(100)
    for x, y in ((7, 7), (8, 7), (6, 7)):
        picture[y * SIZE + x] = 15000
    order = list(range(POINTS))
    generator.shuffle(order)
    for late in (1 * SIZE + 63, 7 * SIZE + 6):
        order.remove(late)
        order.append(late)
    result = cases.add("ties, the lowest index arrives last with the start", tile_of(perforation, picture), 8,
                       strong, order=order, start_delay=-1)
    assert result["positions"] == [(63, 1), (6, 7)]

    order = list(range(POINTS))
    generator.shuffle(order)
    tied = [7 * SIZE + 8, 7 * SIZE + 7, 7 * SIZE + 6]
    for position in tied:
        order.remove(position)
    order[100:100] = tied
    cases.add("ties inside one beat", tile_of(perforation, picture), 8, strong, order=order)

    # WRAP-AROUND NEIGHBOURS
    perforation = paraboloid((0.2, 0.3), 30000, 1000, -5000)
    picture = paraboloid((63.4, 63.45), 30000, 1000, -5000)
    cases.add("wrap at (0, 0) and (63, 63)", tile_of(perforation, picture), 10, strong)
    perforation = paraboloid((0, 63), 30000, 1000, -5000)
    picture = paraboloid((63, 0.4), 30000, 1000, -5000)
    cases.add("wrap at (0, 63) and (63, 0)", tile_of(perforation, picture), 10, strong)

    # NOISE BELOW THRESHOLD
    # A noise peak of about 230 against an ideal 4,092, scaled by 8,192 and
    # an inverse exponent of 9, is a raw height near 3,700.
    exponent = 9
    picture = noise_surface(generator, 3700)
    perforation = paraboloid((20.25, 44.5), 30000, 800, 0, generator, 400)
    result = cases.add("noise picture left out", tile_of(perforation, picture), exponent, strong)
    assert result["weights"][1] == 0 and result["weights"][0] > 0
    perforation = noise_surface(generator, 3700)
    result = cases.add("noise on both, no estimate", tile_of(perforation, picture), exponent, strong)
    assert result["no_estimate"]

    # NO PREVIOUS FRAME
    perforation = paraboloid((30, 30), 30000, 900, 0)
    cases.add("no previous frame", tile_of(perforation, perforation), 10,
              dict(strong, have_previous=False))

    # FLAT TOPS AND ONE-SIDED TOPS
    # The tie rule picks the leftmost of equal values, so a top that is flat
    # on both sides needs the wrap from x = 63 to x = 0.
    perforation = constant(0)
    for x in (63, 0, 1):
        perforation[10 * SIZE + x] = 8000
    picture = constant(0)
    picture[30 * SIZE + 40] = 8000
    picture[30 * SIZE + 41] = 8000
    result = cases.add("flat and one-sided tops", tile_of(perforation, picture), 12, strong)
    assert result["offsets"][0][0] == 0 and result["offsets"][1][0] == -24 * 64 + 32

    # BANKS THAT DIFFER FROM THE TRACKED STREAM
    perforation = paraboloid((25, 25), 20000, 1000, 0)
    picture = paraboloid((50, 12), 20000, 1000, 0)
    bank_tile = tile_of(perforation, picture)
    bank_tile[25 * SIZE + 26] = (20500, bank_tile[25 * SIZE + 26][1])
    bank_tile[24 * SIZE + 25] = (25000, bank_tile[24 * SIZE + 25][1])
    bank_tile[12 * SIZE + 51] = (bank_tile[12 * SIZE + 51][0], 30000)
    result = cases.add("neighbours above the centre", tile_of(perforation, picture), 10, strong, bank_tile)
    assert result["offsets"][0] == [25 * 64 + 32, 25 * 64]

    # THRESHOLD EDGES
    # Single-word peaks, so that the volumes stay below their limits and the
    # heights alone decide.
    perforation = paraboloid((8, 8), 1000, 2000, 0)
    picture = paraboloid((9, 9), 999, 2000, 0)
    edge = dict(strong, peak_threshold=1000 << 12)
    result = cases.add("threshold met exactly", tile_of(perforation, picture), 12, edge)
    assert result["weights"] == [1000, 0]
    odd = paraboloid((40, 4), 1001, 2000, 0)
    result = cases.add("threshold met exactly, odd height", tile_of(odd, perforation), 5,
                       dict(strong, peak_threshold=1001 << 5))
    assert result["weights"] == [1001, 0]
    result = cases.add("threshold with a large exponent", tile_of(perforation, picture), 30,
                       dict(strong, peak_threshold=0xFFFFFF))
    assert result["weights"] == [1000, 999]
    negative = constant(-7)
    result = cases.add("zero threshold, negative surface", tile_of(negative, picture), 0,
                       dict(strong, peak_threshold=0))
    assert result["weights"] == [0, 999]
    result = cases.add("threshold with a remainder below the shift", tile_of(perforation, picture), 3,
                       dict(strong, peak_threshold=999 * 8 + 1))
    assert result["weights"] == [1000, 0]

    # VOLUMES
    # A broad peak below the height's limit counts by its volume, the sum of
    # the 5 x 5 words around its maximum, against 3 x PEAK_THRESHOLD.
    broad = paraboloid((30, 12), 900, 10, 0)
    spike = paraboloid((50, 50), 900, 2000, 0)
    edge = dict(strong, peak_threshold=1000 << 12)
    result = cases.add("broad peak counts by its volume", tile_of(broad, spike), 12, edge)
    assert result["weights"] == [900, 0] and result["volumes"][0] >= 3000

    def ringed(centre, height, inner_total, outer):
        """A peak at centre whose 24 neighbours add up to inner_total, with
        words of value outer at distance 3 that a wrong window would take."""
        surface = constant(-3)
        cx, cy = centre
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                index = ((cy + dy) % SIZE) * SIZE + (cx + dx) % SIZE
                if max(abs(dx), abs(dy)) == 3:
                    surface[index] = outer
        neighbours = [(dx, dy) for dy in range(-2, 3) for dx in range(-2, 3) if (dx, dy) != (0, 0)]
        share, extra = divmod(inner_total, len(neighbours))
        for number, (dx, dy) in enumerate(neighbours):
            index = ((cy + dy) % SIZE) * SIZE + (cx + dx) % SIZE
            surface[index] = share + (1 if number < extra else 0)
        surface[cy * SIZE + cx] = height
        return surface

    # ceil(3 x 1,001 / 8) = 376: a volume of 375 stays out, 376 counts. The
    # peaks sit at the tile's corners, so the reads wrap on both axes.
    low = constant(-5)
    for total, counted in ((375, False), (376, True)):
        for centre in ((0, 63), (63, 1)):
            surface = ringed(centre, 100, total - 100, 60)
            result = cases.add("volume %d at (%d, %d), limit 376" % (total, centre[0], centre[1]),
                               tile_of(surface, low) if centre[0] == 0 else tile_of(low, surface), 3,
                               dict(strong, peak_threshold=1001))
            assert result["no_estimate"] == (not counted), result["volumes"]

    # Two surfaces that do not count alone count together when their maxima
    # agree within one box of the coarser region and their volumes add up to
    # 4 x PEAK_THRESHOLD: here ceil(4 x 1,001 / 8) = 501, alone 376.
    boxes = dict(perf_box_width=4, perf_box_height=1, pic_box_width=1, pic_box_height=3,
                 peak_threshold=1001)
    for name, perf_centre, pic_centre, totals, counted in (
            ("joint volumes agree, x apart by the coarser box", (2, 62), (12, 63), (250, 251), True),
            ("joint volumes just short", (2, 62), (12, 63), (250, 250), False),
            ("joint maxima apart in x", (2, 62), (13, 63), (300, 300), False),
            ("joint maxima apart in y", (62, 5), (57, 0), (300, 300), False),
            ("joint maxima agree at negative shifts", (62, 5), (57, 2), (300, 300), True)):
        perforation = ringed(perf_centre, 90, totals[0] - 90, 40)
        picture = ringed(pic_centre, 90, totals[1] - 90, 40)
        result = cases.add(name, tile_of(perforation, picture), 3, dict(strong, **boxes))
        assert result["no_estimate"] == (not counted), (name, result["volumes"])
        if counted:
            assert result["weights"] == [90, 90]

    # One surface that counts alone keeps the other out even when the two
    # would count together.
    perforation = ringed((2, 62), 130, 380, 40)
    picture = ringed((12, 63), 90, 250, 40)
    result = cases.add("alone before joint", tile_of(perforation, picture), 3, dict(strong, **boxes))
    assert result["weights"] == [130, 0]

    # EXTREMES
    lowest = constant(-32768)
    highest = paraboloid((32, 32), 32767, 30000, -32768)
    result = cases.add("lowest surface and largest negative shift", tile_of(lowest, highest), 0,
                       dict(perf_box_width=127, perf_box_height=127, pic_box_width=127,
                            pic_box_height=127, peak_threshold=1))
    assert result["positions"][0] == (0, 0)
    highest = paraboloid((31.49, 31.49), 32767, 30000, -32768)
    cases.add("largest positive shift", tile_of(highest, highest), 0,
              dict(perf_box_width=127, perf_box_height=127, pic_box_width=127,
                   pic_box_height=127, peak_threshold=1))
    highest = paraboloid((31, 32), 32767, 30000, -32768)
    cases.add("largest height, unequal boxes", tile_of(highest, lowest), 2,
              dict(perf_box_width=64, perf_box_height=1, pic_box_width=1, pic_box_height=64,
                   peak_threshold=1))

    # RANDOM SURFACES
    for number in range(6):
        centres = [(generator.uniform(0, 64), generator.uniform(0, 64)) for _ in range(2)]
        heights = [generator.randint(3000, 32000) for _ in range(2)]
        surfaces = [paraboloid(centres[s], heights[s], generator.uniform(100, 4000),
                               generator.randint(-20000, 0), generator, generator.randint(0, 300))
                    for s in range(2)]
        config = dict(perf_box_width=generator.randint(1, 64), perf_box_height=generator.randint(1, 64),
                      pic_box_width=generator.randint(1, 64), pic_box_height=generator.randint(1, 64),
                      peak_threshold=generator.choice([0, peak.THRESHOLD_RESET, generator.randrange(1 << 24)]))
        cases.add("random %d" % number, tile_of(*surfaces), generator.randint(4, 12), config,
                  start_delay=generator.choice([0, 1, 4]))
    return cases


def main(arguments):
    directory = arguments[0]
    broken = "--break" in arguments[1:]
    build(random.Random(2718)).write(directory, broken)


if __name__ == "__main__":
    main(sys.argv[1:])
