#!/usr/bin/env python3
"""Digest of the base layers of routed DEFs, recorded in and compared with a reference file."""

import argparse
import gzip
import hashlib
import os
import subprocess
import sys
from pathlib import Path

PLACEMENTS = ("PLACED", "FIXED", "COVER")


class DefFault(Exception):
    pass


def statements(lines):
    """Statements up to the end of COMPONENTS, as (first line number, words). A section's
    END line has no semicolon."""
    words = []
    first = None
    for number, line in enumerate(lines, 1):
        if not words and line.startswith("END "):
            yield number, line.split()
            if line.split() == ["END", "COMPONENTS"]:
                return
            continue
        for word in line.replace(";", " ; ").split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words = []
                first = None
            else:
                words.append(word)
    raise DefFault("no END COMPONENTS")


def component_line(number, words):
    if len(words) < 3 or words[0] != "-":
        raise DefFault(f"line {number}: not a component: {' '.join(words[:6])}")
    name, master = words[1], words[2]
    status = "UNPLACED"
    place = ""
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            status = words[index + 1]
            try:
                opening, x, y, closing, orient = words[index + 2:index + 7]
            except ValueError:
                raise DefFault(f"line {number}: {name} has no full placement") from None
            if opening != "(" or closing != ")" or not x.lstrip("-").isdigit() or not y.lstrip("-").isdigit():
                raise DefFault(f"line {number}: {name} has an unreadable placement")
            place = f" {x} {y} {orient}"
    return f"{name} {master} {status}{place}"


def read_def(path):
    """DESIGN, UNITS, DIEAREA, ROW statements and one line per component, sorted by name."""
    design = units = die = None
    rows = []
    components = []
    declared = None
    with open(path, errors="replace") as text:
        inside = None
        for number, words in statements(text):
            keyword = words[0] if words else ""
            if keyword == "END":
                if inside == "COMPONENTS":
                    break
                inside = None
            elif inside == "COMPONENTS":
                components.append(component_line(number, words))
            elif inside is not None:
                continue
            elif keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units = words[-1]
            elif keyword == "DIEAREA":
                die = " ".join(words[1:])
            elif keyword == "ROW":
                rows.append(" ".join(words[1:]))
            elif keyword == "COMPONENTS":
                inside = "COMPONENTS"
                declared = int(words[1])
            elif keyword in ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "STYLES"):
                inside = keyword
    if design is None or units is None or die is None:
        raise DefFault("no DESIGN, UNITS or DIEAREA before COMPONENTS")
    if not rows:
        raise DefFault("no ROW")
    if declared is None:
        raise DefFault("no COMPONENTS")
    if declared != len(components):
        raise DefFault(f"COMPONENTS declares {declared} and lists {len(components)}")
    components.sort()
    return design, units, die, rows, components


def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def summary(level, path):
    """The reference lines of one level."""
    design, units, die, rows, components = read_def(path)
    by_master = {}
    for line in components:
        by_master.setdefault(line.split()[1], []).append(line)
    parts = [
        f"{level} design {design} units {units}",
        f"{level} die {die}",
        f"{level} rows {len(rows)} {sha(rows)}",
        f"{level} components {len(components)} {sha(components)}",
    ]
    base = sha(parts)
    lines = [f"{level} base {base}"] + parts
    lines += [f"{level} master {master} {len(members)} {sha(members)[:16]}" for master, members in sorted(by_master.items())]
    return lines, components


def level_paths(pairs):
    paths = {}
    for pair in pairs:
        level, separator, path = pair.partition("=")
        if not separator or not level or not path:
            raise SystemExit(f"FAIL base_digest: give LEVEL=DEF, not {pair}")
        paths[level] = path
    return paths


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return result.stdout.strip()


def listing_path(folder, level):
    return Path(folder) / f"{level}.components.gz"


