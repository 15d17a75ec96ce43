#!/usr/bin/env python3
"""Compare each rebuilt final DEF with the SHA-256 of its released layout."""
import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", type=Path, required=True, help="lines of SHA-256, DEF path and release")
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the DEF paths start from")
    args = parser.parse_args()
    if not args.released.is_file():
        print(f"layouts: no list {args.released}")
        print("LAYOUTS FAIL")
        return 1
    lines = []
    failed = False
    entries = 0
    for number, line in enumerate(args.released.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or len(words[0]) != 64:
            lines.append(f"line {number}: not SHA-256, path and release: {line}")
            failed = True
            continue
        wanted, path, release = words
        entries += 1
        target = args.root / path
        if not target.is_file():
            lines.append(f"{release:8} {path}: missing")
            failed = True
            continue
        found = sha256(target)
        if found == wanted:
            lines.append(f"{release:8} {path}: identical ({found[:8]})")
        else:
            lines.append(f"{release:8} {path}: differs ({found[:8]}, released {wanted[:8]})")
            failed = True
    if not entries:
        lines.append("no layouts listed")
        failed = True
    lines.append("LAYOUTS FAIL" if failed else "LAYOUTS PASS")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
