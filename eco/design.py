#!/usr/bin/env python3
"""A design file of release 1.4.1: the release's sources and bench replaced by the patched copies."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy", help="folder holding the patched rtl/ and tb/")
    parser.add_argument("out")
    args = parser.parse_args()
    design = json.load(open(args.design))
    moved = 0

    def patched(path):
        nonlocal moved
        if path.startswith(("rtl/", "tb/")):
            new = os.path.join(args.copy, path)
            if not os.path.exists(new):
                raise SystemExit(f"FAIL eco design: {new} does not exist")
            moved += 1
            return new
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = patched(design["model"])
    json.dump(design, open(args.out, "w"), indent=2)
    print(f"eco design: {moved} paths moved to {args.copy}")


if __name__ == "__main__":
    main()
