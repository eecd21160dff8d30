#!/usr/bin/env python3
"""Compares rebuilt release files with the digests of the run that released them, and GDS files by KLayout's
LayoutDiff with a reference build."""
import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_dates import undated  # noqa: E402


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def gds_digest(path):
    """The digest of a GDS stream with the dates of its library and structures set to zero."""
    with open(path, "rb") as handle:
        return hashlib.sha256(undated(handle.read())).hexdigest()


def digest(path):
    return gds_digest(path) if path.endswith(".gds") else file_digest(path)


def layout_diff(path, reference):
    import klayout.db as db
    first = db.Layout()
    first.read(path)
    second = db.Layout()
    second.read(reference)
    return db.LayoutDiff().compare(first, second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True, help="file of 'digest path' lines")
    parser.add_argument("--write", nargs="+", help="write the digests of these files instead of checking")
    parser.add_argument("--source", help="the run named in the written file's header")
    parser.add_argument("--reference", help="a build folder whose GDS files are compared by LayoutDiff")
    options = parser.parse_args()

    if options.write:
        with open(options.digests, "w") as handle:
            handle.write(f"# Written by scripts/rebuild_check.py --write from {options.source}. GDS digests are taken\n"
                         "# with the dates of the library and its structures set to zero.\n")
            for path in options.write:
                handle.write(f"{digest(path)}  {path}\n")
        print(f"wrote {len(options.write)} digests to {options.digests}")
        return 0

    failed = 0
    equal = 0
    entries = []
    with open(options.digests) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"FAIL {options.digests}:{number}: not read: {line.rstrip()}")
                failed += 1
                continue
            entries.append(fields)
    if not entries:
        print(f"FAIL {options.digests}: no digests")
        return 1
    for expected, path in entries:
        if not os.path.isfile(path):
            print(f"FAIL {path}: missing")
            failed += 1
            continue
        kind = "dates aside" if path.endswith(".gds") else "byte for byte"
        if digest(path) == expected:
            print(f"PASS {path}: equal to the released file ({kind})")
            equal += 1
        else:
            print(f"FAIL {path}: differs from the released file ({kind})")
            failed += 1
        if options.reference and path.endswith(".gds"):
            reference = os.path.join(options.reference, os.path.relpath(path, "build"))
            if not os.path.isfile(reference):
                print(f"FAIL {reference}: missing")
                failed += 1
            elif layout_diff(path, reference):
                print(f"PASS {path}: equal to {reference} by LayoutDiff")
            else:
                print(f"FAIL {path}: differs from {reference} by LayoutDiff")
                failed += 1
    print(f"rebuild check: {equal} of {len(entries)} files equal to the release, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
