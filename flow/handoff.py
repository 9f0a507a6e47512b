#!/usr/bin/env python3
"""Gather the hand-off views into one folder, with a list of their SHA-256 checksums."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

LIST_NAME = "files.sha256"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE",
                        help="a delivered name, relative to the folder, and the built file")
    args = parser.parse_args()

    views = {}
    for item in args.files:
        name, _, source = item.partition("=")
        if not name or not source or name in views:
            sys.exit(f"handoff: '{item}' is no NAME=SOURCE pair of its own")
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            sys.exit(f"handoff: {source} is missing or empty")
        views[name] = Path(source)

    # A file left from an earlier hand-off that is no longer delivered is removed.
    args.folder.mkdir(parents=True, exist_ok=True)
    for path in sorted(args.folder.rglob("*"), reverse=True):
        name = path.relative_to(args.folder).as_posix()
        if path.is_file() and name not in views and name != LIST_NAME:
            path.unlink()
        elif path.is_dir() and not any(path.iterdir()):
            path.rmdir()

    lines = []
    for name in sorted(views):
        target = args.folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        digest = checksum(views[name])
        if not target.is_file() or checksum(target) != digest:
            shutil.copyfile(views[name], target)
        lines.append(f"{digest}  {name}\n")

    (args.folder / LIST_NAME).write_text("".join(lines))
    print(f"handoff: {len(lines)} files in {args.folder}, listed in {LIST_NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
