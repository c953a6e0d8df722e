"""Bit-true model of the peak unit (cbs_peak)."""

SIZE = 64
OFFSET_LIMIT = 32                   # 1/64 pixel, half a pixel
THRESHOLD_RESET = 0x800000          # 1,024 x 8,192, see the peak section
VOLUME_FACTOR = 3                   # a surface's volume counts from 3 x PEAK_THRESHOLD
JOINT_FACTOR = 4                    # two agreeing surfaces count from 4 x PEAK_THRESHOLD together
VOLUME_RADIUS = 2                   # the volume is the sum of 5 x 5 words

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


def reaches(value, exponent, threshold):
    """value x 2^exponent >= threshold, as the unit compares it."""
    return value >= -(-threshold >> exponent)


def volume(tile, surface, position):
    """Sum of the 5 x 5 words centred on a maximum, wrapped at the edges."""
    x, y = position
    return sum(tile[((y + dy) % SIZE) * SIZE + (x + dx) % SIZE][surface]
               for dy in range(-VOLUME_RADIUS, VOLUME_RADIUS + 1)
               for dx in range(-VOLUME_RADIUS, VOLUME_RADIUS + 1))


def agree(positions, boxes):
    """The two maxima lie within one box of the coarser region on both axes,
    in frame pixels."""
    for axis in range(2):
        perf = signed6(positions[0][axis]) * boxes[0][axis]
        pic = signed6(positions[1][axis]) * boxes[1][axis]
        if abs(perf - pic) > max(boxes[0][axis], boxes[1][axis]):
            return False
    return True


def counts(heights, volumes, positions, boxes, exponent, threshold):
    """Which surfaces count: alone by height or by volume, or together when
    neither does alone, their maxima agree and their volumes add up."""
    alone = [heights[s] > 0 and (reaches(heights[s], exponent, threshold)
                                 or reaches(volumes[s], exponent, VOLUME_FACTOR * threshold))
             for s in range(2)]
    if any(alone):
        return alone
    joint = (heights[0] > 0 and heights[1] > 0 and agree(positions, boxes)
             and reaches(volumes[0] + volumes[1], exponent, JOINT_FACTOR * threshold))
    return [joint, joint]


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
    volumes = []
    shifts = []
    offsets = []
    for surface in range(2):
        height, position = find_peak(tile, surface)
        heights.append(height)
        positions.append(position)
        volumes.append(volume(bank_tile, surface, position))
    counted = counts(heights, volumes, positions, boxes, exponent, config["peak_threshold"])
    weights = [height if count else 0 for height, count in zip(heights, counted)]

    for surface, (height, position) in enumerate(zip(heights, positions)):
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
        "volumes": volumes,
        "positions": positions,
        "offsets": offsets,
        "shifts": shifts,
        "weights": weights,
    }
