#!/usr/bin/env python3
import glob
import hashlib
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORE_PERIOD_PS = 943.0
RING_PERIOD_PS = 4000.0
CORE_PORT_BUDGET_PS = 150.0
RING_PORT_BUDGET_PS = CORE_PORT_BUDGET_PS * RING_PERIOD_PS / CORE_PERIOD_PS
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 28.0
LEVEL_SKEW_LIMIT_PS = 0.05 * CORE_PERIOD_PS
IR_PARTITION_LIMIT_PCT = 1.0
IR_TOP_LIMIT_PCT = 2.0
IR_TOTAL_PCT = 3.0

# the top under check, the design description of its RTL and the dispatcher's
# build folder, from checks/checks.mk
TOP = os.environ.get("TOP_LEVEL", "")
TOP_DESIGN = os.environ.get("TOP_DESIGN", "")
DISPATCHER = os.environ.get("DISPATCHER", "")

LEVELS = ["lpm_pipeline", DISPATCHER, TOP]
# each partition's build folder with its cell
PARTITIONS = {"lpm_pipeline": "lpm_pipeline", DISPATCHER: "lpm_dispatcher"}
PARTITION_CELLS = set(PARTITIONS.values())
INSTANCES = ["u_dispatcher", "u_pipeline_0", "u_pipeline_1", "u_pipeline_2", "u_pipeline_3"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")

failures = 0


def verdict(passed, name, text, source):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text} ({source})")
    if not passed:
        failures += 1


def figure(name, value):
    print(f"FIGURE {name} {value}")


def newest(level, names):
    paths = [f"build/{level}/{name}" for name in names if os.path.exists(f"build/{level}/{name}")]
    return max(paths, key=os.path.getmtime) if paths else None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off names a run by its configuration, while its "top" stays the module lpm_engine
# for every version of the top.
def signoff_reports(level):
    reports = []
    for path in glob.glob("build/signoff/*/report.json"):
        try:
            report = json.load(open(path))
        except ValueError:
            continue
        if report.get("name") == level:
            reports.append((os.path.getmtime(path), path, report))
    return [item[1:] for item in sorted(reports, reverse=True)]


def current_inputs(report, paths):
    inputs = report.get("inputs", {})
    return all(path in inputs and os.path.exists(path) and inputs[path] == checksum(path) for path in paths)


def read_lef_sizes():
    sizes = {}
    paths = glob.glob(f"{FLOW_HOME}/platforms/asap7/lef/*.lef") + \
        [f"build/{level}/{cell}.lef" for level, cell in PARTITIONS.items()]
    for path in paths:
        if not os.path.exists(path):
            continue
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) if placed else None
        components.append((fields[1].replace("\\", ""), fields[2], location))
    regions = {}
    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            fields = statement.split()
            if len(fields) < 2:
                continue
            numbers = [float(value) / units for value in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)[0] +
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)[1]]
            regions[fields[1]] = numbers
    groups = {}
    section = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            fields = statement.split()
            if len(fields) < 2:
                continue
            members = []
            for field in fields[2:]:
                if field == "+":
                    break
                members.append(field.replace("\\", ""))
            groups[fields[1]] = set(members)
    return die, components, regions, groups


def footprint(master, location, sizes):
    width, height = sizes[master]
    if location and location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def cell_area(components, sizes, keep):
    area = 0.0
    missing = set()
    for name, master, location in components:
        if FILL.match(master) or not keep(name, master, location):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = footprint(master, location, sizes)
        area += width * height
    return area, missing


