#!/usr/bin/env python3
# ============================================================================
# stamp.py   Content keys that decide when a flow stage reruns
# ============================================================================
"""Write the key of a stage's inputs, touching the file only when it changes."""

import argparse
import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("key", help="key file to write")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--setting", action="append", default=[],
                        help="text that counts as well, such as a command line")
    arguments = parser.parse_args()

    lines = [f"setting {text}" for text in arguments.setting]
    for name in sorted(set(arguments.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: input {name} does not exist", file=sys.stderr)
            return 1
        lines.append(f"{file_digest(path)}  {name}")
    content = "\n".join(lines) + "\n"

    # The key keeps its date while its content holds, so make reruns a stage
    # only for a changed input, setting or tool, never for a touched file.
    key = pathlib.Path(arguments.key)
    if key.is_file() and key.read_text() == content:
        return 0
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
