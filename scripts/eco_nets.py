#!/usr/bin/env python3
"""Lists the nets whose routes differ between two DEF files of one design."""

import argparse
import re
import sys


def routes(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_nets: no NETS section in {path}")
    nets = {}
    for block in re.split(r"\n    - ", text[start:end])[1:]:
        name = block.split()[0]
        routed = block.find("+ ROUTED")
        nets[name] = re.sub(r"\s+", " ", block[routed:]) if routed >= 0 else ""
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start, final = routes(args.start), routes(args.final)
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    changed = sorted(name for name in final if name in start and start[name] != final[name])
    print(f"{len(start)} nets in the start, {len(final)} in the final layout")
    print(f"added {len(added)}: {' '.join(added)}")
    print(f"removed {len(removed)}: {' '.join(removed)}")
    print(f"rerouted {len(changed)}: {' '.join(changed)}")


if __name__ == "__main__":
    main()
