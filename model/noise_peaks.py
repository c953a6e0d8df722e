"""Peak heights of picture surfaces, for the reset PEAK_THRESHOLD.

Runs the frame model over frames whose perforation band shows the bench's
texture at random whole-pixel moves. In the first kinds the picture window
shows content that is new in every frame, so that no two frames share it:
the peak heights of those surfaces are the noise that the threshold must lie
above. In the shared kinds the picture is one smooth scene that moves with
the band, a real correlation of weak content, whose heights the threshold
must lie below. The last table runs pairs of frames at fixed moves of up to
20 pixels, the band and a shared scene moving together.

Heights are the raw maximum times 2^exponent, in the units of
PEAK_THRESHOLD. For each kind the run prints how many frames reach the reset
PEAK_THRESHOLD and, among them, the largest distance of the estimate from
the band's move.

    python3 -m model.noise_peaks [frames per kind] [processes] [pairs per move]

The peak section's table comes from this run (runs/noise_peaks.rst).
"""

import multiprocessing
import random
import sys

from . import make_cases, peak
from .crossbeam_stab import Engine
from .make_cases import FLAT_GRAIN, SMOOTH_SCENE, Frame, box, origin, texture

FRAMES_PER_RUN = 6

# kind: (frame width, lines, picture box, flags, picture, largest band
# position, flat level and grain amplitude). The picture is "new" (a new
# seed in every frame at a random grid phase), "new moved" (a new seed in
# every frame, its grid displaced with the band) or "shared" (one seed that
# moves with the band). Moves between frames are differences of positions, so
# a largest position of 8 gives moves of up to 16 pixels.
KINDS = {
    "flat 50,000, grain +-300, 1 x 1": (128, 64, box(1, 1), FLAT_GRAIN, "new", 4, (50000, 300)),
    "flat 30,000, grain +-300, 1 x 1": (128, 64, box(1, 1), FLAT_GRAIN, "new", 4, (30000, 300)),
    "flat 50,000, grain +-1,000, 1 x 1": (128, 64, box(1, 1), FLAT_GRAIN, "new", 4, (50000, 1000)),
    "full-range noise, 1 x 1": (128, 64, box(1, 1), 0, "new", 4, None),
    "new smooth scene, 1 x 1": (128, 64, box(1, 1), SMOOTH_SCENE, "new", 4, None),
    "new smooth scene, 4 x 4": (320, 256, box(4, 4), SMOOTH_SCENE, "new", 3, None),
    "new smooth scene moved, 4 x 4": (320, 256, box(4, 4), SMOOTH_SCENE, "new moved", 3, None),
    "shared smooth scene, moves to 8": (128, 64, box(1, 1), SMOOTH_SCENE, "shared", 4, None),
    "shared smooth scene, moves to 16": (128, 64, box(1, 1), SMOOTH_SCENE, "shared", 8, None),
}

# Fixed moves of a shared smooth scene and the band, one pair of frames each
MOVES = ((4, 3), (5, -7), (-8, 9), (12, 1), (-13, -2), (16, 0), (13, 13), (16, 16), (20, 0))


def flat_picture(level, amplitude):
    def pixel(seed, x, y):
        return level + texture(seed ^ 0x9E3779B9, x, y) % (2 * amplitude + 1) - amplitude
    return pixel


def new_engine(pic_box):
    engine = Engine()
    for name, value in (("PERF_ORIGIN", origin(0, 0)), ("PERF_BOX", box(1, 1)), ("PIC_ORIGIN", origin(64, 0)),
                        ("PIC_BOX", pic_box), ("CTRL", 1)):
        engine.write(name, value)
    return engine


def heights_of(result):
    exponent = result["exponent"] >> 8
    return [height << exponent if height > 0 else 0 for height in result["estimate"]["heights"]]