def utilization(sizes):
    for level in LEVELS:
        path = f"build/{level}/floorplan.def"
        if not os.path.exists(path):
            verdict(False, f"utilization {level}", "no floorplan, so the starting utilization is not measured", path)
            continue
        die, components, regions, groups = read_def(path)
        if level in PARTITIONS:
            name = level
            box = die
            keep = lambda instance, master, location: True
        else:
            name = "top region"
            if "top_region" not in regions or "top_logic" not in groups:
                verdict(False, f"utilization top region of {level}", "no top_region region or top_logic group", path)
                continue
            box = regions["top_region"]
            members = groups["top_logic"]

            def keep(instance, master, location, box=box, members=members):
                if master in PARTITION_CELLS:
                    return False
                if instance in members:
                    return True
                return location is not None and box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]
        area, missing = cell_area(components, sizes, keep)
        label = name if level in PARTITIONS else f"{name} of {level}"
        if missing:
            verdict(False, f"utilization {label}", f"no LEF size for {sorted(missing)[:5]}", path)
            continue
        percent = 100 * area / ((box[2] - box[0]) * (box[3] - box[1]))
        figure(f"start_utilization_pct_{name.replace(' ', '_')}", f"{percent:.1f}")
        verdict(abs(percent - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, f"utilization {label}",
                f"{percent:.1f}% at the start, target {START_UTILIZATION_PCT:.0f}% within "
                f"{UTILIZATION_TOLERANCE_PCT:.0f} points", path)


def channels(sizes):
    path = os.environ.get("TARGETS_TOP_DEF") or newest(TOP, ["final.def", "place.def", "floorplan.def"])
    if path is None:
        verdict(False, "channels", f"{TOP} has no DEF", f"build/{TOP}")
        return
    die, components, regions, groups = read_def(path)
    blocks = []
    for name, master, location in components:
        if master in PARTITION_CELLS:
            if location is None or master not in sizes:
                verdict(False, "channels", f"{name} is not placed or has no LEF", path)
                return
            width, height = footprint(master, location, sizes)
            blocks.append((location[0], location[0] + width, name))
    if "top_region" in regions:
        blocks.append((regions["top_region"][0], regions["top_region"][2], "top region"))
    if len(blocks) != len(INSTANCES) + 1:
        verdict(False, "channels", f"found {len(blocks)} partitions and regions, expected {len(INSTANCES) + 1}", path)
        return
    blocks.sort()
    widest = 0.0
    faults = []
    for left, right in zip(blocks, blocks[1:]):
        width = right[0] - left[1]
        widest = max(widest, width)
        print(f"channel {left[2]} to {right[2]}: {width:.2f} um")
        if width <= 0 or width > CHANNEL_LIMIT_UM:
            faults.append(f"{left[2]} to {right[2]} {width:.2f} um")
    figure("channel_widest_um", f"{widest:.2f}")
    verdict(not faults, "channels", f"{TOP} widest {widest:.2f} um, at most {CHANNEL_LIMIT_UM:.0f} um" +
            (f"; {', '.join(faults)}" if faults else ""), path)


def slvt():
    for level in LEVELS:
        path = newest(level, ["final.v", "place.v"])
        if path is None:
            verdict(False, f"slvt {level}", "no placed netlist", f"build/{level}")
            continue
        counts = {"R": 0, "L": 0, "SL": 0}
        for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(path).read(), re.M):
            if not PHYSICAL.match(master):
                counts[master.rsplit("_", 1)[1]] += 1
        total = sum(counts.values())
        if total == 0:
            verdict(False, f"slvt {level}", "no kit cells found", path)
            continue
        share = 100 * counts["SL"] / total
        figure(f"slvt_pct_{level}", f"{share:.1f}")
        verdict(share <= SLVT_LIMIT_PCT, f"slvt {level}",
                f"{counts['SL']} of {total} cells, {share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%", path)


