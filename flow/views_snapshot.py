#!/usr/bin/env python3

import argparse
import hashlib
import os
import shutil
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy; its sources.sha lists what it holds")
    parser.add_argument("--root", required=True, help="build folder that holds the files; each is copied to OUT under its path there")
    parser.add_argument("--recorded-root", required=True, metavar="NAME",
                        help="the name under which the stage records of ROOT list its files, such as build/900")
    parser.add_argument("--recorded", nargs="*", default=[], metavar="RECORD:FILE",
                        help="FILE must be the version whose hash the stage record RECORD holds")
    parser.add_argument("--newer", nargs="*", default=[], metavar="LATER:EARLIER",
                        help="LATER must have been written after EARLIER")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    outside = [path for path in args.files if os.path.relpath(path, args.root).startswith("..")]
    if outside:
        print(f"views_snapshot: {' '.join(outside)} not under {args.root}")
        return 1
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"views_snapshot: missing {' '.join(missing)}; build the final layouts first")
        return 1
    hashes = {path: digest(path) for path in args.files}
    listing = "".join(f"{hashes[path]}  {path}\n" for path in args.files)
    record = os.path.join(args.out, "sources.sha")
    if os.path.isfile(record) and open(record).read() == listing:
        print("views_snapshot: the final layouts are unchanged")
        return 0

    # COPY
    # A level rebuilt while it is copied, or a top built on other slice views,
    # would mix two layouts in one set of views.
    faults = []
    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    for path in args.files:
        copy = os.path.join(staging, os.path.relpath(path, args.root))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy2(path, copy)
        if digest(copy) != hashes[path]:
            faults.append(f"{path} changed while it was copied")
    for pair in args.recorded:
        stage, path = pair.split(":")
        name = os.path.join(args.recorded_root, os.path.relpath(path, args.root))
        with open(os.path.join(staging, os.path.relpath(stage, args.root))) as handle:
            if f"{hashes[path]}  {name}" not in handle.read().splitlines():
                faults.append(f"{path} is not the version recorded in {stage}")
    for pair in args.newer:
        later, earlier = pair.split(":")
        if os.path.getmtime(later) < os.path.getmtime(earlier):
            faults.append(f"{later} is older than {earlier}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        shutil.rmtree(staging)
        print("views_snapshot: the final layouts are not consistent; rebuild them, or wait for a rebuild under way")
        return 1
    with open(os.path.join(staging, "sources.sha"), "w") as handle:
        handle.write(listing)
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"views_snapshot: copied {len(args.files)} files of the final layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
