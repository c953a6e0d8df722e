import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import capture  # noqa: E402

SIZE = capture.SIZE


def xorshift_pixels(seed, count):
    """Pixel source shared with the testbench: xorshift32, upper 16 bits."""
    state = seed & 0xFFFFFFFF
    pixels = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        pixels.append(state >> 16)
    return pixels


class Frame:

    def __init__(self, segments, config=None, value=None, seed=None, arm=1, wait=1, splice=0,
                 accepted=True, reset_after=None):
        self.segments = segments            # [(lines, length), ...]
        self.config = config
        self.value = value
        self.seed = seed
        self.arm = arm
        self.wait = wait
        self.splice = splice
        self.accepted = accepted
        self.reset_after = reset_after

    def lines(self):
        lengths = [length for count, length in self.segments for _ in range(count)]
        if self.value is not None:
            rows = {}
            return [rows.setdefault(length, [self.value] * length) for length in lengths]
        pixels = xorshift_pixels(self.seed, sum(lengths))
        lines = []
        start = 0
        for length in lengths:
            lines.append(pixels[start:start + length])
            start += length
        return lines


def config_line(config):
    keys = ("perf_x", "perf_y", "perf_width", "perf_height", "pic_x", "pic_y", "pic_width", "pic_height")
    return "config " + " ".join(str(config[key]) for key in keys)


def fitting_frame(rng, max_box, seed):
    """Random regions that fit one frame without sharing columns on shared lines."""
    sizes = {name: (rng.randint(1, max_box), rng.randint(1, max_box)) for name in ("perf", "pic")}
    config = {}
    for name, (width, height) in sizes.items():
        config[name + "_width"] = width
        config[name + "_height"] = height

    layout = rng.choice(("side", "side_swapped", "stacked", "apart"))
    perf_span = SIZE * sizes["perf"][0]
    pic_span = SIZE * sizes["pic"][0]
    margin = rng.randint(0, 5)
    if layout == "side":
        config.update(perf_x=rng.randint(0, 7), perf_y=rng.randint(0, 9))
        config.update(pic_x=config["perf_x"] + perf_span + margin, pic_y=rng.randint(0, 9))
    elif layout == "side_swapped":
        config.update(pic_x=rng.randint(0, 7), pic_y=rng.randint(0, 9))
        config.update(perf_x=config["pic_x"] + pic_span + margin, perf_y=rng.randint(0, 9))
    elif layout == "stacked":
        config.update(perf_x=rng.randint(0, 20), perf_y=rng.randint(0, 5))
        config.update(pic_x=rng.randint(0, 20),
                      pic_y=config["perf_y"] + SIZE * sizes["perf"][1] + margin)
    else:
        config.update(perf_x=rng.randint(0, 3), perf_y=0)
        config.update(pic_x=config["perf_x"] + perf_span + margin,
                      pic_y=rng.randint(SIZE, 2 * SIZE))

    width = max(config[n + "_x"] + SIZE * sizes[n][0] for n in ("perf", "pic")) + rng.randint(0, 9)
    height = max(config[n + "_y"] + SIZE * sizes[n][1] for n in ("perf", "pic")) + rng.randint(0, 3)
    return Frame([(height, width)], config, seed=seed, splice=rng.randint(0, 1))


def case_random(rng, max_box):
    frames = [fitting_frame(rng, max_box, rng.getrandbits(32) | 1) for _ in range(3)]
    return {"gap": 20 if max_box == 3 else 0, "blank": (0, 6), "frames": frames}


