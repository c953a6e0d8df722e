import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import warp  # noqa: E402


def make_plane(generator, lines, width, style):
    plane = []
    for _ in range(lines + 3):
        if style == "extreme":
            plane.append([generator.choice((0, 0, 65535, 65535, generator.randrange(65536))) for _ in range(width + 3)])
        else:
            plane.append([generator.randrange(65536) for _ in range(width + 3)])
    return plane


def make_frame(generator, width, lines, frac_x, frac_y, style="random"):
    planes = [make_plane(generator, lines, width, style) for _ in range(3)]
    beats = warp.frame_beats(planes, width, pad=generator.randrange(65536))
    return beats, warp.warp_frame(beats, frac_x, frac_y, width)


def junk_lines(generator, count, beats_per_line):
    beats = []
    for _ in range(count):
        for index in range(beats_per_line):
            beats.append((generator.randrange(1 << 32), index == beats_per_line - 1, 0))
    return beats


def write_case(directory, name, frames, reset=None):
    """frames: list of (width, frac_x, frac_y, beats, outputs); reset: (output count, junk beats)."""
    inputs = []
    outputs = []
    settings = []
    restart_beat = 0
    restart_output = 0
    for number, (width, frac_x, frac_y, beats, expected) in enumerate(frames):
        if reset and number == 1:
            restart_beat = len(inputs)
            restart_output = len(outputs)
            inputs += reset[1]
        inputs += beats
        outputs += expected
        settings.append("%d %d %d" % (width, frac_x, frac_y))
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        for data, last, user in inputs:
            handle.write("%09x\n" % (user << 33 | int(last) << 32 | data))
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        for data, last, user in outputs:
            handle.write("%05x\n" % (user << 17 | int(last) << 16 | data))
    with open(os.path.join(directory, name + ".cfg"), "w") as handle:
        handle.write("%d %d %d\n" % (len(inputs), len(outputs), len(frames)))
        handle.write("%d %d %d\n" % (reset[0] if reset else 0, restart_beat, restart_output))
        handle.write("\n".join(settings) + "\n")


def frame(generator, width, lines, frac_x, frac_y, style="random"):
    beats, expected = make_frame(generator, width, lines, frac_x, frac_y, style)
    return (width, frac_x, frac_y, beats, expected)


def cut_frame(generator, width, kept_lines, frac_x, frac_y):
    """A frame whose next frame start follows its first kept_lines strip lines."""
    beats, _ = make_frame(generator, width, 2, frac_x, frac_y, "extreme")
    ends = [index for index, beat in enumerate(beats) if beat[1]]
    beats = beats[:ends[kept_lines - 1] + 1]
    return (width, frac_x, frac_y, beats, warp.warp_frame(beats, frac_x, frac_y, width))


def main(directory, names):
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(2024)
    cases = {}

    # WORKLOAD WIDTH
    cases["workload"] = lambda: write_case(directory, "workload", [frame(generator, 4096, 64, 37, 11)])

    # NARROW PLANES AND STRIP COUNT EDGES
    cases["narrow"] = lambda: write_case(directory, "narrow", [
        frame(generator, 1, 1, 5, 60),
        frame(generator, 100, 3, 63, 0),
        frame(generator, 510, 2, 0, 63),
        frame(generator, 511, 1, 20, 40),
        frame(generator, 512, 2, 33, 1),
        frame(generator, 2, 1, 63, 63),
    ])

    # ODD LAST STRIP
    cases["odd"] = lambda: write_case(directory, "odd", [
        frame(generator, 701, 5, 63, 0),
        frame(generator, 4096, 1, 17, 50),
    ])

    # FRACTIONS 0 AND 63 WITH CLAMPING
    cases["fractions"] = lambda: write_case(directory, "fractions", [
        frame(generator, 1021, 3, 0, 0, "extreme"),
        frame(generator, 1021, 3, 63, 63, "extreme"),
        frame(generator, 1021, 3, 0, 63, "extreme"),
        frame(generator, 1021, 3, 63, 0, "extreme"),
        frame(generator, 1021, 3, 32, 32, "extreme"),
    ])

    # INPUT VALID GAPS
    cases["gaps"] = lambda: write_case(directory, "gaps", [
        frame(generator, 701, 4, 45, 19),
        frame(generator, 30, 2, 7, 58),
        frame(generator, 1019, 2, 26, 38),
    ])

    # BACK-TO-BACK FRAMES WITH NEW SETTINGS
    # Every frame has fractions that differ in every bit from those of the
    # frame before, so a pixel that takes any fraction bit of the wrong frame
    # in any Horner step changes. The strip 8 line of width 4,096 is followed
    # by a frame of width 4,000, which has no strip 8.
    cases["back_to_back"] = lambda: write_case(directory, "back_to_back", [
        frame(generator, 4096, 2, 5, 58, "extreme"),
        frame(generator, 4000, 2, 58, 5, "extreme"),
        frame(generator, 4096, 1, 5, 58, "extreme"),
        frame(generator, 1, 1, 58, 5),
        frame(generator, 4096, 1, 5, 58, "extreme"),
        frame(generator, 511, 2, 58, 5, "extreme"),
    ])

    # FRAMES CUT SHORT BY THE NEXT FRAME START
    # The next frame start follows the line that creates the first job of a
    # frame, or one or two lines later, while that job has not yet reached
    # the filter.
    cases["frame_cut"] = lambda: write_case(directory, "frame_cut", [
        cut_frame(generator, 1, 4, 5, 58),
        cut_frame(generator, 4000, 4, 58, 5),
        cut_frame(generator, 2, 5, 5, 58),
        cut_frame(generator, 600, 6, 58, 5),
        cut_frame(generator, 100, 3, 5, 58),
        cut_frame(generator, 4096, 4, 58, 5),
        frame(generator, 509, 1, 5, 58),
    ])

    # RESET IN MID-FRAME
    cases["reset"] = lambda: write_case(directory, "reset", [
        frame(generator, 600, 6, 12, 51),
        frame(generator, 300, 3, 44, 9),
    ], reset=(1500, junk_lines(generator, 3, 20)))

    for name in names or sorted(cases):
        cases[name]()


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
