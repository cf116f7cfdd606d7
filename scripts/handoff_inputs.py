#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys
import time

LEVELS = ["lpm_pipeline", "lpm_dispatcher", "lpm_engine"]
PARTITIONS = ["lpm_pipeline", "lpm_dispatcher"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"FAIL handoff inputs: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


# Sign-off's extraction stands for the layout when its report lists the DEF's
# checksum and its timing ran. The whole run's folder is taken first, then the
# newest other run of the level.
def signoff_run(level, signoff_dir, layout):
    definition = f"build/{level}/final.def"
    if not os.path.isfile(layout):
        fail(f"{layout} is missing")
    checksum = sha256(layout)
    folders = [os.path.join(signoff_dir, level)]
    others = [os.path.join(signoff_dir, name) for name in os.listdir(signoff_dir)] if os.path.isdir(signoff_dir) else []
    others = [folder for folder in others if os.path.isdir(folder) and folder not in folders]
    folders += sorted(others, key=os.path.getmtime, reverse=True)
    for folder in folders:
        report_file = os.path.join(folder, "report.json")
        spefs = [os.path.join(folder, "parasitics", f"{name}.spef") for name in CORNERS.values()]
        if not os.path.isfile(report_file) or not all(os.path.isfile(spef) for spef in spefs):
            continue
        try:
            report = json.load(open(report_file))
        except (OSError, ValueError):
            continue
        # a run belongs to the build that its configuration is named after, since the
        # report's top is the module's name, which release 1.1's top shares with 1.0's
        if report.get("name", report.get("top")) != level or report.get("inputs", {}).get(definition) != checksum:
            continue
        if "slack" not in report.get("checks", {}):
            continue
        if any(os.path.getmtime(spef) > os.path.getmtime(report_file) for spef in spefs):
            continue
        return folder, report
    fail(f"no sign-off run has timed {layout} (sha256 {checksum[:12]}): its parasitics are missing or stale")


# a file that sign-off judged must be the one handed off
def check_judged(report, folder, path):
    judged = report.get("inputs", {}).get(path)
    if judged is None:
        fail(f"{folder} did not read {path}")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if sha256(path) != judged:
        fail(f"{path} has changed since {folder} judged it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=PATH",
                        help="another DEF to stand for the level's layout")
    parser.add_argument("--top", default="lpm_engine", help="the build of the top to hand off")
    parser.add_argument("--dispatcher", default=os.environ.get("DISPATCHER"),
                        help="the build of the dispatcher to hand off, DISPATCHER unless given")
    args = parser.parse_args()
    if not args.dispatcher:
        fail("no DISPATCHER; checks/checks.mk names the dispatcher's build folder")
    sources = {level: level for level in LEVELS}
    sources["lpm_dispatcher"] = args.dispatcher
    sources["lpm_engine"] = args.top
    layouts = {level: f"build/{sources[level]}/final.def" for level in LEVELS}
    layouts.update(item.split("=", 1) for item in args.layouts)

    copies = []
    runs = {}
    slack = []
    for level in LEVELS:
        folder, report = signoff_run(sources[level], args.signoff, layouts[level])
        runs[level] = folder
        verdict = report.get("verdict", "unknown")
        run = f"sign-off run {folder} ({verdict}, report of {stamp(os.path.join(folder, 'report.json'))})"
        print(f"{level}: build/{sources[level]}, parasitics of {run}")

        figures = report.get("figures", {})
        for mode in ["func", "shift"]:
            for corner, name in CORNERS.items():
                keys = [f"{kind}_slack_{mode}_{name}_ns" for kind in ["setup", "hold"]]
                if all(key in figures for key in keys):
                    slack.append(f"{level} {mode} {corner} " + " ".join(f"{figures[key] * 1000:.1f}" for key in keys))

        check_judged(report, folder, f"build/{sources[level]}/final.gds")
        if level == "lpm_engine":
            for partition in PARTITIONS:
                check_judged(report, folder, f"build/{sources[partition]}/final.gds")
                check_judged(report, folder, f"build/{sources[partition]}/{partition}.lef")
                for corner in CORNERS:
                    check_judged(report, folder, f"build/{sources[partition]}/{partition}_{corner}.lib")

        target = os.path.join(args.out, level)
        os.makedirs(target, exist_ok=True)
        if sources[level] == level:
            made = {"gds": f"make gds-{level}", "def": f"make route-{level}", "views": f"make views-{level}"}
        else:
            made = dict.fromkeys(["gds", "def", "views"], "its own build, not the flow's stages")
        copies.append((f"build/{sources[level]}/final.gds", f"{target}/{level}.gds", made["gds"]))
        copies.append((layouts[level], f"{target}/{level}.def", made["def"]))
        for corner, name in CORNERS.items():
            copies.append((f"{folder}/parasitics/{name}.spef", f"{target}/{level}_{corner}.spef", run))

        # a partition's views are those that the top was signed off with, written from its final database
        if level in PARTITIONS:
            database = f"build/{sources[level]}/final.odb"
            views = [f"build/{sources[level]}/{level}.lef"] + \
                [f"build/{sources[level]}/{level}_{corner}.lib" for corner in CORNERS]
            for view in views:
                if not os.path.isfile(view):
                    fail(f"{view} is missing")
                if os.path.getmtime(view) < os.path.getmtime(database):
                    fail(f"{view} is older than {database}")
                copies.append((view, os.path.join(target, os.path.basename(view)), made["views"]))

    with open(os.path.join(args.out, "inputs.txt"), "w") as listing:
        for source, destination, run in copies:
            shutil.copyfile(source, destination)
            listing.write(f"{os.path.relpath(destination, args.out)}\tcopy of {source} of {stamp(source)}, from {run}\n")
    with open(os.path.join(args.out, "signoff_slack.txt"), "w") as listing:
        listing.write("".join(f"{line}\n" for line in slack))
    with open(os.path.join(args.out, "signoff_runs.txt"), "w") as listing:
        for level, folder in runs.items():
            listing.write(f"{level} {folder}\n")
    print(f"copied {len(copies)} files")


if __name__ == "__main__":
    main()
