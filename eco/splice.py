#!/usr/bin/env python3
"""Splice the wiring of the touched nets from the scratch routing into the patched DEF."""
import argparse
import sys


def net_entries(lines):
    """The NETS section's entries by name, each as (first line, last line) indices."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            return entries
        if words[:1] == ["-"] and start is None:
            start = index
            name = words[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    raise SystemExit("FAIL splice: no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    touched = [name for name in open(args.touched).read().split() if name]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    faults = []
    replacement = {}
    for name in touched:
        key = name.replace("\\", "")
        found = [entry for entry in patched_entries if entry.replace("\\", "") == key]
        routed_found = [entry for entry in routed_entries if entry.replace("\\", "") == key]
        if len(found) != 1 or len(routed_found) != 1:
            faults.append(f"{name} appears {len(found)} times in the patched DEF and {len(routed_found)} in the routed one")
            continue
        first, last = routed_entries[routed_found[0]]
        block = routed[first:last + 1]
        text = " ".join(block)
        pins = text.count("(") if "+ ROUTED" not in text else text.split("+ ROUTED")[0].count("(")
        if "+ ROUTED" not in text and pins > 1:
            faults.append(f"{name} has {pins} pins and no wiring in the routed DEF")
        replacement[patched_entries[found[0]][0]] = (patched_entries[found[0]][1], block)
    if faults:
        for fault in faults:
            print(f"FAIL splice: {fault}")
        sys.exit(1)

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, block = replacement[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {len(replacement)} nets take their routed wiring")


if __name__ == "__main__":
    main()
