#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its sources named from the project's root."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = Path(arguments.source)
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not Path(path).is_file():
            raise SystemExit(f"{path} is missing from the patched copy")
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    rtl_list = [str(source / line.strip()) for line in (source / "rtl" / "files.f").read_text().splitlines()
                if line.strip()]
    Path(arguments.out).with_name("files.f").write_text("\n".join(rtl_list) + "\n")


if __name__ == "__main__":
    main()
