#!/usr/bin/env python3
"""Release layouts and views against their recorded hashes."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list(path):
    """Rows of 'HASH  PATH', or a message that says why there are none."""
    if not os.path.isfile(path):
        return None, f"no list of hashes {path}"
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            return None, f"cannot read line {number} of {path}: {line}"
        rows.append(fields)
    if not rows:
        return None, f"{path} lists no file"
    return rows, None


def commit_of(given):
    if given:
        return given
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with changes" if changes else "")


def write(arguments):
    """Hash the named files of a build into a new list."""
    if not arguments.file:
        print("release hashes: FAIL, no file to hash (--file)", flush=True)
        return 1
    if not arguments.run.strip():
        print("release hashes: FAIL, no run name for the list (--run)", flush=True)
        return 1
    missing = [path for path in arguments.file if not os.path.isfile(os.path.join(arguments.build, path))]
    if missing:
        print(f"release hashes: FAIL, not built: {', '.join(missing)}", flush=True)
        return 1
    lines = [f"# Run {arguments.run}, commit {commit_of(arguments.commit)}: final layouts and views",
             "# Written by checks/release_hashes.py from the run's build folder; GDS streams carry their date and are left out."]
    for path in arguments.file:
        found = sha256(os.path.join(arguments.build, path))
        lines.append(f"{found}  {path}")
        print(f"release hashes: {path} {found[:12]}", flush=True)
    with open(arguments.write, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release hashes: {len(arguments.file)} files written to {arguments.write}", flush=True)
    return 0


def check(arguments):
    rows, problem = read_list(arguments.expect)
    if problem:
        print(f"release hashes: FAIL, {problem}", flush=True)
        return 1

    # Every file that the release holds must be listed
    listed = {path for _, path in rows}
    unlisted = [path for path in arguments.file if path not in listed]
    for path in unlisted:
        print(f"release hashes: FAIL {path}: no hash in {arguments.expect}", flush=True)

    failed = len(unlisted)
    for expected, path in rows:
        built = os.path.join(arguments.build, path)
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
        print(f"release hashes: FAIL, {failed} of {len(rows) + len(unlisted)} files differ from {arguments.expect}",
              flush=True)
        return 1
    print(f"release hashes: PASS, {len(rows)} files equal to {arguments.expect}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares built files with the SHA-256 of a release, "
                                     "as lines of 'HASH  PATH' with PATH below the build folder, or writes them.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--expect", help="file of recorded hashes to check against")
    action.add_argument("--write", help="file of hashes to write from the build")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--file", action="append", default=[], help="path below the build folder that the list must hold")
    parser.add_argument("--run", default="", help="run whose build is hashed, for --write")
    parser.add_argument("--commit", help="commit of that run, when it is not the checkout's HEAD")
    arguments = parser.parse_args()
    return write(arguments) if arguments.write else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
