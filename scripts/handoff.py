#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import shutil
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--item", nargs=3, action="append", default=[], metavar=("LEVEL", "NAME", "SOURCE"),
                        help="copy SOURCE to OUTPUT/LEVEL/NAME")
    parser.add_argument("--layouts", nargs="*", default=[], help="routed databases that reports must be newer than")
    parser.add_argument("--reports", nargs="*", default=[], metavar="PREFIX",
                        help="names under these folders are reports of the layouts")
    args = parser.parse_args()
    if not args.run.strip() or not args.item:
        sys.exit("hand-off: no run named, or nothing to copy")

    # Every file must exist, and a report must be newer than every layout it describes.
    faults = []
    newest = max((os.path.getmtime(path) for path in args.layouts if os.path.exists(path)), default=0.0)
    for path in args.layouts:
        if not os.path.exists(path):
            faults.append("missing layout %s" % path)
    for level, name, source in args.item:
        if not os.path.isfile(source):
            faults.append("missing %s" % source)
        elif any(name.startswith(prefix + "/") for prefix in args.reports) and os.path.getmtime(source) < newest:
            faults.append("%s is older than the newest routed layout: run it again" % source)
    if faults:
        for fault in faults:
            print("FAIL %s" % fault)
        sys.exit("hand-off: %d files missing or stale, nothing written" % len(faults))

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    rows = []
    for level, name, source in args.item:
        target = os.path.join(args.output, level, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        made = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
        rows.append([os.path.join(level, name), level, args.commit, args.run, made.strftime("%Y-%m-%dT%H:%M:%SZ"),
                     str(os.path.getsize(target)), digest(target), source])

    manifest = os.path.join(args.output, "MANIFEST.tsv")
    with open(manifest, "w") as stream:
        stream.write("# liffey_txq hand-off of run %s from commit %s. The commit is the checkout that wrote this\n"
                     "# folder; the files come from its build folder as they stood, each with its time of writing.\n"
                     % (args.run, args.commit))
        stream.write("\t".join(["file", "level", "commit", "run", "written_utc", "bytes", "sha256", "source"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print("hand-off: %d files in %s, listed in %s" % (len(rows), args.output, manifest))


if __name__ == "__main__":
    main()