def case_random_stops(rng):
    """Fitting frames, each broken by a short line, shared columns or an early end."""
    frames = []
    for kind in ("short", "overlap", "early", "short", "overlap", "early"):
        frame = fitting_frame(rng, 2, rng.getrandbits(32) | 1)
        config = frame.config
        lines, length = frame.segments[0]
        if kind == "short":
            cut = rng.randint(0, lines - 1)
            frame.segments = [(cut, length), (1, rng.randint(1, length - 1)), (lines - cut - 1, length)]
        elif kind == "overlap":
            config["pic_x"] = config["perf_x"] + rng.randint(0, SIZE * box_width(config, "perf") - 1)
            config["pic_y"] = config["perf_y"] + rng.randint(-8, 40)
            config["pic_y"] = max(config["pic_y"], 0)
            width = max(config[n + "_x"] + SIZE * box_width(config, n) for n in ("perf", "pic"))
            height = max(config[n + "_y"] + SIZE * box_height(config, n) for n in ("perf", "pic"))
            frame.segments = [(height, width)]
        else:
            frame.segments = [(rng.randint(1, lines - 1), length)]
        frames.append(frame)
        if kind == "early":
            frames.append(Frame([(1, 5)], config, seed=1, wait=0, accepted=False))
    return {"gap": 10, "blank": (0, 4), "frames": frames}


def box_width(config, name):
    return capture.box_size(config[name + "_width"])


def box_height(config, name):
    return capture.box_size(config[name + "_height"])


def case_full_scale(rng):
    config = dict(perf_x=0, perf_y=0, perf_width=64, perf_height=64,
                  pic_x=4096, pic_y=0, pic_width=4, pic_height=16)
    frame = Frame([(4096, 4096 + 256)], config, value=65535, splice=1)
    return {"gap": 0, "blank": (0, 0), "frames": [frame]}


def case_narrow(rng):
    side = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=1,
                pic_x=64, pic_y=0, pic_width=1, pic_height=1)
    edge = dict(perf_x=0, perf_y=1, perf_width=1, perf_height=3,
                pic_x=136, pic_y=0, pic_width=1, pic_height=2)
    stacked = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=1,
                   pic_x=0, pic_y=64, pic_width=1, pic_height=1)
    frames = [
        Frame([(64, 128)], side, seed=11),
        Frame([(193, 200)], edge, seed=12),
        Frame([(128, 64)], stacked, seed=13, splice=1),
    ]
    return {"gap": 0, "blank": (0, 0), "frames": frames}


def case_shapes(rng):
    power = dict(perf_x=2, perf_y=3, perf_width=4, perf_height=16,
                 pic_x=260, pic_y=1, pic_width=3, pic_height=5)
    tall = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=64,
                pic_x=64, pic_y=0, pic_width=1, pic_height=1)
    wide = dict(perf_x=0, perf_y=0, perf_width=64, perf_height=1,
                pic_x=4096, pic_y=0, pic_width=2, pic_height=2)
    fields = dict(perf_x=0, perf_y=0, perf_width=65, perf_height=66,
                  pic_x=70, pic_y=5, pic_width=0x7F, pic_height=2)
    frames = [
        Frame([(1027, 452)], power, seed=21),
        Frame([(4096, 128)], tall, seed=22),
        Frame([(128, 4224)], wide, seed=23),
        Frame([(134, 70 + 63 * 64)], fields, seed=24),
    ]
    return {"gap": 5, "blank": (0, 3), "frames": frames}


