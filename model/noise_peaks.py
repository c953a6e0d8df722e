"""Peak heights of picture surfaces that two frames do not share.

Runs the frame model over frames whose perforation band shows the bench's
texture at random whole-pixel moves and whose picture window shows content
that is new in every frame, and prints, for each kind of content, the
picture peak heights (the raw maximum times 2^exponent, in the units of
PEAK_THRESHOLD), how many frames reach the reset PEAK_THRESHOLD, and how far
the estimate lies from the band's move in such frames. The last kind is a
picture that two frames share, a smooth scene moving with the band, whose
heights are those of a real correlation of weak content.

    python3 -m model.noise_peaks [frames per kind] [processes] [spectrum floor]

The peak section's figures for an uncorrelated surface come from this run.
A spectrum floor of 1 gives the design before the floor, for comparison.
"""

import multiprocessing
import random
import sys

from . import cross_power, peak
from .crossbeam_stab import Engine
from .make_cases import FLAT_GRAIN, SMOOTH_SCENE, Frame, box, origin, texture

# kind: (frame width, lines, picture box, flags, whether the picture is one
# scene that moves with the band)
KINDS = {
    "flat 50,000 and grain, boxes 1 x 1": (128, 64, box(1, 1), FLAT_GRAIN, False),
    "smooth scene, boxes 1 x 1": (128, 64, box(1, 1), SMOOTH_SCENE, False),
    "smooth scene, boxes 4 x 4": (320, 256, box(4, 4), SMOOTH_SCENE, False),
    "full-range noise, boxes 1 x 1": (128, 64, box(1, 1), 0, False),
    "shared smooth scene, boxes 1 x 1": (128, 64, box(1, 1), SMOOTH_SCENE, True),
}
FRAMES_PER_RUN = 6


def run(arguments):
    """One run of FRAMES_PER_RUN frames: the picture heights and estimate errors of
    the frames after the first."""
    kind, seed, floor = arguments
    cross_power.SPECTRUM_FLOOR = floor
    width, lines, pic_box, flags, shared = KINDS[kind]
    generator = random.Random(seed)
    band_seed = generator.randrange(1, 1 << 32)
    scene_seed = generator.randrange(1, 1 << 32)
    engine = Engine()
    for name, value in (("PERF_ORIGIN", origin(0, 0)), ("PERF_BOX", box(1, 1)), ("PIC_ORIGIN", origin(64, 0)),
                        ("PIC_BOX", pic_box), ("CTRL", 1)):
        engine.write(name, value)
    heights = []
    previous = None
    for number in range(FRAMES_PER_RUN):
        move = (generator.randint(-4, 4), generator.randint(-4, 4))
        # Full-range noise is the texture itself with a new seed in every frame.
        # A shared scene keeps its seed and moves with the band: its grid phase
        # 8 - move displaces the content by the move.
        if shared:
            pic_seed, pic_offset = scene_seed, (8 - move[0], 8 - move[1])
        else:
            pic_seed = generator.randrange(1, 1 << 32)
            pic_offset = (generator.randrange(8), generator.randrange(8)) if flags else (0, 0)
        frame = Frame(width=width, lines=lines, perf_origin=origin(0, 0), perf_box=box(1, 1),
                      pic_origin=origin(64, 0), pic_box=pic_box, perf_seed=band_seed, perf_offset=move,
                      pic_seed=pic_seed, pic_offset=pic_offset, background_seed=generator.randrange(1, 1 << 32),
                      flags=flags)
        result = engine.frame(frame.pixel_lines())
        if number:
            exponent = result["exponent"] >> 8
            estimate = result["estimate"]
            height = estimate["heights"][1] << exponent if estimate["heights"][1] > 0 else 0
            error = max(abs(estimate[name] - 64 * (move[axis] - previous[axis]))
                        for axis, name in enumerate(("estimate_x", "estimate_y")))
            heights.append((height, error))
        previous = move
    return kind, heights


def main(frames, processes, floor):
    runs = [(kind, 1000 * index + seed, floor) for index, kind in enumerate(KINDS)
            for seed in range(-(-frames // (FRAMES_PER_RUN - 1)))]
    results = {kind: [] for kind in KINDS}
    with multiprocessing.Pool(processes) as pool:
        for kind, heights in pool.imap_unordered(run, runs):
            results[kind] += heights
    threshold = peak.THRESHOLD_RESET
    print("%-36s %7s %10s %10s %10s %10s %8s %12s" % ("picture content", "frames", "smallest", "median", "99th",
                                                       "largest", "counted", "worst error"))
    for kind, values in results.items():
        heights = sorted(height for height, _ in values)
        counted = [error for height, error in values if height >= threshold]
        print("%-36s %7d %10d %10d %10d %10d %8d %12s" % (
            kind, len(heights), heights[0], heights[len(heights) // 2], heights[int(0.99 * (len(heights) - 1))],
            heights[-1], len(counted), "%d/64 px" % max(counted) if counted else "-"))
    print("reset PEAK_THRESHOLD %d, spectrum floor %d" % (threshold, floor))


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else 100, int(sys.argv[2]) if len(sys.argv) > 2 else 4,
         int(sys.argv[3]) if len(sys.argv) > 3 else cross_power.SPECTRUM_FLOOR)
