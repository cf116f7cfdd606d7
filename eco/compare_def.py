#!/usr/bin/env python3
"""The nets and layers that a metal-only change altered, from the release's DEF and the changed one."""
import argparse
import re
import sys


def sections(path):
    """Each section's entries by name, and the layers named in each net's wiring."""
    found = {}
    layers = {}
    section = None
    entry = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            found[section] = {}
            continue
        if section and words[:2] == ["END", section]:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            entry = words[1]
            text = []
        text.append(line.strip())
        if line.rstrip().endswith(";") and entry is not None:
            body = " ".join(text)
            found[section][entry] = body
            if section == "NETS":
                layers[entry] = sorted(set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", body)))
            entry = None
    return found, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("changed")
    args = parser.parse_args()
    before, before_layers = sections(args.release)
    after, after_layers = sections(args.changed)
    faults = []
    for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if before.get(section) != after.get(section):
            changed = [name for name in set(before.get(section, {})) | set(after.get(section, {}))
                       if before.get(section, {}).get(name) != after.get(section, {}).get(name)]
            faults.append(f"{section}: {len(changed)} entries differ, such as {sorted(changed)[:3]}")
    nets_before = before.get("NETS", {})
    nets_after = after.get("NETS", {})
    added = sorted(set(nets_after) - set(nets_before))
    removed = sorted(set(nets_before) - set(nets_after))
    changed = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name])
    print(f"components, special nets and pins: {'unchanged' if not faults else 'CHANGED'}")
    print(f"nets added {len(added)}, removed {len(removed)}, changed {len(changed)}")
    print(f"{'net':44s} {'layers before':22s} layers after")
    for name in added + changed:
        print(f"{name:44s} {' '.join(before_layers.get(name, [])) or '-':22s} {' '.join(after_layers.get(name, [])) or '-'}")
    for name in removed:
        print(f"{name:44s} removed")
    for fault in faults:
        print(f"FAIL compare_def: {fault}")
    sys.exit(1 if faults or removed else 0)


if __name__ == "__main__":
    main()
