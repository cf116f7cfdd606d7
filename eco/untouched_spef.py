#!/usr/bin/env python3
"""Copy a SPEF without the nets that the change touched, whose wiring it no longer describes."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("touched")
    parser.add_argument("out")
    args = parser.parse_args()
    touched = {name.replace("\\", "") for name in open(args.touched).read().split()}
    names = {}
    dropped = 0
    keep = True
    with open(args.spef) as source, open(args.out, "w") as out:
        section = None
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
            elif words[:1] == ["*D_NET"]:
                section = "nets"
                name = names.get(words[1], words[1]).replace("\\", "")
                keep = name not in touched
                dropped += not keep
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            if keep:
                out.write(line)
            if words[:1] == ["*END"]:
                keep = True
    # the change's own nets are new, so the release's file has the others alone
    expected = len([name for name in touched if not name.startswith("eco_")])
    if dropped != expected:
        raise SystemExit(f"FAIL untouched_spef: {dropped} of the {expected} touched nets found in {args.spef}")
    print(f"untouched_spef: {dropped} touched nets left out of {args.spef}")


if __name__ == "__main__":
    main()
