#!/usr/bin/env python3
"""Digest of a stage's inputs (files, then NAME=VALUE settings after --), rewritten only when it changes."""
import hashlib
import pathlib
import sys


def main():
    key = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    files, settings = words, []
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        # a file inside the checkout is named from its root, so that another
        # checkout of the same content keeps the stage
        if path.is_absolute() and path.resolve().is_relative_to(pathlib.Path.cwd().resolve()):
            name = str(path.resolve().relative_to(pathlib.Path.cwd().resolve()))
        lines.append(f"{digest}  {name}")
    lines.extend(settings)
    text = "\n".join(lines) + "\n"

    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