def flat_inputs(label, path):
    sources_path = "build/checks/flat/sources.txt"
    if not os.path.exists(path) or not os.path.exists(sources_path):
        verdict(False, label, "not measured; run make flat-timing", path)
        return None
    stamp = os.path.getmtime(sources_path)
    sources = {}
    for line in open(sources_path):
        fields = line.split()
        sources[fields[0]] = fields[2]
    # the pipeline, the dispatcher and the top in turn
    timed = list(sources)
    timed_top = timed[2:]
    if timed_top != [TOP]:
        verdict(False, label, f"the flat timing was run on {', '.join(timed_top) or 'no top'}, not {TOP}; "
                f"run make flat-timing TOP_LEVEL={TOP}", sources_path)
        return None
    if timed[1] != DISPATCHER:
        verdict(False, label, f"the flat timing was run with the dispatcher of build/{timed[1]}, not build/{DISPATCHER}; "
                f"run make flat-timing DISPATCHER={DISPATCHER}", sources_path)
        return None
    for level in LEVELS:
        if level not in sources:
            verdict(False, label, f"the flat timing names no parasitics of {level}", sources_path)
            return None
        for name in ("final.def", "place.def"):
            layout = f"build/{level}/{name}"
            if os.path.exists(layout) and os.path.getmtime(layout) > stamp:
                verdict(False, label, f"timed before {layout} was written; run make flat-timing", path)
                return None
        if sources[level] != "signoff":
            for report_path, report in signoff_reports(level):
                if os.path.getmtime(report_path) > stamp and \
                        os.path.exists(report_path.replace("report.json", "parasitics/SS.spef")):
                    verdict(False, label, f"sign-off has extracted {level} since; run make flat-timing", path)
                    return None
    estimated = [level for level in LEVELS if sources[level] == "estimated"]
    if estimated:
        verdict(False, label, f"rests on placement estimates of {', '.join(estimated)}", path)
        return None
    return sources


def parasitics_note(sources):
    others = [f"{level} on the flow's extraction" for level in LEVELS if sources[level] != "signoff"]
    return f", {', '.join(others)}" if others else ""


def port_budgets():
    path = "build/checks/flat/port_budgets.txt"
    sources = flat_inputs("port budgets", path)
    if sources is None:
        return
    note = parasitics_note(sources)
    worst = {}
    unmeasured = {}
    for line in open(path):
        instance, port, direction, clock, value = line.split()
        if value in ("no_path", "unconstrained"):
            unmeasured.setdefault(instance, []).append(port)
            continue
        key = (instance, clock)
        if key not in worst or float(value) > worst[key][0]:
            worst[key] = (float(value), port, direction)
    for instance in INSTANCES:
        for clock, limit in (("clk", CORE_PORT_BUDGET_PS), ("ring_clk", RING_PORT_BUDGET_PS)):
            if (instance, clock) not in worst:
                verdict(False, f"port budget {instance} {clock}", "no port measured", path)
                continue
            value, port, direction = worst[(instance, clock)]
            figure(f"port_budget_worst_ps_{instance}_{clock}", f"{value:.1f}")
            verdict(value <= limit, f"port budget {instance} {clock}",
                    f"worst {value:.1f} ps at {direction} {port} in {TOP}, at most {limit:.0f} ps{note}", path)
        if instance in unmeasured:
            ports = unmeasured[instance]
            verdict(False, f"port budget {instance}", f"{len(ports)} ports have no timed path, such as {ports[0]}", path)


def clock_levels():
    path = "build/checks/flat/clock_arrival_slow.txt"
    sources = flat_inputs("clock levels", path)
    if sources is None:
        return
    means = {}
    for line in open(path):
        fields = line.split()
        if fields[2] == "ideal":
            verdict(False, "clock levels", "clocks are ideal before the tree, so insertion and skew are not measured",
                    path)
            return
        count, mean, low, high = int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5])
        means.setdefault(fields[0], {})[fields[1]] = mean
        print(f"{fields[0]} at {fields[1]}: {count} registers, mean {mean:.1f} ps, from {low:.1f} to {high:.1f} ps")
    for clock in ("clk", "ring_clk"):
        levels = means.get(clock, {})
        if set(levels) != {"top", *INSTANCES}:
            verdict(False, f"clock levels {clock}", f"arrivals at {sorted(levels)} only", path)
            return
    top = means["clk"]["top"]
    spread = max(means["clk"].values()) - min(means["clk"].values())
    figure("clock_insertion_top_ps", f"{top:.1f}")
    figure("clock_level_skew_ps", f"{spread:.1f}")
    ring_spread = max(means["ring_clk"].values()) - min(means["ring_clk"].values())
    figure("ring_clock_level_skew_ps", f"{ring_spread:.1f}")
    offsets = ", ".join(f"{name} {means['clk'][name] - top:+.1f} ps" for name in INSTANCES)
    verdict(spread <= LEVEL_SKEW_LIMIT_PS, "clock levels",
            f"mean insertion {top:.1f} ps at the top of {TOP}, partitions {offsets}; spread {spread:.1f} ps, "
            f"at most {LEVEL_SKEW_LIMIT_PS:.0f} ps{parasitics_note(sources)}", path)


