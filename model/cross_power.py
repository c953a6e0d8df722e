SIZE = 64
SLOTS = 2048
PHASE_WIDTH = 12
PHASE_ADDRESSES = 512
PHASE_LANES = 4
CORDIC_ITERATIONS = 12
CORDIC_GAIN_INVERSE = 9949          # 2**14 / 1.64676, rounded
PRODUCT_SHIFT = 7
PRODUCT_WIDTH = 15
WRITE_DELAY = 24                    # tile read request to write request, in cycles
HOLD_ENTRIES = 1


def rev6(value):
    return int(f"{value:06b}"[::-1], 2)


def tile_bank(x, y):
    return (x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3)


def tile_address(x, y):
    return (y << 3) | (x >> 3)


def slot_bins(slot):
    """Return the bins (u, v) read by one slot, primary bin first."""
    u = slot & 63
    v = slot >> 6
    if v != 0:
        return (u, v), ((-u) % SIZE, (-v) % SIZE)

    # Row 0 of the slot grid covers bin rows 0 and 32
    bin_u = u & 31
    bin_v = 32 * (u >> 5)
    if bin_u == 0:
        return (0, bin_v), (32, bin_v)
    return (bin_u, bin_v), ((-bin_u) % SIZE, bin_v)


def is_self_slot(slot):
    return slot in (0, 32)


def bin_position(bin_uv):
    """Storage position (x, y) of a bin after the forward transform."""
    return rev6(bin_uv[0]), rev6(bin_uv[1])


def slot_positions(slot):
    k, m = slot_bins(slot)
    return bin_position(k), bin_position(m)


def shares_bank(slot):
    (kx, ky), (mx, my) = slot_positions(slot)
    return tile_bank(kx, ky) == tile_bank(mx, my)


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# UNIT PHASE

def unit_phase(re, im, force_zero=False):
    """Unit phase of a 17-bit vector as 12-bit (re, im), 1.0 = 1024."""
    zero = force_zero or (re == 0 and im == 0)
    negate = re < 0
    x = -re if negate else re
    y = -im if negate else im
    c = CORDIC_GAIN_INVERSE
    s = 0

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            c, s = c - (s >> i), s + (c >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            c, s = c + (s >> i), s - (c >> i)
        x = _wrap(x, 19)
        y = _wrap(y, 19 if i == 0 else 19 - i)
        c = _wrap(c, 16)
        s = _wrap(s, 16)

    if zero:
        return 0, 0
    if negate:
        c, s = -c, -s
    return _wrap((c + 8) >> 4, PHASE_WIDTH), _wrap((s + 8) >> 4, PHASE_WIDTH)


def separate(zk, zm):
    """Perforation and picture vectors of one slot, both scaled by 2."""
    perforation = (zk[0] + zm[0], zk[1] - zm[1])
    picture = (zk[1] + zm[1], zm[0] - zk[0])
    return perforation, picture


def conjugate_product(a, b):
    """a times the conjugate of b, rescaled to 1.0 = 8192."""
    re = a[0] * b[0] + a[1] * b[1]
    im = a[1] * b[0] - a[0] * b[1]
    rounding = 1 << (PRODUCT_SHIFT - 1)
    return (_wrap((re + rounding) >> PRODUCT_SHIFT, PRODUCT_WIDTH),
            _wrap((im + rounding) >> PRODUCT_SHIFT, PRODUCT_WIDTH))


def packed_words(c1, c2):
    """Tile words for P(k) and P(-k) from C1 and C2."""
    pk = (_wrap(c1[0] - c2[1], 16), _wrap(c1[1] + c2[0], 16))
    pm = (_wrap(c1[0] + c2[1], 16), _wrap(c2[0] - c1[1], 16))
    return pk, pm


# WHOLE PASS

def cross_power(tile, previous, splice_zero=False):
    """Run one pass over a tile in storage order.

    previous is the phase list of the last frame, or None for the first frame.
    Returns the new tile and the phase list, one ((xr, xi), (yr, yi)) per slot.
    """
    out = [(0, 0)] * (SIZE * SIZE)
    phases = []
    for slot in range(SLOTS):
        (kx, ky), (mx, my) = slot_positions(slot)
        zk = tile[ky * SIZE + kx]
        zm = tile[my * SIZE + mx]
        self_slot = is_self_slot(slot)

        perforation, picture = separate(zk, zm)
        phase_x = unit_phase(*perforation, force_zero=self_slot)
        phase_y = unit_phase(*picture, force_zero=self_slot)
        phases.append((phase_x, phase_y))

        if previous is None:
            c1 = (0, 0)
            c2 = (0, 0)
        else:
            c1 = conjugate_product(phase_x, previous[slot][0])
            c2 = conjugate_product(phase_y, previous[slot][1])
        if splice_zero:
            c2 = (0, 0)

        pk, pm = packed_words(c1, c2)
        out[ky * SIZE + kx] = pk
        out[my * SIZE + mx] = pm
    return out, phases


# PHASE BANK IMAGES

def phase_words(phases):
    """Pack a phase list into three banks of 512 words of 64 bits."""
    mask = (1 << PHASE_WIDTH) - 1
    banks = [[0] * PHASE_ADDRESSES for _ in range(3)]
    for address in range(PHASE_ADDRESSES):
        word = 0
        for lane in range(PHASE_LANES):
            (xr, xi), (yr, yi) = phases[address * PHASE_LANES + lane]
            lane_bits = (xr & mask) | (xi & mask) << 12 | (yr & mask) << 24 | (yi & mask) << 36
            word |= lane_bits << (48 * lane)
        for bank in range(3):
            banks[bank][address] = (word >> (64 * bank)) & ((1 << 64) - 1)
    return banks


def phases_from_words(banks):
    phases = []
    for address in range(PHASE_ADDRESSES):
        word = 0
        for bank in range(3):
            word |= banks[bank][address] << (64 * bank)
        for lane in range(PHASE_LANES):
            lane_bits = word >> (48 * lane)
            fields = [_wrap(lane_bits >> (12 * n), PHASE_WIDTH) for n in range(4)]
            phases.append(((fields[0], fields[1]), (fields[2], fields[3])))
    return phases


# TILE WRITE SCHEDULE

def write_schedule(delay=WRITE_DELAY):
    """Replay the port B arbitration of one pass.

    The bank sequence depends only on the slot index, so this replay covers
    every pass. Returns the largest number of writes left waiting at the end
    of a cycle, the number of cycles with a write waiting, the number of
    cycles in which a waiting write meets a port B read, and the cycle in
    which the last write is decided (the first tile read is decided in 0).
    """
    pending = []
    largest = 0
    waiting_cycles = 0
    held_against_read = 0
    last_write = 0
    cycle = 0
    while cycle < SLOTS or cycle - delay < SLOTS or pending:
        busy = set()
        if cycle < SLOTS and shares_bank(cycle):
            (kx, ky), _ = slot_positions(cycle)
            busy.add(tile_bank(kx, ky))
        held_against_read += sum(1 for bank in pending if bank in busy)

        candidates = list(pending)
        if 0 <= cycle - delay < SLOTS:
            for x, y in slot_positions(cycle - delay):
                candidates.append(tile_bank(x, y))

        pending = []
        for bank in candidates:
            if bank in busy:
                pending.append(bank)
            else:
                busy.add(bank)
                last_write = cycle
        largest = max(largest, len(pending))
        waiting_cycles += 1 if pending else 0
        cycle += 1
    return largest, waiting_cycles, held_against_read, last_write