def case_stops(rng):
    base = dict(perf_x=140, perf_y=0, perf_width=1, perf_height=3,
                pic_x=3, pic_y=2, pic_width=2, pic_height=2)
    overlap = dict(perf_x=10, perf_y=40, perf_width=1, perf_height=1,
                   pic_x=60, pic_y=0, pic_width=1, pic_height=1)
    outside = dict(perf_x=300, perf_y=0, perf_width=1, perf_height=1,
                   pic_x=0, pic_y=0, pic_width=2, pic_height=1)
    small = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=1,
                 pic_x=64, pic_y=0, pic_width=1, pic_height=1)
    cut = dict(perf_x=140, perf_y=0, perf_width=1, perf_height=3,
               pic_x=0, pic_y=15, pic_width=1, pic_height=2)
    tiny = dict(perf_x=0, perf_y=0, perf_width=1, perf_height=2,
                pic_x=64, pic_y=0, pic_width=1, pic_height=1)
    frames = [
        # Lines of 3 pixels stop both regions on the first line
        Frame([(10, 3)], tiny, seed=29),
        # The band stops after 7 runs of its last line. Their writes would meet
        # the picture window's reads of the same words on the next line.
        Frame([(41, 210), (1, 147), (101, 210)], cut, seed=30),
        # Perforation band stops on a short line in box row 13
        Frame([(41, 210), (1, 135), (150, 210)], base, seed=31),
        # Picture window stops where its columns meet the band's rows
        Frame([(128, 140)], overlap, seed=32, splice=1),
        # Band lies past the line end
        Frame([(64, 200)], outside, seed=33),
        # Too few lines, ended by the next frame start, which is skipped
        Frame([(100, 210)], base, seed=34),
        Frame([(3, 50)], small, seed=35, wait=0, accepted=False),
        # Last region pixel ends the frame, and the next frame start meets the drain
        Frame([(64, 128)], small, seed=36),
        Frame([(2, 128)], small, seed=37, wait=0, accepted=False),
        # Not armed
        Frame([(64, 128)], small, seed=38, arm=0, accepted=False),
        Frame([(64, 128)], small, seed=39, splice=1),
    ]
    return {"gap": 0, "blank": (0, 0), "frames": frames}


def case_reset(rng):
    config = dict(perf_x=1, perf_y=1, perf_width=2, perf_height=1,
                  pic_x=140, pic_y=2, pic_width=1, pic_height=2)
    frames = [
        Frame([(140, 210)], config, seed=41, reset_after=9000),
        Frame([(140, 210)], config, seed=42),
    ]
    return {"gap": 10, "blank": (0, 2), "frames": frames}


CASES = {
    "random": lambda rng: case_random(rng, 3),
    "random_wide": lambda rng: case_random(rng, 4),
    "random_stops": case_random_stops,
    "full_scale": case_full_scale,
    "narrow": case_narrow,
    "shapes": case_shapes,
    "stops": case_stops,
    "reset": case_reset,
}


def write_case(name, directory, seed):
    rng = random.Random(f"{name}-{seed}")
    case = CASES[name](rng)
    os.makedirs(directory, exist_ok=True)

    script = [f"gap {case['gap']}", f"blank {case['blank'][0]} {case['blank'][1]}"]
    tiles = 0
    frames = case["frames"]
    for number, frame in enumerate(frames):
        result = None
        tile = -1
        if frame.reset_after is not None:
            tile = -2
        elif frame.accepted:
            result = capture.capture(frame.lines(), frame.config)
            tile = tiles
            tiles += 1
            with open(os.path.join(directory, f"tile_{tile}.hex"), "w") as out:
                for re, im in result["tile"]:
                    out.write(f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}\n")

        if frame.config is not None:
            script.append(config_line(frame.config))
        if frame.reset_after is not None:
            script.append(f"reset {frame.reset_after}")

        final_line, final_pixel, zero_rows = -1, -1, 0
        if result is not None:
            if result["final_pixel"] is not None:
                final_line, final_pixel = result["final_pixel"]
            zero_rows = SIZE - min(result["rows"])
        mode, value = (0, frame.value) if frame.value is not None else (1, frame.seed)
        segments = " ".join(f"{count} {length}" for count, length in frame.segments)
        script.append(f"frame {frame.wait} {frame.arm} {frame.splice} {mode} {value} {tile} "
                      f"{zero_rows} {final_line} {final_pixel} {len(frame.segments)} {segments}")
        if result is not None:
            rows = result["rows"]
            print(f"{name}: frame {number} tile {tile} rows {rows[0]} {rows[1]} "
                  f"final {result['final_pixel']}")

    script.append("end")
    with open(os.path.join(directory, "script.txt"), "w") as out:
        out.write("\n".join(script) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write_case(args.name, args.directory, args.seed)


if __name__ == "__main__":
    main()
