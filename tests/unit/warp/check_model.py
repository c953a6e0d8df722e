import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import warp  # noqa: E402

passes = 0
failures = 0


def check(name, condition):
    global passes, failures
    if condition:
        passes += 1
    else:
        failures += 1
        print("FAIL %s" % name)


def random_plane(generator, lines, width):
    return [[generator.randrange(65536) for _ in range(width + 3)] for _ in range(lines + 3)]


def expected_frame(planes, frac_x, frac_y, width):
    beats = []
    for number, plane in enumerate(planes):
        pixels = warp.strip_order(warp.warp_plane(plane, frac_x, frac_y, width), width)
        per_strip = [min(warp.STRIP_STEP, width - warp.STRIP_STEP * s) for s in range(warp.strip_count(width))]
        index = 0
        for strip, count in enumerate(per_strip):
            for row in range(len(plane) - 3):
                for x in range(count):
                    user = 0
                    if x == 0 and row == 0:
                        user = 3 if number == 0 and strip == 0 else 2
                    beats.append((pixels[index], x == count - 1, user))
                    index += 1
    return beats


def horner(samples, fraction):
    left, centre, right, far = samples
    cubic = 3 * (centre - right) + far - left
    quadratic = 2 * left - 5 * centre + 4 * right - far
    first = cubic * fraction + (quadratic << 6)
    second = first * fraction + ((right - left) << 12)
    return (second * fraction + (centre << 19) + (1 << 18)) >> 19


# WEIGHTS
for fraction in range(64):
    tap_weights = warp.weights(fraction)
    check("weight sum %d" % fraction, sum(tap_weights) == warp.ONE)
    check("outer taps %d" % fraction, tap_weights[0] <= 0 and tap_weights[3] <= 0)
    check("inner taps %d" % fraction, tap_weights[1] >= 0 and tap_weights[2] >= 0)
check("fraction 0", warp.weights(0) == (0, 1 << 19, 0, 0))
check("fraction 32 symmetric", warp.weights(32) == (-32768, 294912, 294912, -32768))

# HORNER FORM OF THE RTL AGAINST THE WEIGHTS
generator = random.Random(11)
mismatches = 0
for _ in range(20000):
    fraction = generator.randrange(64)
    samples = [generator.choice((generator.randrange(-8192, 73728), -8192, 73727)) for _ in range(4)]
    if horner(samples, fraction) != warp.filter_taps(samples, warp.weights(fraction)):
        mismatches += 1
check("horner form", mismatches == 0)

# STREAM MODEL AGAINST DIRECT 2-D WARP
generator = random.Random(7)
cases = [(1, 1), (5, 2), (100, 3), (509, 1), (510, 2), (511, 1), (512, 2), (1021, 1), (4096, 1)]
for width, lines in cases:
    for frac_x, frac_y in [(0, 0), (63, 63), (generator.randrange(64), generator.randrange(64))]:
        planes = [random_plane(generator, lines, width) for _ in range(3)]
        got = warp.warp_frame(warp.frame_beats(planes, width, pad=0xFFFF), frac_x, frac_y, width)
        want = expected_frame(planes, frac_x, frac_y, width)
        check("frame width %d fraction %d %d" % (width, frac_x, frac_y), got == want)

# FRACTION 0 PASSES PIXELS THROUGH
plane = random_plane(generator, 4, 600)
lines = warp.warp_plane(plane, 0, 0, 600)
check("identity", all(lines[y][x] == plane[y + 1][x + 1] for y in range(4) for x in range(600)))

# CLAMPING
edge = [[0] * 12 for _ in range(2)] + [[65535] * 12 for _ in range(4)]
check("clamp high", max(max(line) for line in warp.warp_plane(edge, 32, 32, 9)) == 65535)
edge = [[65535] * 12 for _ in range(2)] + [[0] * 12 for _ in range(4)]
check("clamp low", min(min(line) for line in warp.warp_plane(edge, 32, 32, 9)) == 0)

# A BROKEN EXPECTATION MUST BE SEEN
planes = [random_plane(generator, 1, 20) for _ in range(3)]
got = warp.warp_frame(warp.frame_beats(planes, 20), 10, 20, 20)
want = expected_frame(planes, 10, 20, 20)
want[5] = ((want[5][0] + 1) & 0xFFFF, want[5][1], want[5][2])
check("broken expectation seen", got != want)

print("%d passed, %d failed" % (passes, failures))
sys.exit(1 if failures else 0)