def run(arguments):
    """One run of FRAMES_PER_RUN frames: (picture height, estimate error) of
    each frame after the first."""
    kind, seed = arguments
    width, lines, pic_box, flags, picture, largest, flat = KINDS[kind]
    if flat is not None:
        make_cases.flat_grain = flat_picture(*flat)
    generator = random.Random(seed)
    band_seed = generator.randrange(1, 1 << 32)
    scene_seed = generator.randrange(1, 1 << 32)
    engine = new_engine(pic_box)
    heights = []
    previous = None
    for number in range(FRAMES_PER_RUN):
        position = (generator.randint(-largest, largest), generator.randint(-largest, largest))
        phase = (make_cases.SCENE_PHASE - position[0], make_cases.SCENE_PHASE - position[1])
        if picture == "shared":
            pic_seed = scene_seed
        else:
            pic_seed = generator.randrange(1, 1 << 32)
            if picture == "new":
                phase = (generator.randrange(8), generator.randrange(8)) if flags else (0, 0)
        frame = Frame(width=width, lines=lines, perf_origin=origin(0, 0), perf_box=box(1, 1),
                      pic_origin=origin(64, 0), pic_box=pic_box, perf_seed=band_seed, perf_offset=position,
                      pic_seed=pic_seed, pic_offset=phase, background_seed=generator.randrange(1, 1 << 32),
                      flags=flags)
        result = engine.frame(frame.pixel_lines())
        if number:
            estimate = result["estimate"]
            error = max(abs(estimate[name] - 64 * (position[axis] - previous[axis]))
                        for axis, name in enumerate(("estimate_x", "estimate_y")))
            heights.append((heights_of(result)[1], error))
        previous = position
    return kind, heights


def run_move(arguments):
    """A pair of frames at one fixed move: both heights and the estimate error."""
    move, seed = arguments
    generator = random.Random(seed)
    band_seed = generator.randrange(1, 1 << 32)
    scene_seed = generator.randrange(1, 1 << 32)
    engine = new_engine(box(1, 1))
    for position in ((0, 0), move):
        frame = Frame(width=128, lines=64, perf_origin=origin(0, 0), perf_box=box(1, 1), pic_origin=origin(64, 0),
                      pic_box=box(1, 1), perf_seed=band_seed, perf_offset=position, pic_seed=scene_seed,
                      pic_offset=(20 - position[0], 20 - position[1]), background_seed=5, flags=SMOOTH_SCENE)
        result = engine.frame(frame.pixel_lines())
    estimate = result["estimate"]
    error = max(abs(estimate["estimate_x"] - 64 * move[0]), abs(estimate["estimate_y"] - 64 * move[1]))
    return move, heights_of(result), error


def main(frames, processes, pairs):
    threshold = peak.THRESHOLD_RESET
    runs = [(kind, 1000 * index + seed) for index, kind in enumerate(KINDS)
            for seed in range(-(-frames // (FRAMES_PER_RUN - 1)))]
    results = {kind: [] for kind in KINDS}
    with multiprocessing.Pool(processes) as pool:
        for kind, heights in pool.imap_unordered(run, runs):
            results[kind] += heights
        moves = {move: [] for move in MOVES}
        for move, heights, error in pool.imap_unordered(run_move, [(move, 7000 + seed) for move in MOVES
                                                                   for seed in range(pairs)]):
            moves[move].append((heights, error))

    print("%-36s %7s %10s %10s %10s %10s %8s %12s" % ("picture content", "frames", "smallest", "median", "99th",
                                                       "largest", "counted", "worst error"))
    for kind, values in results.items():
        heights = sorted(height for height, _ in values)
        counted = [error for height, error in values if height >= threshold]
        print("%-36s %7d %10d %10d %10d %10d %8d %12s" % (
            kind, len(heights), heights[0], heights[len(heights) // 2], heights[int(0.99 * (len(heights) - 1))],
            heights[-1], len(counted), "%d/64 px" % max(counted) if counted else "-"))
    print()
    print("%-12s %7s %14s %14s %14s %12s" % ("fixed move", "pairs", "band smallest", "picture small.",
                                              "picture median", "worst error"))
    for move, values in moves.items():
        band = min(heights[0] for heights, _ in values)
        picture = sorted(heights[1] for heights, _ in values)
        print("%-12s %7d %14d %14d %14d %12s" % ("(%d, %d)" % move, len(values), band, picture[0],
                                                 picture[len(picture) // 2],
                                                 "%d/64 px" % max(error for _, error in values)))
    print("reset PEAK_THRESHOLD %d" % threshold)


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else 100, int(sys.argv[2]) if len(sys.argv) > 2 else 4,
         int(sys.argv[3]) if len(sys.argv) > 3 else 40)
