#!/usr/bin/env python3
"""Writes MANIFEST.tsv of a hand-off folder. Exits 1 if a listed file is
missing or empty, and 2 on any other error."""

import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode
    if status not in (0, 1):
        raise RuntimeError(f"git diff exited with {status}")
    return head + ("-dirty" if status else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--made-by", nargs="+", action="append", required=True, metavar=("TARGET", "FILE"),
                        help="a make target and the files it writes into the folder")
    args = parser.parse_args()

    files = []
    for target, *names in args.made_by:
        files += [(name, target) for name in names]

    missing = [name for name, _ in files
               if not os.path.isfile(os.path.join(args.folder, name))
               or os.path.getsize(os.path.join(args.folder, name)) == 0]
    manifest = os.path.join(args.folder, "MANIFEST.tsv")
    for name in missing:
        print(f"missing: {name}")
    if missing:
        # A manifest of an earlier run would vouch for the folder as it was.
        if os.path.exists(manifest):
            os.remove(manifest)
        print(f"{args.folder}: {len(missing)} of {len(files)} files missing or empty, no manifest written")
        return 1

    made_at = commit()
    rows = ["file\tsize_bytes\tsha256\ttarget\tcommit"]
    for name, target in files:
        path = os.path.join(args.folder, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{target}\t{made_at}")

    # Written under another name first, so that a failed run leaves no
    # manifest behind
    with open(manifest + ".tmp", "w") as out:
        out.write("\n".join(rows) + "\n")
    os.replace(manifest + ".tmp", manifest)
    print(f"{manifest}: {len(files)} files at {made_at}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
