from . import transform

BANKS = 8
WORDS = 512


def bank(x, y):
    return (x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3)


def address(x, y):
    return (y << 3) | (x >> 3)


def check(bank_function=bank, address_function=address):
    """Enumerate every pass of both directions for one and two butterflies.

    Raises AssertionError on the first fault and returns the number of issue
    groups checked. The operands of one group are read in one cycle and
    written in one cycle, so they must lie in different banks.
    """
    locations = set()
    for y in range(transform.SIZE):
        for x in range(transform.SIZE):
            location = (bank_function(x, y), address_function(x, y))
            assert 0 <= location[0] < BANKS and 0 <= location[1] < WORDS, \
                f"point ({x}, {y}) maps outside the banks"
            assert location not in locations, \
                f"point ({x}, {y}) shares bank {location[0]} address {location[1]}"
            locations.add(location)

    groups = 0
    for butterflies in (1, 2):
        for inverse in (False, True):
            for axis, bit in transform.pass_order(inverse):
                for group in transform.issue_groups(axis, bit, butterflies):
                    points = [p for first, second, k in group for p in (first, second)]
                    banks = [bank_function(x, y) for x, y in points]
                    assert len(set(banks)) == len(banks), \
                        f"B={butterflies} axis {axis} bit {bit}: points {points} " \
                        f"share a bank ({banks})"
                    groups += 1
    return groups


if __name__ == "__main__":
    print(f"bank map holds for {check()} issue groups")
