#!/usr/bin/env python3
"""Write a sha256 of input files and settings to a stamp file, touching it only when the hash changes.

usage: stamp.py STAMP [--text SETTING ...] FILE ...
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    args = sys.argv[2:]
    files = []
    while args:
        item = args.pop(0)
        if item == "--text":
            digest.update(b"text\0" + args.pop(0).encode() + b"\0")
        else:
            files.append(item)
    for name in sorted(set(files)):
        if not os.path.isfile(name):
            sys.exit("stamp.py: missing input %s" % name)
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if value != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main()
