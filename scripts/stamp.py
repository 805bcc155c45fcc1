#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content-hash stamp of a flow stage
# ==============================================================================
"""Write STAMP only when the hash of the inputs differs from the one it holds.

make compares the stamp's date with the stage's result, so a stage is redone
when the content of its inputs changes and never for a new date alone.
"""

import argparse
import hashlib
import pathlib
import sys


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that belong to the stage")
    parser.add_argument("--skip", action="append", default=[],
                        help="lines holding this text are left out of the hash")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")

    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            return 1
        data = path.read_bytes()
        if args.skip:
            lines = data.splitlines(keepends=True)
            data = b"".join(line for line in lines
                            if not any(s.encode() in line for s in args.skip))
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(data).digest())

    value = digest.hexdigest() + "\n"
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
