#!/usr/bin/env python3
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import time

PAGE = "doc/bus_plan.rst"
DEF = "build/lpm_engine/final.def"
BUSES = os.environ.get("BUS_PLAN_BUSES", "build/lpm_engine/buses.txt")
SLACK = {"max": "build/lpm_engine/bus_slack_slow.txt", "min": "build/lpm_engine/bus_slack_fast.txt"}
FLAT = "build/checks/flat"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PARTITIONS = {"u_dispatcher": "dispatcher", **{f"u_pipeline_{p}": f"pipeline {p}" for p in range(4)}}
BAND_TRACKS = 936


def fail(message):
    print(f"FAIL bus_plan: {message}")
    sys.exit(1)


def bus_order():
    order = []
    for p in range(4):
        order += [f"key bus {p}", f"credit {p}", f"node requests {p}", f"read return {p}", f"results {p}"]
    order += ["allocation", "release", "ring, dispatcher to pipeline 0"]
    order += [f"ring, pipeline {p} to {p + 1}" for p in range(3)] + ["ring, pipeline 3 to the top"]
    return order


# where each bus must end, by the plan's bus list
def destination(bus):
    number = re.search(r"(\d)$", bus)
    if bus.startswith(("key bus", "node requests")):
        return {f"pipeline {number.group(1)}"}
    if bus.startswith(("credit", "read return")):
        return {"dispatcher"}
    if bus == "release":
        return {"dispatcher", "top"}
    if bus.startswith("ring, "):
        target = bus.rsplit(" to ", 1)[1]
        if target == "the top":
            return {"top"}
        return {target if target.startswith("pipeline") else f"pipeline {target}"}
    return {"top"}


def read_buses():
    rows = {}
    band = {}
    lines = open(BUSES).read().splitlines()
    if not lines or lines[0].split()[:5] != ["bus", "bits", "repeaters", "most_repeaters", "longest_um"]:
        fail(f"{BUSES} has no header")
    for line in lines[1:]:
        fields = line.split()
        if fields[0].startswith("band_over_"):
            band[fields[0][len("band_over_"):]] = int(fields[1])
            continue
        if len(fields) != 13:
            fail(f"cannot read the line '{line[:60]}' of {BUSES}")
        sinks = set()
        for sink in fields[12].split(","):
            sinks.add(PARTITIONS.get(sink.split("/")[0], "top"))
        rows[fields[0].replace("_", " ")] = {
            "bits": int(fields[1]), "repeaters": int(fields[2]), "most": int(fields[3]),
            "longest": float(fields[4]), "layers": [float(value) for value in fields[5:11]],
            "total": float(fields[11]), "ends": sinks}
    return rows, band


