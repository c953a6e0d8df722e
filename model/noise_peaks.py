"""Peak heights and volumes of correlation surfaces, for the reset PEAK_THRESHOLD.

Runs the frame model over pairs and runs of frames and applies the peak
unit's rule to every frame after the first: a surface counts alone by its
height or its volume, and two agreeing surfaces count together (the peak
section, "Estimate").

In the uncorrelated kinds no two frames share the picture. The band shows
the bench's texture at random whole-pixel moves and the picture window
content that is new in every frame, whose heights and volumes are the noise
that the limits must lie above. In the last two of them both regions show
new content in every frame, so that neither counts alone and the joint rule
can act; no move is true there, and an estimate's error is its distance
from zero.

In the shared kinds two frames share the content. Either the band shows the
texture and the picture one smooth scene that moves with it by whole pixels,
or both regions show fine scenes of their own that move together by
quarter pixels or whole pixels, with stronger grain or with sensor noise
new in every frame. Their figures must lie above the limits. The fixed
moves take pairs of frames, the fine scenes at fractional and whole-pixel
moves and the band with a shared smooth scene at moves of up to 20 pixels.

Heights and volumes are the raw values times 2^exponent, in the units of
PEAK_THRESHOLD. A shared frame is listed under the first rule that gives it
an estimate: a height that counts, else a volume that counts alone, else
the joint rule.

    python3 -m model.noise_peaks [frames per kind] [processes] [pairs per move]

The peak section's figures come from this run (runs/noise_peaks.rst).
"""

import collections
import multiprocessing
import random
import sys

from . import make_cases, peak
from .crossbeam_stab import Engine
from .make_cases import (FINE_PHASE, FINE_SCENE, FLAT_GRAIN, SENSOR_NOISE, SMOOTH_SCENE, Frame, box, box_sizes,
                         fine_scene, flat_grain, grain, origin, texture)

FRAMES_PER_RUN = 6

# A kind's content is "new" (band texture, a new picture in every frame at a
# random grid phase), "new moved" (the same with its grid displaced with the
# band), "shared" (band texture and one smooth scene that moves with it),
# "new both" (fine scenes or flat pictures new in every frame in both
# regions, at random whole-pixel grid phases) or "fine" (one fine scene in
# each region, both displaced together). Texture kinds draw band positions in
# whole pixels up to largest, so moves between frames reach twice that. Fine
# kinds draw positions in quarter pixels up to largest, in multiples of step.
Kind = collections.namedtuple("Kind", "width lines pic_box flags content largest step flat grain",
                              defaults=(1, None, None))

KINDS = {
    "flat 50,000, grain +-300, 1 x 1": Kind(128, 64, box(1, 1), FLAT_GRAIN, "new", 4, flat=(50000, 300)),
    "flat 30,000, grain +-300, 1 x 1": Kind(128, 64, box(1, 1), FLAT_GRAIN, "new", 4, flat=(30000, 300)),
    "flat 50,000, grain +-1,000, 1 x 1": Kind(128, 64, box(1, 1), FLAT_GRAIN, "new", 4, flat=(50000, 1000)),
    "full-range noise, 1 x 1": Kind(128, 64, box(1, 1), 0, "new", 4),
    "new smooth scene, 1 x 1": Kind(128, 64, box(1, 1), SMOOTH_SCENE, "new", 4),
    "new smooth scene, 4 x 4": Kind(320, 256, box(4, 4), SMOOTH_SCENE, "new", 3),
    "new smooth scene moved, 4 x 4": Kind(320, 256, box(4, 4), SMOOTH_SCENE, "new moved", 3),
    "shared smooth scene, moves to 8": Kind(128, 64, box(1, 1), SMOOTH_SCENE, "shared", 4),
    "shared smooth scene, moves to 16": Kind(128, 64, box(1, 1), SMOOTH_SCENE, "shared", 8),
    "new smooth scenes in both, 1 x 1": Kind(128, 64, box(1, 1), FINE_SCENE, "new both", 0),
    "flat 50,000, grain +-300 in both": Kind(128, 64, box(1, 1), FINE_SCENE, "new both", 0, flat=(50000, 300)),
    "fine, 1/4 px to 3": Kind(128, 64, box(1, 1), FINE_SCENE, "fine", 12),
    "fine, 1/4 px to 3, grain +-1,000": Kind(128, 64, box(1, 1), FINE_SCENE, "fine", 12, grain=1000),
    "fine, whole px to 4, sensor noise": Kind(128, 64, box(1, 1), FINE_SCENE | SENSOR_NOISE, "fine", 16, step=4),
    "fine, 1/4 px to 3, sensor noise": Kind(128, 64, box(1, 1), FINE_SCENE | SENSOR_NOISE, "fine", 12),
}
SHARED = ("shared", "fine")

