#!/usr/bin/env python3
"""Rewrite a stamp file only when the content hash of its inputs changes."""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT... [-- TEXT...]")
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    texts = []
    if "--" in arguments:
        split = arguments.index("--")
        texts = arguments[split + 1:]
        arguments = arguments[:split]

    digest = hashlib.sha256()
    for name in sorted(set(arguments)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")

    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
