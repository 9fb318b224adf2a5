#!/usr/bin/env python3
"""Release layouts and views against their recorded hashes."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compares built files with the SHA-256 of a release, "
                                     "as lines of 'HASH  PATH' with PATH below the build folder.")
    parser.add_argument("--expect", required=True, help="file of recorded hashes")
    parser.add_argument("--build", required=True, help="build folder")
    args = parser.parse_args()

    rows = []
    for number, line in enumerate(open(args.expect), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"release hashes: FAIL, cannot read line {number} of {args.expect}: {line}", flush=True)
            return 1
        rows.append(fields)
    if not rows:
        print(f"release hashes: FAIL, {args.expect} lists no file", flush=True)
        return 1

    failed = 0
    for expected, path in rows:
        built = os.path.join(args.build, path)
        if not os.path.isfile(built):
            print(f"release hashes: FAIL {path}: not built", flush=True)
            failed += 1
            continue
        found = sha256(built)
        if found == expected:
            print(f"release hashes: {path} equal ({found[:12]})", flush=True)
        else:
            print(f"release hashes: FAIL {path}: {found[:12]} against {expected[:12]}", flush=True)
            failed += 1
    if failed:
        print(f"release hashes: FAIL, {failed} of {len(rows)} files differ from {args.expect}", flush=True)
        return 1
    print(f"release hashes: PASS, {len(rows)} files equal to {args.expect}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