# Fixed moves of a shared smooth scene and the band, one pair of frames each
MOVES = ((4, 3), (5, -7), (-8, 9), (12, 1), (-13, -2), (16, 0), (13, 13), (16, 16), (20, 0))

# Fixed moves of fine scenes in both regions, in pixels, with their flags
FINE_MOVES = (((0.5, 0.5), 0), ((2.5, 2.5), 0), ((3.5, -1.5), 0), ((0.5, 0), 0), ((0.25, 0.25), 0), ((1, 1), 0),
              ((3, -2), 0), ((3, -2), SENSOR_NOISE), ((8, -8), SENSOR_NOISE), ((-7.5, 6.5), SENSOR_NOISE))

# height and volume x 2^exponent of both surfaces, surfaces counted, the
# rule that gave the estimate (None without one), agreement of the maxima,
# the volume sum x 2^exponent and the estimate's error in 1/64 pixel
Record = collections.namedtuple("Record", "heights volumes counted rule agree volume_sum error")


# CONTENT

def flat_picture(level, amplitude):
    def pixel(seed, x, y):
        return level + texture(seed ^ 0x9E3779B9, x, y) % (2 * amplitude + 1) - amplitude
    return pixel


def flat_scene(level, amplitude):
    picture = flat_picture(level, amplitude)
    return lambda seed, phase, x, y: picture(seed, x, y)


def coarse_grain(amplitude):
    return lambda seed, x, y: texture(seed ^ 0x9E3779B9, x, y) % (2 * amplitude + 1) - amplitude


def set_content(kind=None):
    """Patch make_cases' picture sources for a kind, or restore them."""
    # A pool process runs many kinds, so every run sets all three.
    flat = kind.flat if kind else None
    make_cases.flat_grain = flat_picture(*flat) if flat else flat_grain
    make_cases.fine_scene = flat_scene(*flat) if flat else fine_scene
    make_cases.grain = coarse_grain(kind.grain) if kind and kind.grain else grain


# FRAMES

def new_engine(pic_box):
    engine = Engine()
    for name, value in (("PERF_ORIGIN", origin(0, 0)), ("PERF_BOX", box(1, 1)), ("PIC_ORIGIN", origin(64, 0)),
                        ("PIC_BOX", pic_box), ("CTRL", 1)):
        engine.write(name, value)
    return engine


def fine_frame(perf_seed, pic_seed, perf_phase, pic_phase, background_seed, flags):
    return Frame(width=128, lines=64, perf_origin=origin(0, 0), perf_box=box(1, 1), pic_origin=origin(64, 0),
                 pic_box=box(1, 1), perf_seed=perf_seed, perf_offset=perf_phase, pic_seed=pic_seed,
                 pic_offset=pic_phase, background_seed=background_seed, flags=flags)


