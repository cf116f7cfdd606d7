#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys
import time

FLAT = "build/checks/flat"
LEVELS = ["lpm_pipeline", "lpm_dispatcher", "lpm_engine"]
CORNERS = ["slow", "fast"]
# the corner that binds each check
BINDING = {("input", "max"): "slow", ("input", "min"): "fast", ("output", "max"): "slow", ("output", "min"): "fast"}
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "latest output",
          ("output", "min"): "earliest output"}


def fail(message):
    print(f"FAIL handoff_compare: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True).stdout.strip()


# The flat check must have timed the layouts whose parasitics the hand-off copied. It
# names each level by its build folder, and the hand-off by the level.
def flat_inputs(handoff, builds):
    runs = dict(line.split() for line in open(os.path.join(handoff, "signoff_runs.txt")))
    sources = os.path.join(FLAT, "sources.txt")
    if not os.path.isfile(sources):
        fail(f"{sources} is missing: run make flat-timing")
    levels = {build: level for level, build in builds.items()}
    netlists = []
    for line in open(sources):
        name, netlist, kind, slow, fast = line.split()
        if kind != "signoff":
            fail(f"flat timing read {name} on the {kind} parasitics, not on sign-off's")
        folder = os.path.dirname(os.path.dirname(slow))
        level = levels.get(name)
        if level not in runs or os.path.normpath(folder) != os.path.normpath(runs[level]):
            fail(f"flat timing read {name} from {folder}, and the hand-off from {runs.get(level)}")
        if sha256(netlist) != sha256(os.path.join(folder, "layout", "final.v")):
            fail(f"{netlist} is not the netlist of {folder}")
        netlists.append(netlist)
    for corner in CORNERS:
        spef = os.path.join(FLAT, "parasitics", f"flat_{corner}.spef")
        if not os.path.isfile(spef) or os.path.getmtime(spef) < os.path.getmtime(sources):
            fail(f"{spef} is missing or older than {sources}")
    order = [builds[level] for level in LEVELS]
    if [os.path.basename(os.path.dirname(netlist)) for netlist in netlists] != order:
        fail(f"{sources} does not list {', '.join(order)} in turn")
    return netlists


def main():
    handoff, ports = sys.argv[1], sys.argv[2:]
    if not os.path.isfile(os.path.join(handoff, "MANIFEST")):
        fail(f"{handoff}/MANIFEST is missing: run make handoff")
    if not os.environ.get("DISPATCHER") or not os.environ.get("HANDOFF_TOP"):
        fail("no DISPATCHER or HANDOFF_TOP; the make includes name the builds that were handed off")
    builds = {"lpm_pipeline": "lpm_pipeline", "lpm_dispatcher": os.environ["DISPATCHER"],
              "lpm_engine": os.environ["HANDOFF_TOP"]}
    netlists = flat_inputs(handoff, builds)
    folder = os.path.join(handoff, "compare")
    os.makedirs(folder, exist_ok=True)

    sessions = {}
    for side in ["model", "flat"]:
        for corner in CORNERS:
            out = os.path.join(folder, f"{side}_{corner}.txt")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ, LEVEL="lpm_engine", CORNER=corner, COMPARE_SIDE=side, HANDOFF_DIR=handoff,
                               COMPARE_PORTS=" ".join(ports), COMPARE_OUT=out, FLAT_NETLISTS=" ".join(netlists),
                               FLAT_SPEF=os.path.join(FLAT, "parasitics", f"flat_{corner}.spef"))
            log = open(os.path.join(folder, f"{side}_{corner}.log"), "w")
            sessions[side, corner] = subprocess.Popen(["sta", "-no_splash", "-exit", "flow/handoff/compare.tcl"],
                                                      env=environment, stdout=log, stderr=subprocess.STDOUT)
    values = {}
    for (side, corner), session in sessions.items():
        if session.wait() != 0 or not os.path.isfile(os.path.join(folder, f"{side}_{corner}.txt")):
            fail(f"the {side} session at the {corner} corner failed (log {folder}/{side}_{corner}.log)")
        for line in open(os.path.join(folder, f"{side}_{corner}.txt")):
            port, direction, clock, delay, value = line.split()
            if value == "none":
                fail(f"the {side} session at the {corner} corner found no path at {port}")
            values[side, corner, port, delay] = (direction, clock, float(value))

    rows = []
    for port in ports:
        for delay in ["max", "min"]:
            direction, clock, _ = values["model", "slow", port, delay]
            corner = BINDING[direction, delay]
            model = values["model", corner, port, delay][2]
            flat = values["flat", corner, port, delay][2]
            rows.append([port, clock, CHECKS[direction, delay], corner, f"{model:.1f}", f"{flat:.1f}",
                         f"{model - flat:+.1f}"])

    head = ["Port", "Clock", "Check", "Corner", "Model (ps)", "Flat (ps)", "Model - flat"]
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)

    layouts = []
    for level in LEVELS:
        definition = f"build/{builds[level]}/final.def"
        written = int(os.path.getmtime(definition))
        commit = git("log", "-1", f"--before={written}", "--format=%h")
        later = git("log", f"--since={written}", "--format=%h", "--", "rtl", "flow", "constraints", ":!flow/handoff")
        history = f", changed after it by {', '.join(reversed(later.split()))}" if later else ""
        layouts.append(f"{level} {definition} sha256 {sha256(definition)[:12]}, written {stamp(definition)}, "
                       f"newest commit then {commit}{history}")
    with open(os.path.join(handoff, "compare.txt"), "w") as report:
        report.write("The engine's timing model against flat timing, at the clock pin's edge\n")
        model_file = os.path.join(handoff, "lpm_engine", "lpm_engine_slow.lib")
        report.write(f"model: {handoff}/lpm_engine/lpm_engine_CORNER.lib, written {stamp(model_file)}\n")
        report.write(f"flat: {FLAT} of {stamp(os.path.join(FLAT, 'sources.txt'))}\n")
        for line in layouts:
            report.write(f"layout: {line}\n")
        report.write("\n" + "\n".join(lines) + "\n")
    print(open(os.path.join(handoff, "compare.txt")).read(), end="")


if __name__ == "__main__":
    main()
