#!/usr/bin/env python3
"""Hand-off views with their manifest."""

import argparse
import csv
import gzip
import hashlib
import pathlib
import shutil
import subprocess
import sys

MANIFEST = "manifest.csv"


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


def head(path, size=1 << 20):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def check_content(name, source):
    """The level named in a view's own header must match the level it is filed under."""
    level = pathlib.PurePath(name).parts[0] if len(pathlib.PurePath(name).parts) > 1 else None
    if level is None:
        return
    text = head(source)
    suffix = source.suffix
    if suffix == ".lib":
        corner = name.rsplit("_", 1)[-1].split(".")[0]
        wanted = f"library ({level}_{corner})"
    elif suffix == ".lef":
        wanted = f"MACRO {level}"
    elif suffix == ".spef":
        wanted = f'*DESIGN "{level}"'
    elif suffix == ".v":
        wanted = f"module {level} "
    else:
        return
    if wanted not in text:
        fail(f"{source} has no '{wanted}' near its start")


def commit_of(given):
    if given:
        return given, "not checked"
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit from git: {error}")
    return commit, "dirty" if changes else "clean"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--commit", help="commit of the run, when it is not the checkout's HEAD")
    parser.add_argument("--view", action="append", default=[], help="NAME=SOURCE, NAME relative to --out")
    parser.add_argument("--previous", type=pathlib.Path, help="manifest of the release before, to mark changed files")
    args = parser.parse_args()

    previous = None
    if args.previous:
        if not args.previous.is_file():
            fail(f"no previous manifest {args.previous}")
        with open(args.previous) as handle:
            previous = {row["file"]: row["sha256"] for row in csv.DictReader(handle)}
        if not previous:
            fail(f"{args.previous} lists no file")

    if not args.run.strip():
        fail("no run name (HANDOFF_RUN)")

    # Check every source before anything is copied
    views = []
    for item in args.view:
        name, _, source = item.partition("=")
        source = pathlib.Path(source)
        if not name or not source.name:
            fail(f"unparsed view {item}")
        views.append((name, source))
    missing = [str(source) for _, source in views if not source.is_file()]
    if missing:
        fail(f"{len(missing)} views missing: " + ", ".join(missing))
    empty = [str(source) for _, source in views if source.stat().st_size == 0]
    if empty:
        fail("empty views: " + ", ".join(empty))
    for name, source in views:
        check_content(name, source)
    commit, tree = commit_of(args.commit)

    # Clear the views of an earlier hand-off, and nothing else
    manifest = args.out / MANIFEST
    if args.out.exists():
        if manifest.is_file():
            with open(manifest) as handle:
                for row in csv.DictReader(handle):
                    (args.out / row["file"]).unlink(missing_ok=True)
        elif any(args.out.iterdir()):
            fail(f"{args.out} holds files but no {MANIFEST}")

    # Copy the views and write the manifest
    rows = []
    for name, source in views:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        size = target.stat().st_size
        if size != source.stat().st_size:
            fail(f"{target} is {size} bytes, its source {source.stat().st_size}")
        digest = sha256(target)
        row = [name, size, digest, args.run, commit, tree, str(source)]
        if previous is not None:
            row.append("new" if name not in previous else "same" if previous[name] == digest else "changed")
        rows.append(row)
        print(f"handoff: {name} {size} bytes" + (f", {row[-1]}" if previous is not None else ""))
    with open(manifest, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["file", "bytes", "sha256", "run", "commit", "tree", "source"]
        writer.writerow(header + (["against_previous"] if previous is not None else []))
        writer.writerows(rows)
    print(f"handoff: {len(rows)} views of run {args.run} at {commit} ({tree}) in {args.out}")


if __name__ == "__main__":
    main()