def next_frame(kind, generator, band_seed, scene_seed):
    """One frame of a kind and its band position."""
    if kind.content == "new both":
        seeds = [generator.randrange(1, 1 << 32) for _ in range(2)]
        phases = [(4 * generator.randrange(6), 4 * generator.randrange(6)) for _ in range(2)]
        return fine_frame(*seeds, *phases, generator.randrange(1, 1 << 32), kind.flags), (0, 0)

    if kind.content == "fine":
        reach = kind.largest // kind.step
        position = tuple(kind.step * generator.randint(-reach, reach) for _ in range(2))
        phase = (FINE_PHASE - position[0], FINE_PHASE - position[1])
        return fine_frame(band_seed, scene_seed, phase, phase, generator.randrange(1, 1 << 32), kind.flags), position

    position = (generator.randint(-kind.largest, kind.largest), generator.randint(-kind.largest, kind.largest))
    phase = (make_cases.SCENE_PHASE - position[0], make_cases.SCENE_PHASE - position[1])
    if kind.content == "shared":
        pic_seed = scene_seed
    else:
        pic_seed = generator.randrange(1, 1 << 32)
        if kind.content == "new":
            phase = (generator.randrange(8), generator.randrange(8)) if kind.flags else (0, 0)
    frame = Frame(width=kind.width, lines=kind.lines, perf_origin=origin(0, 0), perf_box=box(1, 1),
                  pic_origin=origin(64, 0), pic_box=kind.pic_box, perf_seed=band_seed, perf_offset=position,
                  pic_seed=pic_seed, pic_offset=phase, background_seed=generator.randrange(1, 1 << 32),
                  flags=kind.flags)
    return frame, position


def measure(result, pic_box, move):
    """Record of one frame against its move in 1/64 pixel."""
    threshold = peak.THRESHOLD_RESET
    exponent = result["exponent"] >> 8
    estimate = result["estimate"]
    heights = estimate["heights"]
    volumes = estimate["volumes"]
    by_height = [height > 0 and peak.reaches(height, exponent, threshold) for height in heights]
    by_volume = [height > 0 and peak.reaches(volume, exponent, peak.VOLUME_FACTOR * threshold)
                 for height, volume in zip(heights, volumes)]
    if estimate["no_estimate"]:
        rule = None
    elif any(by_height):
        rule = "height"
    elif any(by_volume):
        rule = "volume"
    else:
        rule = "joint"

    error = None
    if rule:
        error = max(abs(estimate[name] - move[axis]) for axis, name in enumerate(("estimate_x", "estimate_y")))
    boxes = ((1, 1), box_sizes(pic_box))
    return Record(heights=[height << exponent if height > 0 else 0 for height in heights],
                  volumes=[volume << exponent for volume in volumes],
                  counted=[weight > 0 for weight in estimate["weights"]], rule=rule,
                  agree=peak.agree(estimate["positions"], boxes), volume_sum=sum(volumes) << exponent, error=error)


# RUNS

def run(arguments):
    """One run of FRAMES_PER_RUN frames of a kind: the records of the frames
    after the first."""
    name, seed = arguments
    kind = KINDS[name]
    set_content(kind)
    unit = 16 if kind.flags & FINE_SCENE else 64
    generator = random.Random(seed)
    band_seed = generator.randrange(1, 1 << 32)
    scene_seed = generator.randrange(1, 1 << 32)
    engine = new_engine(kind.pic_box)
    records = []
    previous = None
    for number in range(FRAMES_PER_RUN):
        frame, position = next_frame(kind, generator, band_seed, scene_seed)
        result = engine.frame(frame.pixel_lines())
        if number:
            move = [unit * (position[axis] - previous[axis]) for axis in range(2)]
            records.append(measure(result, kind.pic_box, move))
        previous = position
    return name, records


def run_move(arguments):
    """A pair of frames at one fixed move: the record of the second."""
    key, seed = arguments
    scene, move, flags = key
    set_content()
    generator = random.Random(seed)
    band_seed = generator.randrange(1, 1 << 32)
    scene_seed = generator.randrange(1, 1 << 32)
    engine = new_engine(box(1, 1))

    if scene == "smooth":
        for position in ((0, 0), move):
            frame = Frame(width=128, lines=64, perf_origin=origin(0, 0), perf_box=box(1, 1), pic_origin=origin(64, 0),
                          pic_box=box(1, 1), perf_seed=band_seed, perf_offset=position, pic_seed=scene_seed,
                          pic_offset=(20 - position[0], 20 - position[1]), background_seed=5, flags=SMOOTH_SCENE)
            result = engine.frame(frame.pixel_lines())
    else:
        for position in ((0, 0), (round(4 * move[0]), round(4 * move[1]))):
            phase = (FINE_PHASE - position[0], FINE_PHASE - position[1])
            frame = fine_frame(band_seed, scene_seed, phase, phase, generator.randrange(1, 1 << 32),
                               FINE_SCENE | flags)
            result = engine.frame(frame.pixel_lines())
    return key, measure(result, box(1, 1), [round(64 * move[0]), round(64 * move[1])])


