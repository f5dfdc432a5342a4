#!/usr/bin/env python3
"""Manifest of the hand-off folder: the run, the commit it was built from, and the size and sha256 of every file."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="every file of the hand-off, in the order of the manifest")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = os.path.dirname(arguments.out)
    listed = {os.path.basename(path) for path in arguments.files}
    unlisted = sorted(set(os.listdir(folder)) - listed - {os.path.basename(arguments.out)})
    if unlisted:
        print(f"handoff_manifest: FAIL {folder} holds files outside the hand-off: {', '.join(unlisted)}")
        return 1
    missing = [path for path in arguments.files if not os.path.isfile(path) or os.path.dirname(path) != folder]
    if missing:
        print(f"handoff_manifest: FAIL not in {folder}: {', '.join(missing)}")
        return 1

    try:
        commit = git("rev-parse", "HEAD")
        changes = git("status", "--porcelain")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL cannot read the commit: {error}")
        return 1
    state = "clean tree" if not changes else f"tree with {len(changes.splitlines())} uncommitted changes"

    width = max(len(os.path.basename(path)) for path in arguments.files)
    lines = [f"Dolerite-DPD hand-off, run {arguments.run}",
             f"commit {commit}, {state}",
             "written by make handoff (scripts/handoff_manifest.py)",
             "",
             f"{'file':<{width}} {'bytes':>12}  sha256"]
    for path in arguments.files:
        lines.append(f"{os.path.basename(path):<{width}} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(arguments.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(arguments.files)} files of run {arguments.run} at {commit[:7]}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
