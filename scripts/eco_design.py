#!/usr/bin/env python3
"""Writes the design file of the patched source copy, with its paths taken from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="patched copy, below the project's root")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads((args.source / "design.json").read_text())

    # a path into the copy is named from the root, the rest are left as they are
    def moved(path):
        if (args.source / path).exists():
            return str(args.source / path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    missing = [path for path in design["files"] + bench["files"] if not Path(path).exists()]
    if missing:
        raise SystemExit(f"eco_design: missing {', '.join(missing)}")

    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} design files and {len(bench['files'])} bench files "
          f"from {args.source}")


if __name__ == "__main__":
    main()