# TABLES

def worst(errors):
    errors = [error for error in errors if error is not None]
    return "%d/64 px" % max(errors) if errors else "-"


def spread(values):
    values = sorted(values)
    return values[0], values[len(values) // 2], values[int(0.99 * (len(values) - 1))], values[-1]


def shared_row(label, records):
    rules = collections.Counter(record.rule for record in records)
    smallest = [min(record.heights[s] for record in records) for s in range(2)]
    smallest += [min(record.volumes[s] for record in records) for s in range(2)]
    return "%-34s %6d %10d %10d %11d %11d %6d %6d %6d %6d %11s" % (
        label, len(records), *smallest, rules["height"], rules["volume"], rules["joint"], rules[None],
        worst(record.error for record in records))


def shared_header(first):
    return "%-34s %6s %10s %10s %11s %11s %6s %6s %6s %6s %11s" % (
        first, "frames", "band h.", "pic. h.", "band vol.", "pic. vol.", "height", "volume", "joint", "none",
        "worst error")


def main(frames, processes, pairs):
    threshold = peak.THRESHOLD_RESET
    runs = [(name, 1000 * index + seed) for index, name in enumerate(KINDS)
            for seed in range(-(-frames // (FRAMES_PER_RUN - 1)))]
    keys = [("fine", move, flags) for move, flags in FINE_MOVES] + [("smooth", move, 0) for move in MOVES]
    pair_runs = [(key, (9000 if key[0] == "fine" else 7000) + seed) for key in keys for seed in range(pairs)]
    results = {name: [] for name in KINDS}
    moves = {key: [] for key in keys}
    with multiprocessing.Pool(processes) as pool:
        kind_results = pool.imap_unordered(run, runs)
        move_results = pool.imap_unordered(run_move, pair_runs)
        for name, records in kind_results:
            results[name] += records
        for key, record in move_results:
            moves[key].append(record)

    # uncorrelated pictures
    uncorrelated = [name for name, kind in KINDS.items() if kind.content not in SHARED]
    print("%-34s %6s %10s %10s %10s %10s %8s %11s" % ("picture height", "frames", "smallest", "median", "99th",
                                                      "largest", "counted", "worst error"))
    for name in uncorrelated:
        records = results[name]
        counted = [record.error for record in records if record.counted[1]]
        print("%-34s %6d %10d %10d %10d %10d %8d %11s" % (
            name, len(records), *spread(record.heights[1] for record in records), len(counted), worst(counted)))
    print()
    print("%-34s %6s %11s %11s %11s %11s" % ("picture volume", "frames", "smallest", "median", "99th", "largest"))
    for name in uncorrelated:
        records = results[name]
        print("%-34s %6d %11d %11d %11d %11d" % (name, len(records), *spread(record.volumes[1] for record in records)))
    print()
    print("%-34s %6s %9s %9s %13s" % ("new content in both", "frames", "estimate", "agreeing", "largest sum"))
    for name in uncorrelated:
        if KINDS[name].content != "new both":
            continue
        records = results[name]
        sums = [record.volume_sum for record in records if record.agree]
        print("%-34s %6d %9d %9d %13s" % (name, len(records), sum(record.rule is not None for record in records),
                                          len(sums), "%d" % max(sums) if sums else "-"))

    # shared content
    print()
    print(shared_header("shared content"))
    for name, kind in KINDS.items():
        if kind.content in SHARED:
            print(shared_row(name, results[name]))
    print()
    print(shared_header("fixed move"))
    for key in keys:
        scene, move, flags = key
        label = "%s (%g, %g)%s" % (scene, *move, ", sensor noise" if flags & SENSOR_NOISE else "")
        print(shared_row(label, moves[key]))
    print("reset PEAK_THRESHOLD %d, volume limit %d, joint limit %d" % (
        threshold, peak.VOLUME_FACTOR * threshold, peak.JOINT_FACTOR * threshold))


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else 300, int(sys.argv[2]) if len(sys.argv) > 2 else 4,
         int(sys.argv[3]) if len(sys.argv) > 3 else 40)
