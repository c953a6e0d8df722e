"""Bit-true model of the peak unit (cbs_peak)."""

SIZE = 64
OFFSET_LIMIT = 32                   # 1/64 pixel, half a pixel
THRESHOLD_RESET = 0x800000          # 1,024 x 8,192, see the peak section

DEFAULT_CONFIG = {
    "perf_box_width": 1,
    "perf_box_height": 1,
    "pic_box_width": 1,
    "pic_box_height": 1,
    "peak_threshold": THRESHOLD_RESET,
    "have_previous": True,
}


def signed6(value):
    return value - SIZE if value >= SIZE // 2 else value


# MAXIMA

def find_peak(tile, surface):
    """Largest value and its position, the smallest y * 64 + x among ties."""
    best = max(range(SIZE * SIZE), key=lambda i: (tile[i][surface], -i))
    return tile[best][surface], (best % SIZE, best // SIZE)


def counts(height, exponent, threshold):
    return height > 0 and (height << exponent) >= threshold


# PARABOLIC FIT

def fit_offset(left, centre, right):
    """Sub-pixel offset of the vertex in 1/64 pixel, -32 to 32."""
    curvature = 2 * centre - left - right
    if curvature <= 0:
        return 0
    slope = right - left
    magnitude = min((64 * abs(slope) + curvature) // (2 * curvature), OFFSET_LIMIT)
    return -magnitude if slope < 0 else magnitude


def neighbours(tile, surface, position, axis):
    x, y = position
    if axis == 0:
        left = ((x - 1) % SIZE, y)
        right = ((x + 1) % SIZE, y)
    else:
        left = (x, (y - 1) % SIZE)
        right = (x, (y + 1) % SIZE)
    return [tile[py * SIZE + px][surface] for px, py in (left, right)]


# WEIGHTED MEAN

def weighted_mean(weights, shifts):
    total = sum(w * s for w, s in zip(weights, shifts))
    weight = sum(weights)
    quotient = (2 * abs(total) + weight) // (2 * weight)
    return -quotient if total < 0 else quotient


def estimate(tile, exponent, config, bank_tile=None):
    """Estimate of one frame from the tile after the inverse transform.

    tile is the natural-order tile that the write stream of the last inverse
    pass carries. bank_tile, when given, is what the tile banks hold at the
    neighbour reads (the same tile unless a test makes them differ).
    """
    if bank_tile is None:
        bank_tile = tile
    boxes = (
        (config["perf_box_width"], config["perf_box_height"]),
        (config["pic_box_width"], config["pic_box_height"]),
    )

    heights = []
    positions = []
    weights = []
    shifts = []
    offsets = []
    for surface in range(2):
        height, position = find_peak(tile, surface)
        heights.append(height)
        positions.append(position)
        weights.append(height if counts(height, exponent, config["peak_threshold"]) else 0)
        surface_shift = []
        surface_offset = []
        for axis in range(2):
            left, right = neighbours(bank_tile, surface, position, axis)
            offset = signed6(position[axis]) * 64 + fit_offset(left, height, right)
            surface_offset.append(offset)
            surface_shift.append(offset * boxes[surface][axis])
        offsets.append(surface_offset)
        shifts.append(surface_shift)

    no_estimate = not config.get("have_previous", True) or sum(weights) == 0
    if no_estimate:
        estimate_x = 0
        estimate_y = 0
    else:
        estimate_x = weighted_mean(weights, [shifts[0][0], shifts[1][0]])
        estimate_y = weighted_mean(weights, [shifts[0][1], shifts[1][1]])

    return {
        "estimate_x": estimate_x,
        "estimate_y": estimate_y,
        "no_estimate": no_estimate,
        "heights": heights,
        "positions": positions,
        "offsets": offsets,
        "shifts": shifts,
        "weights": weights,
    }
