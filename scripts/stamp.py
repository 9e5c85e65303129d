#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the listed inputs changes.

Make targets depend on the stamp, so a stage reruns when its scripts, sources
or the previous stage's output change in content, not when only their dates do.
Words given with --value (settings such as a file name) count as content too.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[])
    options = parser.parse_args()

    digest = hashlib.sha256()
    for value in options.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in options.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    try:
        with open(options.stamp) as stream:
            if stream.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
