import math

SIZE = 64
POINTS = SIZE * SIZE
PASSES = 12
FIRST_SHIFT = 2
PIPELINE_DEPTH = 10                 # read request register to write request register
PASS_GAP = 5                        # idle issue slots between two passes
START_CYCLES = 4                    # start to first read request
DONE_CYCLES = PIPELINE_DEPTH + 1    # last read request to done


def twiddle(k):
    """Negated cosine and sine of 2 pi k / 64 in Q1.15."""
    angle = 2.0 * math.pi * k / SIZE
    cos_neg = -math.floor(32768.0 * math.cos(angle) + 0.5)
    sin_neg = -math.floor(32768.0 * math.sin(angle) + 0.5)
    return cos_neg, sin_neg


TWIDDLES = [twiddle(k) for k in range(SIZE // 2)]


def rev6(value):
    return int(f"{value:06b}"[::-1], 2)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def check_word(value):
    if not -32768 <= value <= 32767:
        raise OverflowError(f"butterfly result {value} does not fit 16 bits")
    return value


# PASS ORDER

def pass_order(inverse):
    """(axis, bit) of the 12 passes: axis 0 pairs along x (rows), 1 along y."""
    bits = list(range(6)) if inverse else list(range(5, -1, -1))
    return [(0, bit) for bit in bits] + [(1, bit) for bit in bits]


def insert_zero(value, position):
    low = value & ((1 << position) - 1)
    return ((value >> position) << (position + 1)) | low


def twiddle_index(coordinate, bit):
    return (coordinate & ((1 << bit) - 1)) << (5 - bit)


def point(axis, line, coordinate):
    return (coordinate, line) if axis == 0 else (line, coordinate)


def issue_groups(axis, bit, butterflies):
    """Butterflies issued together, in issue order, for one pass.

    Each butterfly is (first point, second point, twiddle index), with the
    points as (x, y). With two butterflies the second one is offset by stage
    bit (bit + 1) mod 6 of the same axis.
    """
    partner = (bit + 1) % 6
    for line in range(SIZE):
        for index in range(SIZE // 2 // butterflies):
            if butterflies == 1:
                bases = [insert_zero(index, bit)]
            else:
                low, high = sorted((bit, partner))
                base = insert_zero(insert_zero(index, low), high)
                bases = [base, base | (1 << partner)]
            group = []
            for base in bases:
                group.append((point(axis, line, base),
                              point(axis, line, base | (1 << bit)),
                              twiddle_index(base, bit)))
            yield group


# BUTTERFLY

def butterfly(first, second, k, shift, inverse):
    """One radix-2 butterfly exactly as the datapath computes it."""
    u_re = round_shift(first[0], shift)
    u_im = round_shift(first[1], shift)
    v_re = round_shift(second[0], shift)
    v_im = round_shift(second[1], shift)
    cos_neg, sin_neg = TWIDDLES[k]

    if inverse:
        n_re, n_im = v_re, v_im
        m_re = n_re * cos_neg - n_im * sin_neg
        m_im = n_im * cos_neg + n_re * sin_neg
    else:
        n_re, n_im = v_re - u_re, v_im - u_im
        m_re = n_re * cos_neg + n_im * sin_neg
        m_im = n_im * cos_neg - n_re * sin_neg
    t_re = (m_re + 16384) >> 15
    t_im = (m_im + 16384) >> 15

    if inverse:
        out_first = (u_re - t_re, u_im - t_im)
        out_second = (u_re + t_re, u_im + t_im)
    else:
        out_first = (u_re + v_re, u_im + v_im)
        out_second = (t_re, t_im)
    return (tuple(check_word(value) for value in out_first),
            tuple(check_word(value) for value in out_second))


def next_shift(words):
    peak = max(max(abs(re), abs(im)) for re, im in words)
    if peak >= 1 << 14:
        return 2
    if peak >= 1 << 13:
        return 1
    return 0


# TRANSFORM

def run(tile, inverse, first_shift=FIRST_SHIFT):
    if len(tile) != POINTS:
        raise ValueError("a tile has 4096 words")
    work = [(int(re), int(im)) for re, im in tile]
    shift = first_shift
    exponent = 0
    for number, (axis, bit) in enumerate(pass_order(inverse)):
        exponent += shift
        for group in issue_groups(axis, bit, 1):
            for first, second, k in group:
                a = first[1] * SIZE + first[0]
                b = second[1] * SIZE + second[0]
                work[a], work[b] = butterfly(work[a], work[b], k, shift, inverse)
        if number < PASSES - 1:
            shift = next_shift(work)
    return work, exponent


def forward(tile):
    """Natural order in, bit-reversed order out in both axes."""
    return run(tile, inverse=False)


def inverse(tile):
    """Bit-reversed order in, natural order out, without the 1/N factor."""
    return run(tile, inverse=True)


# ISSUE SCHEDULE

def schedule(butterflies, inverse=False, depth=PIPELINE_DEPTH, gap=PASS_GAP):
    """Cycle-level issue model: (cycles from start to done, stall cycles)."""
    passes = [issue_groups(axis, bit, butterflies) for axis, bit in pass_order(inverse)]
    return issue_cycles(passes, depth, gap)


def issue_cycles(passes, depth=PIPELINE_DEPTH, gap=PASS_GAP):
    """Issue a list of passes, each a list of groups, with the hazard check.

    A group may not issue while a write of one of its points is still in the
    pipeline, that is, while a group issued less than depth + 1 cycles
    earlier holds one of its points.
    """
    last_issue = {}
    cycle = START_CYCLES
    stalls = 0
    for number, groups in enumerate(passes):
        for group in groups:
            points = [p for first, second, k in group for p in (first, second)]
            ready = max([last_issue.get(p, -depth - 1) + depth + 1
                         for p in points] + [cycle])
            stalls += ready - cycle
            cycle = ready
            for p in points:
                last_issue[p] = cycle
            cycle += 1
        if number < len(passes) - 1:
            cycle += gap
    return cycle - 1 + DONE_CYCLES, stalls
