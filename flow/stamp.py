#!/usr/bin/env python3
"""Write the content key of a stage's inputs, and touch the key file only when the key changes."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py KEY_FILE [INPUT | NAME=VALUE]...")
    key_file = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if os.path.isfile(item):
            digest = hashlib.sha256()
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{digest.hexdigest()}  {item}")
        elif "=" in item:
            lines.append(f"setting  {item}")
        else:
            sys.exit(f"stamp.py: missing input {item}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(key_file):
        with open(key_file) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(key_file) or ".", exist_ok=True)
    with open(key_file + ".new", "w") as handle:
        handle.write(text)
    os.replace(key_file + ".new", key_file)


if __name__ == "__main__":
    main()
