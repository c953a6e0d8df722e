import os
import sys
from math import cos, pi

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import capture  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# Shift per box area, ceil(log2(area)) + 1
for width, height, shift in ((1, 1, 1), (1, 2, 2), (3, 1, 3), (2, 2, 3), (5, 1, 4), (4, 16, 7), (5, 13, 8),
                             (32, 64, 12), (41, 50, 13), (64, 64, 13)):
    check(capture.shift_for(width, height) == shift, f"shift of {width} x {height}")

# Register fields outside 1 to 64
check(capture.box_size(0) == 64 and capture.box_size(64) == 64 and capture.box_size(65) == 1, "box size rule")

# Window table against its formula and its symmetry
for i in range(64):
    exact = 1024 * (0.5 - 0.5 * cos(2 * pi * (i + 0.5) / 64))
    check(abs(capture.WINDOW[i] - exact) <= 0.5, f"window entry {i}")
    check(capture.WINDOW[i] == capture.WINDOW[63 - i], f"window symmetry {i}")
check(max(capture.WINDOW) == 1023, "window peak")

# Full-scale 64 x 64 boxes: shift 13, every line rounds to 512, 64 lines saturate
check(capture.contribution(64 * 65535, capture.shift_for(64, 64)) == 512, "full-scale line of a 64 x 64 box")
config = dict(perf_x=0, perf_y=0, perf_width=64, perf_height=64,
              pic_x=4096, pic_y=0, pic_width=4, pic_height=16)
row = [65535] * (4096 + 256)
result = capture.capture([row] * 4096, config)
check(result["rows"] == (64, 64), "full-scale rows")
check(all(word == (0, 0) for word in result["tile"]), "full-scale tile equals its mean and becomes zero")

# The mean pass: a tile whose halves are v(x, y) = 100 x + y has the mean
# (4,096 x 3,150 + 4,096 x 31.5 + 2,048) >> 12 = 3,182 (rounded half up), and
# each half becomes (v - 3,182) k(x, y) rounded half up
check(capture.windowed(-3, 512) == -1 and capture.windowed(-1, 512) == 0 and capture.windowed(3, 512) == 2,
      "signed products round half up")
ramp = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=1, pic_x=64, pic_y=0, pic_width=1, pic_height=1)
# Pixels are twice the half (box sum s = 1 shifts right by one with rounding)
ramp_lines = [[2 * (100 * (x % 64) + y) for x in range(128)] for y in range(64)]
ramp_result = capture.capture(ramp_lines, ramp)
for x, y in ((0, 0), (31, 31), (63, 17), (5, 60)):
    expected = capture.windowed(100 * x + y - 3182, capture.window_coefficient(x, y))
    check(ramp_result["tile"][y * 64 + x] == (expected, expected), f"mean pass at ({x}, {y})")
check(all(-32767 <= re <= 32767 and -32767 <= im <= 32767 for re, im in ramp_result["tile"]),
      "tile halves within +-32,767")

# A frame that ends early keeps only the finished box rows; the rows that are
# zeroed count as 0 in the mean and become (0 - mean) k(x, y)
short = capture.capture([row] * 100, config)
check(short["rows"] == (1, 6) and short["final_pixel"] is None, "frame ended early")
short_mean = (64 * 32767 + 2048) >> 12
check(all(short["tile"][y * 64 + x][0] == capture.windowed(-short_mean, capture.window_coefficient(x, y))
          for y in range(1, 64) for x in range(64)), "unfinished rows hold minus the mean, windowed")
check(short["tile"][0][0] == capture.windowed(32767 - short_mean, capture.window_coefficient(0, 0)),
      "finished row less the mean, windowed")

if failures:
    for message in failures:
        print("FAIL", message)
    sys.exit(1)
print("model checks pass")
