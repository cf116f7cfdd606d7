#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PIPELINE = "lpm_pipeline"


def fail(message):
    print(f"FAIL engine_power: {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The newest sign-off run of a level that computed its power on the level's current DEF.
def signoff_run(build, level):
    def_path = f"{build}/{level}/final.def"
    if not os.path.isfile(def_path):
        fail(f"{def_path} is missing")
    current = checksum(def_path)
    runs = []
    for path in glob.glob(f"{build}/signoff/*/report.json"):
        try:
            report = json.load(open(path))
        except ValueError:
            continue
        if report.get("name") != level or "power_mw" not in report.get("figures", {}):
            continue
        if report.get("inputs", {}).get(f"build/{level}/final.def") == current:
            runs.append((os.path.getmtime(path), path, report))
    if not runs:
        fail(f"no sign-off run in {build}/signoff computed the power of {level} on its current final.def")
    _, path, report = max(runs, key=lambda run: run[0])
    return os.path.dirname(path), report


# The top's sign-off counts the dispatcher with the power of the dispatcher's own run,
# which must be the run of the dispatcher under check. Its report says so in a note.
def dispatcher_counted(top_report, top, dispatcher_dir, dispatcher_report):
    notes = (top_report.get("checks", {}).get("power") or {}).get("notes", [])
    counted = [match.group(1) for note in notes
               if (match := re.fullmatch(r"each lpm_dispatcher counts with the (\S+) mW of its own run", note))]
    if len(counted) != 1:
        fail(f"the sign-off report of {top} does not say what it counts for lpm_dispatcher")
    own = f"{dispatcher_report['figures']['power_mw']:.4g}"
    if counted[0] != own:
        fail(f"the sign-off of {top} counts lpm_dispatcher at {counted[0]} mW, and {dispatcher_dir} at {own} mW")


def netlist_cells(netlist):
    cells = {}
    for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(netlist).read(), re.M):
        cells[cell] = cells.get(cell, 0) + 1
    return cells


def liberty_files(cells, macros):
    flavours = set()
    for cell in cells:
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|R|L)", cell)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            found = sorted(glob.glob(f"{LIBERTY_DIR}/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one TT Liberty file for {group} {flavour} in {LIBERTY_DIR}, found {len(found)}")
            files.extend(found)
    for macro in macros:
        path = f"{LIBERTY_DIR}/{macro}.lib"
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        files.append(path)
    return files


def port_model(level):
    limits = tomllib.load(open(f"signoff/{level}.toml", "rb"))
    for port in limits.get("timing", {}).get("port", []):
        if "driver" in port and "load_ff" in port:
            return port["driver"], port["load_ff"] / 1000.0
    fail(f"signoff/{level}.toml gives no driver and load for the ports")


class PowerRunError(Exception):
    pass