def record(arguments):
    run = arguments.run or os.environ.get("BASE_DIGEST_RUN", "")
    if not run:
        print("FAIL base_digest: name the run that built the DEFs (--run or BASE_DIGEST_RUN)")
        return 1
    output = [f"# generated by make base-digest-record at commit {commit()}, run {run}",
              "# each level's DESIGN, UNITS, DIEAREA, ROWs and COMPONENTS of final.def, with a digest per master"]
    for level, path in level_paths(arguments.levels).items():
        try:
            lines, components = summary(level, path)
        except (OSError, ValueError, DefFault) as error:
            print(f"FAIL base_digest: {level}: cannot read {path}: {error}")
            return 1
        output += lines
        if arguments.listings:
            Path(arguments.listings).mkdir(parents=True, exist_ok=True)
            with gzip.open(listing_path(arguments.listings, level), "wt") as listing:
                listing.write(lines[0] + "\n" + "\n".join(components) + "\n")
        print(f"{lines[0]} ({len(components)} components, {path})")
    Path(arguments.reference).write_text("\n".join(output) + "\n")
    print(f"wrote {arguments.reference}")
    return 0


def read_reference(path):
    recorded = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 3:
            raise DefFault(f"{path}:{number} is not a reference line")
        recorded.setdefault(words[0], []).append(line)
    return recorded


def first_difference(listing, components):
    """The first component, by name, that differs from the recording's listing."""
    with gzip.open(listing, "rt") as text:
        before = text.read().splitlines()[1:]
    before_names = {line.split()[0]: line for line in before}
    now_names = {line.split()[0]: line for line in components}
    for name in sorted(set(before_names) | set(now_names)):
        if before_names.get(name) != now_names.get(name):
            return before_names.get(name, "none"), now_names.get(name, "none")
    return None


def line_key(line):
    words = line.split()
    return " ".join(words[:3] if words[1] == "master" else words[:2])


def compare(arguments):
    try:
        recorded = read_reference(arguments.reference)
    except (OSError, DefFault) as error:
        print(f"FAIL base_digest: cannot read {arguments.reference}: {error}")
        return 1
    failed = []
    levels = level_paths(arguments.levels)
    for level, path in levels.items():
        if level not in recorded:
            print(f"FAIL base_digest: {level} has no record in {arguments.reference}")
            failed.append(level)
            continue
        try:
            lines, components = summary(level, path)
        except (OSError, ValueError, DefFault) as error:
            print(f"FAIL base_digest: {level}: cannot read {path}: {error}")
            failed.append(level)
            continue
        before = recorded[level]
        print(f"{level}: {len(components)} components in {path}, digest {lines[0].split()[2][:16]}")
        if lines == before:
            print(f"PASS base_digest: {level} equals the record")
            continue
        failed.append(level)
        now_by_key = {line_key(line): line for line in lines}
        before_by_key = {line_key(line): line for line in before}
        for key in sorted(set(now_by_key) | set(before_by_key)):
            if key.split()[1] in ("base", "master"):
                continue
            if now_by_key.get(key) != before_by_key.get(key):
                kind = key.split()[1]
                verb = "differ" if kind in ("rows", "components") else "differs"
                print(f"FAIL base_digest: {level} {kind} {verb}: recorded '{before_by_key.get(key, 'none')}',"
                      f" now '{now_by_key.get(key, 'none')}'")
        for key in sorted(set(now_by_key) | set(before_by_key)):
            if key.split()[1] != "master" or now_by_key.get(key) == before_by_key.get(key):
                continue
            counts = [line.split()[3] if line else "0" for line in (before_by_key.get(key), now_by_key.get(key))]
            print(f"FAIL base_digest: {level} master {key.split()[2]} differs ({counts[0]} recorded, {counts[1]} now)")
        listing = listing_path(arguments.listings, level) if arguments.listings else None
        if listing and listing.exists():
            with gzip.open(listing, "rt") as text:
                listed_base = text.readline().strip()
            if listed_base == before[0]:
                difference = first_difference(listing, components)
                if difference:
                    print(f"FAIL base_digest: {level} first differing component: recorded '{difference[0]}',"
                          f" now '{difference[1]}'")
    if failed:
        print(f"FAIL base_digest: {len(failed)} of {len(levels)} levels differ from {arguments.reference} or cannot be read: {' '.join(failed)}")
        return 1
    print(f"PASS base_digest: every level equals {arguments.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("record", "compare"):
        command = commands.add_parser(name)
        command.add_argument("reference")
        command.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
        command.add_argument("--listings", help="folder of each level's component listing")
        if name == "record":
            command.add_argument("--run", help="the run that built the DEFs, else BASE_DIGEST_RUN")
    arguments = parser.parse_args()
    return record(arguments) if arguments.command == "record" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
