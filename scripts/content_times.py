#!/usr/bin/env python3
"""Give every unchanged source file the time it had when its content was first seen.

make compares times, so a fresh checkout over a kept build folder would redo
every stage. With this run first, a stage is redone only when the content of
one of its inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: content_times.py RECORD")
    record_path = sys.argv[1]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (FileNotFoundError, json.JSONDecodeError):
        record = {}

    restored = 0
    for path in tracked_files():
        content = digest(path)
        seen = record.get(path)
        if seen and seen[0] == content:
            if os.stat(path).st_mtime != seen[1]:
                os.utime(path, (seen[1], seen[1]))
                restored += 1
        else:
            record[path] = [content, os.stat(path).st_mtime]

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".part", "w") as handle:
        json.dump(record, handle)
    os.replace(record_path + ".part", record_path)
    if restored:
        print(f"content_times: {restored} unchanged files given their recorded times")


if __name__ == "__main__":
    main()
