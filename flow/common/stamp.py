#!/usr/bin/env python3
# ===========================================================================
# stamp.py : content hash of a stage's inputs
# ===========================================================================
"""Write the hash of the files and values given to OUT, unless OUT holds it.

make rebuilds a stage when the stamp's date moves, so the date moves only
when the content of an input or a setting has changed.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py OUT [--value TEXT | FILE]...")
    target = sys.argv[1]
    digest = hashlib.sha256()
    words = sys.argv[2:]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "--value":
            index += 1
            digest.update(b"value\0" + words[index].encode() + b"\0")
        else:
            if not os.path.isfile(word):
                sys.exit(f"stamp: input {word} is missing")
            digest.update(b"file\0" + word.encode() + b"\0")
            with open(word, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
        index += 1
    text = digest.hexdigest() + "\n"
    if os.path.isfile(target):
        with open(target) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