def run_power(job, out, settings):
    name, saif, scope = job
    environment = dict(os.environ, POWER_SAIF=saif, POWER_SCOPE=scope, POWER_REPORT=f"{out}/{name}.json",
                       POWER_UNANNOTATED=f"{out}/{name}.unannotated.txt", **settings)
    if os.path.exists(f"{out}/{name}.json"):
        os.remove(f"{out}/{name}.json")
    with open(f"{out}/{name}.log", "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.abspath("checks/engine_power.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=out).returncode
    text = open(f"{out}/{name}.log").read()
    if status != 0 or re.search(r"^Error", text, re.M) or not os.path.isfile(f"{out}/{name}.json"):
        raise PowerRunError(f"the power run of {name} failed (exit {status}, log {out}/{name}.log)")
    # the timer leaves out the line of a source that annotated nothing
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not unannotated:
        raise PowerRunError(f"the power run of {name} reports no activity annotation "
                            f"(log {out}/{name}.log)")
    pins = int(annotated.group(1)) if annotated else 0
    missing = int(unannotated.group(1))
    # Spare cells have every input tied and their outputs open, so those outputs
    # are constant and the workload's simulation gives them no activity.
    listed = [line.strip() for line in open(f"{out}/{name}.unannotated.txt")
              if line.startswith(" ")]
    if len(listed) != missing:
        raise PowerRunError(f"{out}/{name}.unannotated.txt lists {len(listed)} pins, the run counts {missing}")
    spare_outputs = [pin for pin in listed if re.fullmatch(r"spare_[a-z]+\d+_[a-z]+\d*/(Y|QN)", pin)]
    missing -= len(spare_outputs)
    if missing or not pins:
        raise PowerRunError(f"{missing} of {pins + missing} pins of {name} have no activity from {saif} "
                            f"(list in {out}/{name}.unannotated.txt)")
    power = json.load(open(f"{out}/{name}.json"))["Total"]
    return name, pins, {key: value * 1000.0 for key, value in power.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--dispatcher", default=os.environ.get("DISPATCHER"),
                        help="the dispatcher's build folder and sign-off configuration, DISPATCHER unless given")
    parser.add_argument("--engine", required=True, help="folder of the engine run's SAIF files")
    parser.add_argument("--pipeline", required=True, help="folder of the pipeline bench's SAIF file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--goals", default="signoff",
                        help="folder of the sign-off configurations whose power_mw goals are the budgets")
    arguments = parser.parse_args()
    if not arguments.dispatcher:
        fail("no DISPATCHER; checks/checks.mk names the dispatcher's build folder")
    # the timer runs in the output folder, so every path it is given is absolute
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)

    netlist = f"{arguments.build}/{PIPELINE}/final.v"
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    pipeline_dir, pipeline_report = signoff_run(arguments.build, PIPELINE)
    _, top_report = signoff_run(arguments.build, arguments.top)
    dispatcher_counted(top_report, arguments.top, *signoff_run(arguments.build, arguments.dispatcher))
    spef = f"{pipeline_dir}/parasitics/TT.spef"
    if not os.path.isfile(spef):
        fail(f"{spef} is missing")

    cells = netlist_cells(netlist)
    limits = tomllib.load(open(f"signoff/{PIPELINE}.limits.toml", "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    macros = {macro: cells[macro] for macro in macro_mw if macro in cells}
    if not macros:
        fail(f"no macro of power.macro_mw in signoff/{PIPELINE}.limits.toml is in {netlist}")
    added_mw = sum(macro_mw[macro] * count for macro, count in macros.items())

    design = json.load(open(f"designs/{PIPELINE}.json"))
    clocks = " ".join(f"{clock['port']} {clock['period_ns']}" for clock in design["clocks"])
    driver, load_pf = port_model(PIPELINE)
    settings = {
        "POWER_LIBERTY": " ".join(liberty_files(cells, macros)),
        "POWER_NETLIST": os.path.abspath(netlist),
        "POWER_TOP": PIPELINE,
        "POWER_SPEF": os.path.abspath(spef),
        "POWER_CLOCKS": clocks,
        "POWER_DRIVER": driver,
        "POWER_LOAD_PF": f"{load_pf:g}",
    }

    jobs = []
    for folder in (arguments.engine, arguments.pipeline):
        scopes = f"{folder}/scopes.txt"
        if not os.path.isfile(scopes):
            fail(f"{scopes} is missing; the activity run did not finish")
        for line in open(scopes):
            name, scope = line.split()
            saif = os.path.abspath(f"{folder}/{name}.saif")
            if not os.path.isfile(saif):
                fail(f"{saif} is missing")
            jobs.append((name, saif, scope.replace(".", "/")))
    instances = [job[0] for job in jobs if job[0] != PIPELINE]
    if len(instances) != 4 or [job[0] for job in jobs].count(PIPELINE) != 1:
        fail(f"expected four pipeline instances and one pipeline bench run, found {[job[0] for job in jobs]}")

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_power, job, arguments.out, settings) for job in jobs]
        for future in futures:
            try:
                name, pins, power = future.result()
                results[name] = (pins, power)
            except PowerRunError as error:
                errors.append(str(error))
    if errors:
        fail("; ".join(errors))

    pipeline_mw = pipeline_report["figures"]["power_mw"]
    top_mw = top_report["figures"]["power_mw"]
    print(f"{'run':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'macros':>7} {'total mW':>9}  pins")
    figures = {}
    for name in instances + [PIPELINE]:
        pins, power = results[name]
        total = power["total"] + added_mw
        figures[name] = total
        label = name if name != PIPELINE else "pipeline bench"
        print(f"{label:<14} {power['internal']:>9.3f} {power['switching']:>9.3f} {power['leakage']:>9.3f} "
              f"{added_mw:>7.2f} {total:>9.3f}  {pins}")

    estimate = top_mw - len(instances) * pipeline_mw + sum(figures[name] for name in instances)
    difference = figures[PIPELINE] - pipeline_mw
    print(f"engine: sign-off {top_mw:.2f} mW with each pipeline at its own bench's {pipeline_mw:.2f} mW, "
          f"estimate {estimate:.2f} mW with the pipelines at the engine's activity")
    print(f"calibration: the pipeline bench gives {figures[PIPELINE]:.2f} mW here against sign-off's "
          f"{pipeline_mw:.2f} mW ({difference:+.2f} mW, {100.0 * difference / pipeline_mw:+.1f}%)")
    for name in instances:
        print(f"FIGURE engine_power_{name}_mw {figures[name]:.3f}")
    print(f"FIGURE engine_power_estimate_mw {estimate:.3f}")
    print(f"FIGURE engine_power_signoff_mw {top_mw:.3f}")
    print(f"FIGURE engine_power_pipeline_signoff_mw {pipeline_mw:.3f}")
    print(f"FIGURE engine_power_calibration_mw {figures[PIPELINE]:.3f}")
    print(f"FIGURE engine_power_calibration_difference_pct {100.0 * difference / pipeline_mw:.2f}")

    # the budgets are the power goals of the pipeline's and the engine's sign-off
    budgets = {}
    for level in (PIPELINE, "lpm_engine"):
        path = f"{arguments.goals}/{level}.toml"
        try:
            goals = tomllib.load(open(path, "rb")).get("goal", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read the power budget in {path}: {error}")
        bounds = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
        if len(bounds) != 1:
            fail(f"{path} has {len(bounds)} power_mw goals with a max, not one")
        budgets[level] = bounds[0]
    over = [f"{name} {figures[name]:.2f} mW over the pipeline's {budgets[PIPELINE]} mW"
            for name in instances if figures[name] > budgets[PIPELINE]]
    if estimate > budgets["lpm_engine"]:
        over.append(f"the engine {estimate:.2f} mW over its {budgets['lpm_engine']} mW")
    if over:
        fail("at the engine's activity " + ", ".join(over))
    print(f"PASS engine_power: {arguments.top} at the engine's activity is estimated at {estimate:.2f} mW, "
          f"at most {budgets['lpm_engine']} mW, each pipeline at most {budgets[PIPELINE]} mW "
          f"(sign-off {top_mw:.2f} mW)")


if __name__ == "__main__":
    main()
