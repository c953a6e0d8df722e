from math import cos, pi

SIZE = 64
HALF_MAX = 32767
REGIONS = ("perf", "pic")

WINDOW_BITS = 10

# Raised-cosine window in unsigned Q0.10, w(i) = 0.5 - 0.5 cos(2 pi (i + 0.5) / 64)
WINDOW = tuple(round((1 << WINDOW_BITS) * (0.5 - 0.5 * cos(2 * pi * (i + 0.5) / SIZE)))
               for i in range(SIZE))


def box_size(field):
    """Box width or height that the capture uses for a register field value."""
    return (field - 1) % SIZE + 1


def shift_for(width, height):
    """Right shift of a box run, ceil(log2(width * height)) + 1."""
    return (width * height - 1).bit_length() + 1


def contribution(run_sum, shift):
    """Run sum shifted right by shift, rounded half up."""
    return ((run_sum >> (shift - 1)) + 1) >> 1


def _round_product(a, b):
    return (a * b + (1 << (WINDOW_BITS - 1))) >> WINDOW_BITS


def window_coefficient(x, y):
    """w(x) w(y) in unsigned Q0.10."""
    return _round_product(WINDOW[x], WINDOW[y])


def windowed(value, coefficient):
    """Signed value times the coefficient, rounded half up (towards +infinity)."""
    return _round_product(value, coefficient)


class _Region:

    def __init__(self, config, name):
        self.x = config[name + "_x"]
        self.y = config[name + "_y"]
        self.width = box_size(config[name + "_width"])
        self.height = box_size(config[name + "_height"])
        self.shift = shift_for(self.width, self.height)
        self.end = self.x + SIZE * self.width
        self.sums = [[0] * SIZE for _ in range(SIZE)]
        self.rows_done = 0
        self.settled = None       # (line, pixel) where the region finished or stopped

    def active(self, line):
        return self.settled is None and line >= self.y

    def take_line(self, number, pixels):
        if len(pixels) < self.end:
            self.settled = (number, len(pixels) - 1)
            return

        row, line_in_box = divmod(number - self.y, self.height)
        for column in range(SIZE):
            start = self.x + column * self.width
            run = sum(pixels[start:start + self.width])
            previous = self.sums[row][column] if line_in_box else 0
            self.sums[row][column] = min(previous + contribution(run, self.shift), HALF_MAX)

        if line_in_box == self.height - 1:
            self.rows_done = row + 1
            if self.rows_done == SIZE:
                self.settled = (number, self.end - 1)

    def value(self, x, y):
        """Saturated box sum as stored before the mean pass, 0 in a zeroed row."""
        return self.sums[y][x] if y < self.rows_done else 0

    def mean(self):
        """Mean of the region's 4,096 stored halves, rounded half up."""
        total = sum(self.value(x, y) for y in range(SIZE) for x in range(SIZE))
        return (total + (1 << 11)) >> 12

    def half(self, x, y, mean):
        """Tile half after the mean pass: (v - mean) k(x, y), rounded."""
        return windowed(self.value(x, y) - mean, window_coefficient(x, y))


def capture(lines, config):
    """Capture one frame.

    Returns a dict with the tile, the finished box rows of each region and the
    (line, pixel) at which the tile became final, or None when only the next
    frame start ends the capture.
    """
    perf = _Region(config, "perf")
    pic = _Region(config, "pic")
    overlap = perf.x < pic.end and pic.x < perf.end

    for number, pixels in enumerate(lines):
        perf_active = perf.active(number)
        pic_active = pic.active(number)

        # Shared columns stop the picture window before it counts a pixel
        if overlap and perf_active and pic_active:
            pic.settled = (number, 0)
            pic_active = False

        if perf_active:
            perf.take_line(number, pixels)
        if pic_active:
            pic.take_line(number, pixels)

        if perf.settled is not None and pic.settled is not None:
            break

    means = (perf.mean(), pic.mean())
    tile = [(perf.half(x, y, means[0]), pic.half(x, y, means[1])) for y in range(SIZE) for x in range(SIZE)]

    final_pixel = None
    if perf.settled is not None and pic.settled is not None:
        final_pixel = max(perf.settled, pic.settled)

    return {
        "tile": tile,
        "rows": (perf.rows_done, pic.rows_done),
        "final_pixel": final_pixel,
    }


def capture_tile(lines, config):
    """Tile of one frame as 4,096 (re, im) pairs indexed by y * 64 + x."""
    return capture(lines, config)["tile"]