def read_slack(kind):
    slack = {}
    for line in open(SLACK[kind]):
        fields = line.split()
        if len(fields) == 3 and fields[1] == kind:
            name = fields[0].replace("_", " ")
            match = re.match(r"ring, pipeline (\d) onward", name)
            if match:
                p = int(match.group(1))
                name = f"ring, pipeline {p} to {p + 1}" if p < 3 else "ring, pipeline 3 to the top"
            slack[name] = None if fields[2] == "none" else float(fields[2])
    return slack


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def number(value):
    return f"{value:,.0f}"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def main():
    for path in [PAGE, DEF, BUSES, *SLACK.values(), f"{FLAT}/sources.txt", f"{FLAT}/func_slow.log"]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if os.path.getmtime(BUSES) < os.path.getmtime(DEF):
        fail(f"{BUSES} is older than {DEF}; run make {BUSES}")
    if os.path.getmtime(f"{FLAT}/sources.txt") < os.path.getmtime(DEF):
        fail(f"the flat timing is older than {DEF}; run make flat-timing")
    for path in SLACK.values():
        if os.path.getmtime(path) < os.path.getmtime(f"{FLAT}/func_slow.log"):
            fail(f"{path} is older than the flat timing; run make bus-slack")

    buses, band = read_buses()
    setup, hold = read_slack("max"), read_slack("min")
    order = bus_order()
    missing = [bus for bus in order if bus not in buses or bus not in setup or bus not in hold]
    if missing:
        fail(f"no figures for {', '.join(missing)}")
    if sorted(band) != sorted(PARTITIONS):
        fail(f"band counts for {sorted(band)} only")

    # stations and feedthroughs show as ends other than the bus's own destination
    strays = {bus: buses[bus]["ends"] - destination(bus) for bus in order if buses[bus]["ends"] - destination(bus)}

    band_rows = [["lpm_dispatcher" if name == "u_dispatcher" else PARTITIONS[name], band[name],
                  f"{100 * band[name] / BAND_TRACKS:.0f}%"] for name in sorted(PARTITIONS)]
    wire_rows = []
    for bus in order:
        row = buses[bus]
        ends = ", ".join(sorted(row["ends"]))
        wire_rows.append([bus, row["bits"], ends, number(row["repeaters"]), row["most"], f"{row['longest']:.0f}"]
                         + [number(value) for value in row["layers"]] + [number(row["total"])])
    slack_rows = [[bus, f"{setup[bus]:.1f}", f"{hold[bus]:.1f}"] for bus in order]

    sources = {}
    runs = []
    for line in open(f"{FLAT}/sources.txt"):
        fields = line.split()
        sources[fields[0]] = fields[2]
        if fields[2] == "signoff":
            runs.append(os.path.dirname(os.path.dirname(fields[3])))
    worst = {}
    for corner in ("slow", "fast"):
        log = open(f"{FLAT}/func_{corner}.log").read()
        for kind in ("setup", "hold"):
            match = re.search(rf"^worst {kind} func {corner}: (-?[\d.]+) ps", log, re.M)
            if not match:
                fail(f"{FLAT}/func_{corner}.log holds no worst {kind} path")
            worst[kind, corner] = float(match.group(1))
    written = int(os.path.getmtime(DEF))
    commit = subprocess.run(["git", "log", "-1", f"--before={written}", "--format=%h"],
                            capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("no commit precedes the routed top")
    later = subprocess.run(["git", "log", f"--since={written}", "--format=%h", "--", "rtl", "flow", "constraints"],
                           capture_output=True, text=True).stdout.split()
    status = subprocess.run(["git", "status", "--porcelain", "rtl", "flow", "constraints"],
                            capture_output=True, text=True).stdout.splitlines()
    changed = sorted(line[3:] for line in status)
    history = (f"{', '.join(reversed(later))} changed the RTL, flow or constraints after that" if later
               else "no commit has changed the RTL, flow or constraints since")
    if changed:
        history += f", and {', '.join(f'``{name}``' for name in changed)} differ from the last commit"

    data = [bus for bus in order if not bus.startswith("ring")]
    worst_setup = min(data, key=lambda bus: setup[bus])
    worst_hold = min(order, key=lambda bus: hold[bus])
    ring = min((bus for bus in order if bus.startswith("ring")), key=lambda bus: setup[bus])
    others = [f"{level} on {'placement estimates' if kind == 'estimated' else 'the flow extraction'}"
              for level, kind in sources.items() if kind != "signoff"]
    parasitics = "sign-off's extraction of every level" if not others else \
        "sign-off's extraction, " + ", ".join(others)
    if runs:
        parasitics += f" ({', '.join(f'``{run}``' for run in runs)})"
    paragraphs = [
        f"Outside the ring, the least setup slack of a bus is {setup[worst_setup]:.1f} ps ({worst_setup}), and the "
        f"least hold slack of any bus is {hold[worst_hold]:.1f} ps ({worst_hold}). The ring hops keep at least "
        f"{setup[ring]:.0f} ps of setup. The whole flat check reads {worst['setup', 'slow']:.1f} ps of setup slack "
        f"in function mode at the slow corner and {worst['hold', 'fast']:.1f} ps of hold slack at the fast corner, "
        f"on {parasitics}.",
        "Every bus ends at its own destination alone, so no bus has a station or a feedthrough."
        if not strays else "Buses with ends besides their destination: " +
        "; ".join(f"{bus} ({', '.join(sorted(ends))})" for bus, ends in strays.items()) + ".",
        f"The tables are written by ``make bus-plan`` from the routed top written at {stamp(DEF)} "
        f"(``{DEF}``, SHA-256 {checksum(DEF)[:12]}), and from the flat timing check of "
        f"{stamp(f'{FLAT}/sources.txt')}. The newest commit when the top was written was {commit}, and "
        f"{history}.",
    ]
    summary = "\n\n".join(textwrap.fill(paragraph, 88) for paragraph in paragraphs)

    blocks = {
        "band": table(["Band over", "Wires", f"Share of {BAND_TRACKS}"], band_rows),
        "wire": table(["Bus", "Bits", "Ends at", "Repeaters", "Most", "Longest"] + LAYERS + ["Total"], wire_rows),
        "slack": table(["Bus", "Setup, slow (ps)", "Hold, fast (ps)"], slack_rows),
        "summary": summary,
    }
    page = open(PAGE).read()
    for name, text in blocks.items():
        pattern = re.compile(rf"(^\.\. generated {name}\n)(.*?)(^\.\. end of generated {name}\n)", re.S | re.M)
        if not pattern.search(page):
            fail(f"{PAGE} has no generated block '{name}'")
        page = pattern.sub(lambda match: match.group(1) + "\n" + text + "\n\n" + match.group(3), page)
    open(PAGE, "w").write(page)
    print(f"PASS bus_plan: {PAGE} written from {BUSES}, the bus slack and the flat timing")


if __name__ == "__main__":
    main()