def ir_drop():
    drops = {}
    for level in LEVELS:
        layout = f"build/{level}/final.def"
        found = None
        for path, report in signoff_reports(level):
            if report.get("figures", {}).get("ir_drop_pct") is not None and current_inputs(report, [layout]):
                found = (path, float(report["figures"]["ir_drop_pct"]))
                break
        if found is None:
            verdict(False, f"ir {level}", f"not measured: no sign-off report of {level} with ir_drop_pct "
                    f"on the current {layout}", "build/signoff/*/report.json")
            continue
        path, drops[level] = found
        limit = IR_PARTITION_LIMIT_PCT if level in PARTITIONS else IR_TOP_LIMIT_PCT
        figure(f"ir_drop_pct_{level}", f"{drops[level]:.2f}")
        verdict(drops[level] <= limit, f"ir {level}", f"{drops[level]:.2f}%, at most {limit:.0f}%", path)
    if len(drops) == len(LEVELS):
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops[TOP] + drops[worst]
        figure("ir_drop_pct_total", f"{total:.2f}")
        verdict(total <= IR_TOTAL_PCT, "ir total", f"{total:.2f}%, {TOP} with {worst}, "
                f"at most {IR_TOTAL_PCT:.0f}%", "build/signoff/*/report.json")


# the bench's worst uncontended latency, from the newest run on the top's current RTL
def latency():
    try:
        rtl = sorted(json.load(open(TOP_DESIGN))["files"])
    except (OSError, ValueError, KeyError) as error:
        verdict(False, "latency", f"cannot read the RTL list of {TOP}: {error}", TOP_DESIGN)
        return
    package = [path for path in rtl if os.path.basename(path) == "lpm_pkg.sv"]
    stages = re.search(r"localparam\s+int\s+STAGES\s*=\s*(\d+)", open(package[0]).read()) if package else None
    if stages is None:
        verdict(False, "latency", f"no STAGES in the package of {TOP}", TOP_DESIGN)
        return
    stages = int(stages.group(1))
    limit = 12 + 3 * stages
    for path, report in signoff_reports(TOP):
        cycles = report.get("figures", {}).get("bench_max_latency_cycles")
        if cycles is None or not current_inputs(report, rtl):
            continue
        # Only the latency run prints the figure, so that run must have passed.
        runs = report.get("checks", {}).get("bench", {}).get("items", [])
        latency_runs = [run for run in runs if run.get("name", "").startswith("run/test=latency")]
        if not latency_runs or any(run.get("status") != "pass" for run in latency_runs):
            verdict(False, "latency", f"the latency run of {TOP} did not pass, so its figure is not taken", path)
            return
        failed = [run["name"][len("run/"):] for run in runs
                  if run.get("name", "").startswith("run/") and run.get("status") != "pass"]
        note = f"; the same bench failed {', '.join(failed)}" if failed else ""
        figure("latency_cycles", f"{cycles:.0f}")
        verdict(cycles <= limit, "latency", f"{TOP} {cycles:.0f} cycles at worst at {stages} stages, "
                f"at most {limit}{note}", path)
        return
    verdict(False, "latency", f"no sign-off bench run of {TOP} on the current RTL that {TOP_DESIGN} lists",
            "build/signoff/*/report.json")


def main():
    if not TOP or not TOP_DESIGN:
        print("FAIL targets: no TOP_LEVEL or TOP_DESIGN; checks/checks.mk names the top to check")
        sys.exit(1)
    if not DISPATCHER:
        print("FAIL targets: no DISPATCHER; checks/checks.mk names the dispatcher's build folder")
        sys.exit(1)
    print(f"targets of {TOP} with the partitions lpm_pipeline and {DISPATCHER}")
    sizes = read_lef_sizes()
    port_budgets()
    utilization(sizes)
    channels(sizes)
    slvt()
    clock_levels()
    ir_drop()
    latency()
    if failures:
        print(f"FAIL targets: {failures} targets of {TOP} missed or not measured")
        sys.exit(1)
    print(f"PASS targets: every target of {TOP} met")


if __name__ == "__main__":
    main()
