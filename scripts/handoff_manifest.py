#!/usr/bin/env python3
"""Manifest of the hand-off views"""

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
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    # List every view, leaving out the logs and the manifest itself
    root = os.path.abspath(args.dir)
    records = os.path.join(root, "logs", "made")
    paths = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if os.path.join(folder, name) != os.path.join(root, "logs"))
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), root)
            if path != "MANIFEST.tsv":
                paths.append(path)
    if not paths:
        print(f"handoff_manifest: no views in {root}")
        return 1

    # Take the commit and run that made each view from its record
    rows = []
    unrecorded = 0
    for path in sorted(paths):
        record = os.path.join(records, path.replace("/", "."))
        if os.path.exists(record):
            with open(record) as handle:
                commit, run = handle.read().rstrip("\n").split("\t")
        else:
            commit, run = "unrecorded", "unrecorded"
            unrecorded += 1
            print(f"handoff_manifest: {path} has no record of the run that made it")
        full = os.path.join(root, path)
        rows.append([path, str(os.path.getsize(full)), sha256(full), commit, run])
        print(f"handoff_manifest: {path} {rows[-1][1]} bytes")

    output = os.path.join(root, "MANIFEST.tsv")
    with open(output, "w") as handle:
        handle.write("path\tsize\tsha256\tcommit\trun\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff_manifest: wrote {output} with {len(rows)} files, manifest made at {args.commit} in run {args.run}")
    return 1 if unrecorded else 0


if __name__ == "__main__":
    sys.exit(main())
