#!/usr/bin/env python3
"""Manifest of the hand-off views."""
import argparse
import datetime
import functools
import hashlib
import os
import subprocess
import sys


def fail(text):
    print(f"manifest: FAIL {text}")
    sys.exit(1)


@functools.cache
def digest(path):
    hash = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                hash.update(block)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return hash.hexdigest()


def git(*words):
    try:
        result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {getattr(error, 'stderr', '') or error}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("FILE", "KIND", "STAGE", "SOURCE"),
                        help="view inside the folder, its kind, the stage and the file it was written from")
    args = parser.parse_args()

    # the commit and whether the tree differs from it
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"modified, {len(changes)} paths differ from the commit"

    # every view with its hash and the hash of what it was written from
    rows = []
    for name, kind, stage, source in args.view:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: missing or empty")
        rows.append((name, kind, stage, source, digest(path), digest(source)))
        print(f"manifest: {name} from {source}")

    lines = [f"commit {commit}", f"tree {state}"]
    lines += [f"changed {line[:2].strip()} {line[3:]}" for line in changes]
    lines += [f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S')} UTC", "",
              "file,kind,stage,source,sha256,source_sha256"]
    lines += [",".join(row) for row in rows]
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views of commit {commit[:12]}, tree {state}")


if __name__ == "__main__":
    main()
