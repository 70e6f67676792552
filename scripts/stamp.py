#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    line = digest.hexdigest() + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(line)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
