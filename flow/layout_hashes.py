#!/usr/bin/env python3
"""Rebuilt layouts against the released ones' DEF hashes."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--root", required=True, help="the build folder")
    arguments = parser.parse_args()

    failures = 0
    entries = 0
    for line in open(arguments.listing):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3 or len(words[0]) != 64:
            sys.exit(f"layouts FAIL: unparsed line: {line.strip()}")
        expected, path, release = words[0], os.path.join(arguments.root, words[1]), " ".join(words[2:])
        entries += 1
        if not os.path.isfile(path):
            print(f"layouts: release {release}: {path} missing FAIL")
            failures += 1
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        verdict = "same" if digest == expected else f"differs from the released {expected[:12]} FAIL"
        print(f"layouts: release {release}: {path} {digest[:12]} {verdict}")
        failures += digest != expected
    if entries == 0:
        sys.exit("layouts FAIL: no layouts listed")
    if failures:
        sys.exit(f"layouts FAIL: {failures} of {entries} layouts are not the released ones")
    print(f"layouts PASS: {entries} layouts rebuilt as released")


if __name__ == "__main__":
    main()
