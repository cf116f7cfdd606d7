#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys
import time

LEVELS = ["lpm_pipeline", "lpm_dispatcher", "lpm_engine"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


# what this run writes itself, by the script and the inputs it reads
def written(level, name, source):
    if name == f"{level}.v":
        return f"flow/handoff/netlist.tcl from build/{source}/final.odb"
    for mode in MODES:
        if name == f"{level}_{mode}.sdc":
            return f"flow/handoff/sdc.tcl from constraints/{level}_{mode}.sdc and sign-off's parasitics"
    if level == "lpm_engine" and name == "lpm_engine.lef":
        return f"flow/handoff/abstract.tcl from build/{source}/final.odb"
    for corner in CORNERS:
        if level == "lpm_engine" and name == f"lpm_engine_{corner}.lib":
            return f"flow/handoff/model.tcl from build/{source}/final.odb and sign-off's {corner} parasitics"
    return None


def main():
    folder = sys.argv[1]
    sources = {level: level for level in LEVELS}
    if len(sys.argv) > 2:
        sources["lpm_engine"] = sys.argv[2]
    if not os.environ.get("DISPATCHER"):
        fail("no DISPATCHER; checks/checks.mk names the dispatcher's build folder")
    sources["lpm_dispatcher"] = os.environ["DISPATCHER"]
    run = open(os.path.join(folder, "run.txt")).read().strip()
    readback = open(os.path.join(folder, "readback.txt")).read().splitlines()
    if not readback or not readback[-1].startswith("PASS readback"):
        fail("the read-back did not pass")
    copies = {}
    for line in open(os.path.join(folder, "inputs.txt")):
        name, origin = line.rstrip("\n").split("\t")
        copies[name] = origin

    rows = []
    for level in LEVELS:
        expected = {f"{level}.{kind}" for kind in ["gds", "def", "lef", "v"]}
        expected |= {f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ["lib", "spef"]}
        expected |= {f"{level}_{mode}.sdc" for mode in MODES}
        present = set(os.listdir(os.path.join(folder, level)))
        if expected - present:
            fail(f"{level} lacks {', '.join(sorted(expected - present))}")
        if present - expected:
            fail(f"{level} holds files that the hand-off does not list: {', '.join(sorted(present - expected))}")
        for name in sorted(expected):
            path = f"{level}/{name}"
            origin = copies.get(path) or written(level, name, sources[level])
            if origin is None:
                fail(f"nothing says how {path} was made")
            if path not in copies:
                origin = f"written by this run, {origin}"
            rows.append((sha256(os.path.join(folder, path)), path, origin))

    # the work tree, marked dirty where tracked files differ from the commit
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=12")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    untracked = git("ls-files", "--others", "--exclude-standard").splitlines()
    state = f"dirty, {len(changed)} tracked files changed" if changed else "clean"
    if untracked:
        state += f", {len(untracked)} files untracked"

    # each layout by the newest commit when its DEF was written
    layouts = []
    for level in LEVELS:
        definition = f"build/{sources[level]}/final.def"
        if sha256(definition) != sha256(os.path.join(folder, level, f"{level}.def")):
            fail(f"{definition} was written again during the run")
        written_at = int(os.path.getmtime(definition))
        newest = git("log", "-1", f"--before={written_at}", "--format=%h")
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(written_at))
        later = git("log", f"--since={written_at}", "--format=%h", "--", "rtl", "flow", "constraints", ":!flow/handoff")
        history = f", changed after it by {', '.join(reversed(later.split()))}" if later else ""
        layouts.append(f"layout: {level}, {definition} written {stamp}, newest commit then {newest or 'none'}{history}")

    with open(os.path.join(folder, "MANIFEST"), "w") as manifest:
        manifest.write("Strengite-LPM hand-off views\n")
        manifest.write(f"commit: {described} ({commit}, work tree {state})\n")
        for line in changed:
            manifest.write(f"  changed: {line[3:]}\n")
        for name in untracked:
            manifest.write(f"  untracked: {name}\n")
        manifest.write(f"run: {run}, manifest written {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} UTC\n")
        for line in layouts:
            manifest.write(f"{line}\n")
        manifest.write(f"read-back: {readback[-1]}\n\n")
        for checksum, path, origin in rows:
            manifest.write(f"{checksum}  {path}  {origin}\n")
    print(f"manifest: {len(rows)} files, commit {described}")


if __name__ == "__main__":
    main()
