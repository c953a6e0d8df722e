"""Write the smoother's step sequences and the model's expected corrections.

Usage: make_cases.py OUTPUT_DIRECTORY [--break]

--break adds one LSB to one expected frac_x, for the run that must fail.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import smoother  # noqa: E402

LARGEST = (1 << 23) - 1


def sequences(generator):
    default = smoother.RESET_COEFFICIENTS
    faster = smoother.coefficients(0.25)

    yield "constant pan", default, [(640, -192, False)] * 40
    yield "step", default, [(6400, -3200, False)] + [(0, 0, False)] * 40
    yield "no-estimate frames", default, [
        (generator.randrange(-LARGEST, LARGEST) if n % 3 == 2 else 320,
         generator.randrange(-LARGEST, LARGEST) if n % 3 == 2 else -100,
         n % 3 == 2) for n in range(30)]
    yield "weave", default, [(generator.randint(-300, 300), generator.randint(-300, 300), False)
                             for _ in range(40)]
    yield "weave, time constant 4 frames", faster, [
        (generator.randint(-300, 300), generator.randint(-300, 300), generator.random() < 0.2)
        for _ in range(20)]
    yield "largest estimates", default, [(LARGEST, -LARGEST - 1, False)] * 8 + [
        (-LARGEST - 1 if n % 2 else LARGEST, LARGEST, False) for n in range(8)]
    for number in range(2):
        coefficients = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(6)]
        yield "random coefficients %d" % number, coefficients, [
            (generator.randrange(-LARGEST, LARGEST), generator.randrange(-LARGEST, LARGEST),
             generator.random() < 0.1) for _ in range(12)]


def main(arguments):
    directory = arguments[0]
    broken = "--break" in arguments[1:]
    os.makedirs(directory, exist_ok=True)
    word = lambda value: "%08x" % (value & 0xFFFFFFFF)
    count = 0
    with open(os.path.join(directory, "steps.hex"), "w") as steps, \
            open(os.path.join(directory, "expected.hex"), "w") as expected, \
            open(os.path.join(directory, "names.txt"), "w") as names:
        for name, coefficients, sequence in sequences(random.Random(1414)):
            model = smoother.Smoother(coefficients)
            names.write("%d %s\n" % (count, name))
            for number, (estimate_x, estimate_y, no_estimate) in enumerate(sequence):
                result = model.step({"estimate_x": estimate_x, "estimate_y": estimate_y,
                                     "no_estimate": no_estimate})
                row = [int(number == 0), estimate_x, estimate_y, int(no_estimate)] + list(coefficients)
                steps.write("".join(word(value) + "\n" for value in row))
                frac_x = result["frac_x"] ^ (1 if broken and count == 20 else 0)
                row = [result["corr_x"], result["corr_y"], frac_x, result["frac_y"],
                       int(result["no_estimate"]), 0, 0, 0]
                expected.write("".join(word(value) + "\n" for value in row))
                count += 1
    with open(os.path.join(directory, "count.hex"), "w") as count_file:
        count_file.write("%x\n" % count)


if __name__ == "__main__":
    main(sys.argv[1:])
