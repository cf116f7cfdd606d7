#!/usr/bin/env python3
import glob
import os
import re
import sys

ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
SCOPE = "engine_activity_tb.bench.dut."
COUNT_LINE = re.compile(r"^MACRO_CLOCK (\S+)\.u_(\w+)_counter (\w+) (\d+) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"FAIL macro_clocks: {message}")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def macro_pins():
    pins = {}
    for path in glob.glob("models/*.sv"):
        for name, ports in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", open(path).read(), re.S):
            clocks = [pin for pin in re.findall(r"\b(\w+)\s*(?:,|$)", ports.strip()) if pin in ENABLES]
            if clocks:
                pins[name] = clocks
    if not pins:
        fail("no macro models with a clock pin in models/")
    return pins


def instances(path, modules):
    pattern = r"^\s*(" + "|".join(map(re.escape, modules)) + r")\s+(\\\S+|\w+)\s*\("
    return [(module, bare(name)) for module, name in re.findall(pattern, open(path).read(), re.M)]


def expected_pins(pipeline, dispatcher, top):
    macros = macro_pins()
    partitions = {}
    for path in (pipeline, dispatcher):
        match = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
        if not match:
            fail(f"{path} defines no module")
        partitions[match.group(1)] = [name for name in instances(path, macros)]
    pins = []
    for module, name in instances(top, list(macros) + list(partitions)):
        if module in macros:
            pins.extend((name, pin) for pin in macros[module])
        else:
            for macro, macro_name in partitions[module]:
                pins.extend((f"{name}.{macro_name}", pin) for pin in macros[macro])
    if not pins:
        fail(f"no macros found in {top} and its partitions")
    return pins


def read_counts(log):
    counts = {}
    passed = False
    for line in open(log):
        line = line.rstrip("\n")
        if line.startswith("BENCH PASS"):
            passed = True
        if not line.startswith("MACRO_CLOCK"):
            continue
        match = COUNT_LINE.match(line)
        if not match or not match.group(1).startswith(SCOPE):
            fail(f"cannot parse '{line}' in {log}")
        path, counter, pin = match.group(1)[len(SCOPE):], match.group(2), match.group(3)
        if counter != pin:
            fail(f"the counter u_{counter}_counter reports the pin {pin} in {log}")
        if (path, pin) in counts:
            fail(f"{path}/{pin} is counted twice in {log}")
        counts[(path, pin)] = tuple(int(value) for value in match.groups()[3:])
    if not passed:
        fail(f"the engine bench did not pass in {log}")
    return counts


def main():
    if len(sys.argv) != 5:
        fail("give the simulation log and the pipeline, dispatcher and top netlists")
    log, pipeline, dispatcher, top = sys.argv[1:]
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    top_level = os.environ.get("TOP_LEVEL", "the top")

    expected = expected_pins(pipeline, dispatcher, top)
    counts = read_counts(log)
    missing = [f"{path}/{pin}" for path, pin in expected if (path, pin) not in counts]
    unknown = [f"{path}/{pin}" for path, pin in counts if (path, pin) not in expected]
    if missing:
        fail(f"no counter reported {len(missing)} of the {len(expected)} macro clock pins of the netlists "
             f"({', '.join(missing[:4])})")
    if unknown:
        fail(f"the run counted {len(unknown)} pins that the netlists do not hold ({', '.join(unknown[:4])})")
    cycles = {counts[key][0] for key in expected}
    if len(cycles) != 1 or 0 in cycles:
        fail(f"the counters saw different or no clk cycles: {sorted(cycles)}")

    width = max(len(f"{path}/{pin}") for path, pin in expected)
    print(f"{'pin':<{width}}  {'pulses':>8}  {'with access':>11}  {'without':>8}  {'wanted':>8}  result")
    failing = []
    idle_total = 0
    lost_total = 0
    for path, pin in expected:
        _, pulses, accessed, wanted = counts[(path, pin)]
        idle = pulses - accessed
        lost = max(wanted - accessed, 0)
        idle_total += idle
        lost_total += lost
        problems = []
        if idle:
            problems.append(f"{idle} pulses without an access")
        if lost:
            problems.append(f"{lost} accesses lost")
        if problems:
            failing.append(f"{path}/{pin}")
        result = f"fail ({', '.join(problems)})" if problems else "pass"
        print(f"{path + '/' + pin:<{width}}  {pulses:>8}  {accessed:>11}  {idle:>8}  {wanted:>8}  {result}")

    print(f"FIGURE macro_clock_pins {len(expected)}")
    print(f"FIGURE macro_clock_cycles {cycles.pop()}")
    print(f"FIGURE macro_pulses_without_access {idle_total}")
    print(f"FIGURE macro_accesses_lost {lost_total}")
    print(f"FIGURE macro_clock_failing_pins {len(failing)}")
    if failing:
        fail(f"{len(failing)} of {len(expected)} macro clock pins of {top_level} pulse without an access "
             f"or lose one ({', '.join(failing[:3])}{', ...' if len(failing) > 3 else ''})")
    print(f"PASS macro_clocks: the {len(expected)} macro clock pins of {top_level} pulse in exactly the cycles "
          f"of their accesses")


if __name__ == "__main__":
    main()
