#!/usr/bin/env python3
# Manifest of a hand-off folder

import argparse
import hashlib
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--equal-note", action="append", default=[],
                        help="why a group of files is equal, as 'FILE FILE ...: reason'")
    args = parser.parse_args()

    # List and hash every file but the manifest
    folder = Path(args.folder)
    manifest = folder / "manifest.txt"
    files = sorted(path for path in folder.iterdir() if path.is_file() and path != manifest)
    if not files:
        raise SystemExit(f"manifest: no files in {folder}")
    sums = {path.name: checksum(path) for path in files}
    print(f"manifest: {len(files)} files in {folder}")

    # Check that equal files are the ones given a reason
    groups = defaultdict(list)
    for name, value in sums.items():
        groups[value].append(name)
    reasons = {}
    for note in args.equal_note:
        names, reason = note.split(":", 1)
        for name in names.split():
            reasons[name] = reason.strip()
    for names in groups.values():
        if len(names) > 1 and not all(name in reasons for name in names):
            raise SystemExit(f"manifest: {' '.join(names)} are equal with no reason given")
    for name in reasons:
        if name in sums and len(groups[sums[name]]) == 1:
            raise SystemExit(f"manifest: {name} is said to equal others, but differs")

    # Write the manifest
    lines = [f"# Hand-off views of {args.level}, revision {args.revision[-1]}",
             f"commit {commit()}",
             f"target {args.target}",
             "",
             "sha256 bytes file"]
    for path in files:
        lines.append(f"{sums[path.name]} {path.stat().st_size} {path.name}")
    notes = sorted(set(reasons.values()))
    if notes:
        lines.append("")
        lines.extend(f"note: {note}" for note in notes)
    manifest.write_text("\n".join(lines) + "\n")
    print(f"manifest: written to {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
