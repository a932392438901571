#!/usr/bin/env python3
"""Stamp file that changes only when the content of a stage's inputs changes."""
import hashlib
import os
import sys


def main(argv):
    stamp = argv[1]
    digest = hashlib.sha256()
    paths = []
    words = iter(argv[2:])
    for word in words:
        if word == "--set":
            digest.update(b"set\0" + next(words).encode() + b"\0")
        else:
            paths.append(word)
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
