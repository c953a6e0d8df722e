import json
import sys

SPLICE = "build/splice/"
SPLICE_RUNS = [
    "+test=splice +case=splice_set",
    "+test=splice +case=splice_clear",
    "+test=splice +case=splice_mid",
    "+test=splice +case=splice_reset",
    "+test=splice +case=splice_back_to_back",
]


def moved(path):
    return SPLICE + path


def main(source, target, rtl):
    design = json.load(open(source))

    # RTL of the splice revision, or the base RTL under the splice bench
    if rtl == "splice":
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
    elif rtl != "base":
        raise SystemExit("RTL must be splice or base, not %s" % rtl)

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = bench["plusargs"] + SPLICE_RUNS
    design["model"] = moved(design["model"])

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: splice_design.py design.json OUTPUT splice|base")
    main(*sys.argv[1:])
