#!/usr/bin/env python3
"""Content stamps for the flow stages.

A stage is fresh when its outputs exist and the hash of its inputs (file contents and
settings) equals the one recorded after its last successful run.
"""
import argparse
import hashlib
import os
import sys


def digest(inputs, settings):
    hasher = hashlib.sha256()
    for path in inputs:
        hasher.update(path.encode())
        if not os.path.isfile(path):
            hasher.update(b"<missing>")
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for setting in settings:
        hasher.update(b"\0" + setting.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["fresh", "record"])
    parser.add_argument("stamp")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    args = parser.parse_args()

    value = digest(args.inputs, args.settings)
    if args.action == "record":
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(value + "\n")
        return 0

    if not all(os.path.isfile(path) for path in args.outputs):
        return 1
    try:
        with open(args.stamp) as handle:
            recorded = handle.read().strip()
    except OSError:
        return 1
    return 0 if recorded == value else 1


if __name__ == "__main__":
    sys.exit(main())
