#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

TOOLS = [["openroad", "-version"], ["yosys", "-V"], ["signoff", "--version"]]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"stage: input {pattern} is missing")
        for match in matches:
            if os.path.isdir(match):
                for root, dirs, names in os.walk(match):
                    dirs.sort()
                    files += [os.path.join(root, name) for name in sorted(names)]
            else:
                files.append(match)
    return files


def tool_versions():
    versions = []
    for command in TOOLS:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"stage: {' '.join(command)} failed, so the stage key cannot be formed")
        versions.append((result.stdout + result.stderr).strip())
    return versions


# The key covers the inputs' paths relative to the project and their content, the tool
# versions and the settings given, and never a file's date: a checkout laid anew keeps
# the stages whose inputs it did not change.
def stage_key(inputs, settings):
    digest = hashlib.sha256()
    for item in tool_versions() + sorted(settings):
        digest.update(item.encode() + b"\0")
    for path in expand(inputs):
        digest.update(os.path.relpath(path).encode() + b"\0" + file_hash(path).encode() + b"\0")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--setting", action="append", default=[])
    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") == len(arguments) - 1:
        sys.exit("stage: no command given after --")
    split = arguments.index("--")
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    stamp = os.path.join(args.stamps, args.name + ".json")
    key = stage_key(args.inputs, args.setting)
    if os.path.exists(stamp):
        with open(stamp) as stream:
            record = json.load(stream)
        kept = record["key"] == key and all(
            os.path.exists(path) and file_hash(path) == digest
            for path, digest in record["outputs"].items())
        if kept:
            print(f"stage {args.name}: inputs and outputs unchanged since {record['finished']}, kept")
            return 0
        os.remove(stamp)

    print(f"stage {args.name}: running", flush=True)
    status = subprocess.run(command).returncode
    if status != 0:
        print(f"stage {args.name}: failed with status {status}")
        return status
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: no {' '.join(missing)} after the run")
        return 1

    os.makedirs(args.stamps, exist_ok=True)
    record = {
        "key": key,
        "finished": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime()),
        "outputs": {os.path.relpath(path): file_hash(path) for path in args.outputs},
    }
    with open(stamp + ".new", "w") as stream:
        json.dump(record, stream, indent=1)
    os.replace(stamp + ".new", stamp)
    print(f"stage {args.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
